#!/bin/bash
# Lints the chip top. With "own", the units that inb_core takes from other
# files are replaced by the stubs; otherwise only missing files are.
set -e
cd "$(dirname "$0")/../.."

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
list=""
for file in $files; do
  stub=tests/unit/stubs/$(basename "$file")
  if [ "$1" = "own" ] && [ -f "$stub" ]; then
    list="$list $stub"
  elif [ -f "$file" ]; then
    list="$list $file"
  else
    list="$list $stub"
  fi
done
if [ "$1" = "own" ]; then
  list=$(for file in $list; do case $file in rtl/imp_detect.sv|rtl/blanker.sv|rtl/fse_eq.sv|rtl/slicer.sv|rtl/recon.sv) ;; *) echo "$file" ;; esac; done)
fi
verilator --lint-only -Wall -DFUNCTIONAL --timescale 1ns/1ps --top-module inb_chip tests/unit/kit.vlt $list tests/unit/pad_models.sv \
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $cells/sg13g2_udp.v -v $cells/sg13g2_stdcell.v
