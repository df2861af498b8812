#!/bin/sh
# The fifo reset handshake bench in the simulator, once for each seed.
# usage: tools/fifo_reset.sh WORK HANDSHAKE.sv FIFO.sv SEED...
set -u

work=$1
handshake=$2
fifo=$3
shift 3
mkdir -p "$work"

status=0
for seed in "$@"; do
  log=$work/seed_$seed.log
  poppy sim tests/fifo_reset/fifo_reset_tb.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv \
    tb/clock_gate_cells.sv "$handshake" "$fifo" --top fifo_reset_tb --seed "$seed" \
    +seed="$seed" +rounds=2000 > "$log" 2>&1
  grep -m 3 "^fifo_reset: \|error" "$log"
  grep -q "^fifo_reset: PASS" "$log" || status=1
done
exit $status
