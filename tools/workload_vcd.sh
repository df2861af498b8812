#!/bin/sh
# Workload run of the chip testbench on the RTL, with every signal dumped, for
# the enable duty of the clock gates. Run from the repository root.
# usage: tools/workload_vcd.sh OUT_DIR PERIOD_NS [PLUSARG ...]
set -u
if [ $# -lt 2 ]; then
  echo "usage: tools/workload_vcd.sh OUT_DIR PERIOD_NS [PLUSARG ...]"
  exit 2
fi
out=$1
period=$2
shift 2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $out

poppy sim -DFUNCTIONAL \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_io/verilog/sg13g2_io.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  rtl/*.sv tb/abeokuta_bpm_tb.sv --top abeokuta_bpm_tb --threads 4 \
  +test=workload +period_ns=$period "$@" -vcd $out/workload.vcd > $out/workload.log 2>&1
code=$?
if [ $code -ne 0 ] || [ "$(grep -v '^poppy:' $out/workload.log | tail -n 1)" != "BENCH PASS" ]; then
  echo "workload_vcd: the workload run failed (exit $code), see $out/workload.log"
  exit 1
fi
echo "workload_vcd: $out/workload.vcd"
