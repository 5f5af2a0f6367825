#!/usr/bin/env bash
# a release is judged on a clean clone of the committed tree, never on a working copy
set -euo pipefail
cd "$(dirname "$0")/.."
commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  echo "release: the working tree has uncommitted changes; commit them first" >&2
  exit 2
fi

where=${RELEASE_DIR:-/var/cache/burnish/release}/$commit
rm -rf "$where"
git clone --quiet "$PWD" "$where"
cd "$where"
git checkout --quiet "$commit"

make test
make lsu
make vu-drop

# release 1.0's square vector unit, planned again; its layouts are compared with release 1.0's by SHA-256
make VU_CORES=${VU_ALL_CORES:-15} vu-place
make VU_CORES=${VU_ALL_CORES:-15} vu-start vu-burnish
if sha256sum --quiet -c runs/release-1.0.sha256; then
  echo "release: the square vector unit's start, change list and fill DEF equal release 1.0's"
else
  echo "release: the square vector unit differs from release 1.0, so it is judged"
  make vu-judge
fi
echo "release: figures of $commit are in $where/build/lsu, $where/build/vu-drop and $where/build/vu-square"
