#!/usr/bin/env bash
# usage: tests/scan/to_verilog.sh SOURCE TARGET [BLOCK_LEF ...]
# a DEF is written out as Verilog with the kit's views, a Verilog netlist is copied
set -uo pipefail
source=${1:?source}
target=${2:?target}
shift 2

if [ ! -s "$source" ]; then
  echo "FAIL: no netlist $source"
  exit 1
fi
mkdir -p "$(dirname "$target")"
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
export SRAM_DIR=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
export MACROS=${MACROS:-RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
case $source in
  *.def)
    BLOCK_LEFS="$*" DEF="$source" NETLIST="$target" \
      openroad -no_splash -exit "$(dirname "$0")/write_netlist.tcl" > "$target.log" 2>&1
    if [ $? -ne 0 ] || [ ! -s "$target" ]; then
      echo "FAIL: no netlist written from $source, see $target.log"
      exit 1
    fi
    ;;
  *)
    cp "$source" "$target"
    ;;
esac
