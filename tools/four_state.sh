#!/bin/sh
# Four-state simulation of the RTL: the testbench fails on an unknown out_clk, out_data or
# spi_miso once reset has been applied. Run from the repository root.
set -u

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=build/four_state
mkdir -p $work

for file in rtl/*.sv; do
  if ! grep -qx "$file" tb/four_state.f; then
    echo "four_state: $file is missing from tb/four_state.f"
    exit 1
  fi
done

models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_io/verilog/sg13g2_io.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"

# outputs after reset, on the small bench; a file given as an argument takes
# the place of the RTL file of the same name, --netlist runs a gate netlist of
# the chip in place of the RTL, and --outputs skips the main bench
outputs_only=0
rtl=$(grep '^rtl/' tb/four_state.f)
log=$work/outputs.log
netlist=""
for arg in "$@"; do
  if [ "$netlist" = "next" ]; then
    netlist=$arg
    [ -f "$netlist" ] || { echo "four_state: no netlist $netlist"; exit 2; }
    rtl="$netlist tb/bondpad_70x70.sv"
    log=$work/outputs_$(echo "$netlist" | tr / _ | sed "s/\.v\$//").log
    outputs_only=1
    continue
  fi
  case $arg in
    --outputs) outputs_only=1 ;;
    --netlist) netlist=next ;;
    *.sv)
      name=$(basename "$arg")
      if ! echo "$rtl" | grep -qx "rtl/$name"; then
        echo "four_state: no rtl/$name to replace"
        exit 2
      fi
      rtl=$(echo "$rtl" | sed "s|^rtl/$name\$|$arg|")
      log=$work/outputs_replaced.log ;;
    *)
      echo "usage: tools/four_state.sh [--outputs] [--netlist FILE.v] [FILE.sv ...]"
      exit 2 ;;
  esac
done
if [ "$netlist" = "next" ]; then
  echo "four_state: --netlist needs a file"
  exit 2
fi

status=0
start=$(date +%s)
poppy sim -DFUNCTIONAL $models $rtl tb/four_state_tb.sv --top four_state_tb --threads 4 > $log 2>&1
code=$?
seconds=$(($(date +%s) - start))
if [ $code -eq 0 ] && grep -q "^four-state: .* known in all" $log; then
  echo "four_state: outputs passed on ${netlist:-the RTL} ($seconds s)"
else
  echo "four_state: outputs failed on ${netlist:-the RTL} (exit $code, $seconds s), see $log"
  grep -m 3 "unknown output" $log
  status=1
fi
if [ $outputs_only -eq 1 ]; then
  exit $status
fi

for run in workload spi reset_rstn reset_core reset_adc; do
  poppy sim -DFUNCTIONAL $models -f tb/four_state.f --top abeokuta_bpm_tb --threads 4 \
    +test=$run +period_ns=8.695 > $work/$run.log 2>&1
  code=$?
  if [ $code -eq 0 ] && [ "$(grep -v "^poppy:" $work/$run.log | tail -n 1)" = "BENCH PASS" ]; then
    echo "four_state: $run passed"
  else
    echo "four_state: $run failed (exit $code), see $work/$run.log"
    status=1
  fi
done
exit $status
