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
make vu
w=$where/build/vu-square
echo "release: figures of $commit are in $w/judge, $w/judge-baseline and $w/judge-baseline-platform"
