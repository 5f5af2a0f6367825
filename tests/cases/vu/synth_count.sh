#!/usr/bin/env bash
# usage: tests/cases/vu/synth_count.sh [full|small|lane]...
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
case_dir=$root/tests/cases/vu
sram=RM_IHPSG13_1P_256x32_c2_bm_bist
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
sram_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef

run_variant() {
  local variant=$1 top
  case $variant in
    full) top=vu ;;
    small) top=vu_small ;;
    lane) top=vu_lane ;;
    *) echo "unknown variant $variant" >&2; return 2 ;;
  esac

  local work=$root/build/vu_rtl/$variant
  rm -rf "$work"
  mkdir -p "$work"

  if [ "$top" = vu_lane ]; then
    echo "create_clock -name clk_core -period 10 [get_ports clk]" >"$work/vu.sdc"
  else
    cat >"$work/vu.sdc" <<SDC
create_clock -name clk_core -period 10 [get_ports clk_core]
create_clock -name clk_mem -period 10 [get_ports clk_mem]
set_clock_groups -asynchronous -group clk_core -group clk_mem
SDC
  fi

  cat >"$work/config.mk" <<MK
export DESIGN_NAME = $top
export DESIGN_NICKNAME = vu_$variant
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $case_dir/rtl/vu_pkg.sv $(ls "$case_dir"/rtl/*.sv | grep -v vu_pkg.sv | tr '\n' ' ')
export SDC_FILE = $work/vu.sdc
export ADDITIONAL_LEFS = $sram_lef
export ADDITIONAL_TYP_LIBS = $sram_lib
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
MK

  make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$work/config.mk" WORK_HOME="$work" synth \
    >"$work/synth.out" 2>&1 || { tail -30 "$work/synth.out"; return 1; }

  local stat
  stat=$(find "$work/reports" -name synth_stat.txt | head -1)
  awk -v variant="$variant" '
    $NF ~ /^(sg13g2_|RM_IHP)/ && $1 ~ /^[0-9]+$/ {
      cells += $1
      if ($NF ~ /^sg13g2_buf_/) buffers += $1
      if ($NF ~ /^sg13g2_(dfrbp|sdfrbp|dllr|dlhq)/) flops += $1
      if ($NF ~ /^RM_IHP/) srams += $1
    }
    END { printf "%-6s cells %6d  buffers %5d  without buffers %6d  flops %5d  srams %d\n",
          variant, cells, buffers, cells - buffers, flops, srams }' "$stat"
}

[ $# -gt 0 ] || set -- full small lane
for variant in "$@"; do
  run_variant "$variant" &
done
wait
