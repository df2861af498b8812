#!/bin/sh
# The spare cell trial's own case (tests/cases/spare_trial) in four states:
# on the rtl files given, or with --netlist on a gate netlist of the chip.
# Run from the repository root.
set -u

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=build/spare_trial/case
mkdir -p $work

models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_io/verilog/sg13g2_io.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"

if [ "${1:-}" = "--netlist" ]; then
  [ $# -eq 2 ] && [ -f "$2" ] || { echo "spare_trial_case: --netlist needs a file"; exit 2; }
  design="$2 tb/bondpad_70x70.sv"
  target=$2
  log=$work/$(echo "$2" | tr / _ | sed "s/\.v\$//").log
else
  [ $# -gt 0 ] || { echo "usage: tools/spare_trial_case.sh FILE.sv ... | --netlist FILE.v"; exit 2; }
  design="$*"
  target="the rtl in $(dirname "$1")"
  log=$work/rtl_$(dirname "$1" | tr / _).log
fi

start=$(date +%s)
poppy sim -DFUNCTIONAL $models $design tests/cases/spare_trial/spare_trial_tb.sv --top spare_trial_tb --threads 4 \
  > $log 2>&1
code=$?
seconds=$(($(date +%s) - start))
if [ $code -eq 0 ] && grep -q "^spare_trial: PASS" $log; then
  echo "spare_trial_case: passed on $target ($seconds s)"
  exit 0
fi
echo "spare_trial_case: failed on $target (exit $code, $seconds s), see $log"
grep -m 3 "FAIL\|Error" $log
exit 1
