#!/bin/sh
# register port unit test from random power-up states and clock phases, one run a seed
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/register_port/unit}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}

command -v verilator >/dev/null || { echo "verilator not found" >&2; exit 1; }
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module register_port_tb --Mdir "$build" -o sim \
  "$root/tests/unit/register_port_tb.sv" "$root/rtl/register_port.sv" "$root/rtl/register_file.sv" \
  "$root/rtl/sync_cell.sv" "$root/rtl/reset_sync.sv" "$root/rtl/clock_gate.sv" \
  "$root/tests/unit/icg_cell_model.sv" >"$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log" >&2; exit 1; }

status=0
for seed in $seeds; do
  "$build/sim" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" >"$build/seed$seed.log" 2>&1 || true
  if grep -q "^PASS register_port_tb" "$build/seed$seed.log"; then
    echo "seed $seed: PASS"
  else
    echo "seed $seed: FAIL"
    grep -E "ERROR|FAIL|Fatal" "$build/seed$seed.log" | head -5
    status=1
  fi
done
exit $status
