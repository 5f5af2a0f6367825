#!/usr/bin/env bash
# usage: flow/orfs_run.sh WORK CONFIG place|start|baseline|refill CORES [[+]NAME=VALUE]... -- SOURCE... [-- GROUP_SOURCE...]
set -euo pipefail

# Bash reads a script as it runs it: everything lives in functions, and the last line calls main and exits, so that
# an edit during a long run changes nothing in it.
main() {
  if [ $# -lt 5 ]; then
    sed -n '2s/^# //p' "$0" >&2
    exit 2
  fi
  work=$1 config=$(realpath "$2") group=$3 cores=$4
  shift 4
  # a setting marked + belongs to this group alone, like its own sources, so the groups before it keep their stamps
  settings=()
  group_settings=()
  while [ $# -gt 0 ] && [ "$1" != -- ]; do
    case $1 in
      +*) group_settings+=("${1#+}") ;;
      *) settings+=("$1") ;;
    esac
    shift
  done
  [ "${1:-}" = -- ] && [ $# -gt 1 ] || { echo "orfs_run.sh: no sources after --" >&2; exit 2; }
  shift
  sources=()
  while [ $# -gt 0 ] && [ "$1" != -- ]; do
    sources+=("$1")
    shift
  done
  [ ${#sources[@]} -gt 0 ] || { echo "orfs_run.sh: no sources after --" >&2; exit 2; }
  [ "${1:-}" = -- ] && shift
  own_sources=("$@")

  # stage groups and their variants
  case $group in
    place | start) variant=start ;;
    baseline) variant=baseline ;;
    refill) variant=baseline_kit ;;
    *) echo "orfs_run.sh: unknown group $group" >&2; exit 2 ;;
  esac

  mkdir -p "$work/stamps"
  work=$(realpath "$work")
  current=$(stamp)
  own=$current
  if [ ${#own_sources[@]} -gt 0 ] || [ ${#group_settings[@]} -gt 0 ]; then
    own=$( {
      echo "$current ${group_settings[*]}"
      [ ${#own_sources[@]} -eq 0 ] || find "${own_sources[@]}" -type f -print0 | sort -z | xargs -0 sha256sum
    } | sha256sum | cut -d' ' -f1)
  fi
  if [ $group = refill ]; then
    own=$(echo "$own $(cat "$work/stamps/baseline" 2>/dev/null)" | sha256sum | cut -d' ' -f1)
  fi
  results=$(folder RESULTS_DIR $variant)
  case $group in
    place) product=$results/5_1_grt.odb ;;
    *) product=$results/6_final.gds ;;
  esac
  if [ -f "$work/stamps/$group" ] && [ "$(cat "$work/stamps/$group")" = "$own" ] && [ -f "$product" ]; then
    echo "$group in $work is up to date"
    exit 0
  fi
  rm -f "$work/stamps/$group"

  case $group in
    place)
      # a new synthesis invalidates every variant
      rm -f "$work"/stamps/*
      for kind in RESULTS_DIR LOG_DIR REPORTS_DIR OBJECTS_DIR; do
        rm -rf "$(folder $kind start)" "$(folder $kind baseline)" "$(folder $kind baseline_kit)"
      done
      orfs FLOW_VARIANT=start grt
      ;;
    start | baseline | refill)
      if [ "$(cat "$work/stamps/place" 2>/dev/null)" != "$current" ]; then
        echo "orfs_run.sh: run the group place in $work first" >&2
        exit 1
      fi
      # the baseline routes a copy of the start's global route
      if [ $group = baseline ]; then
        start=$(folder RESULTS_DIR start)
        mkdir -p "$results"
        rm -f "$results"/5_* "$results"/6_*
        cp "$start/5_1_grt.odb" "$start/5_1_grt.sdc" "$start/route.guide" "$results/"
      fi
      # a second fill of the baseline takes its routing, which it would repeat exactly
      if [ $group = refill ]; then
        baseline=$(folder RESULTS_DIR baseline)
        if [ ! -f "$work/stamps/baseline" ] || [ ! -f "$baseline/5_route.odb" ]; then
          echo "orfs_run.sh: run the group baseline in $work first" >&2
          exit 1
        fi
        mkdir -p "$results"
        rm -f "$results"/5_* "$results"/6_*
        cp "$baseline/5_route.odb" "$baseline/5_route.sdc" "$results/"
        orfs FLOW_VARIANT=$variant "${group_settings[@]}" do-finish do-gds
      else
        orfs FLOW_VARIANT=$variant "${group_settings[@]}" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
      fi
      ;;
  esac

  echo "$own" >"$work/stamps/$group"
}

# ORFS's stage targets must run in order, so the flow's make takes no jobs or settings from a parallel make above it
orfs() {
  MAKEFLAGS= make -j1 --no-print-directory -C "$work" -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" WORK_HOME=. \
    NUM_CORES="$cores" "${settings[@]}" "$@"
}

folder() {
  local path
  path=$(orfs FLOW_VARIANT="$2" "print-$1" | sed -n "s/^$1: //p")
  [ -n "$path" ] || { echo "orfs_run.sh: ORFS gave no $1" >&2; exit 1; }
  echo "$work/$path"
}

# A checkout is laid anew with new file dates, so a group is rerun only when the content of its sources (files or
# whole folders), its settings, the flow scripts or the tools' versions changed.
stamp() {
  {
    echo "${settings[*]}"
    openroad -version
    yosys -V
    klayout -v
    platform=$FLOW_HOME/platforms/ihp-sg13g2
    find "${sources[@]}" "$FLOW_HOME/Makefile" "$FLOW_HOME/scripts" \
      "$platform/config.mk" "$platform/setRC.tcl" "$platform/pdn.tcl" -type f -print0 | sort -z | xargs -0 sha256sum
  } | sha256sum | cut -d' ' -f1
}

main "$@"; exit
