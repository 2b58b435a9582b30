#!/bin/sh
# unit benches of the count path and the sequencer, on Verilator
set -e
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/top/units}
mkdir -p "$build"
status=0

run() {
  name=$1
  top=$2
  shift 2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module "$top" -Mdir "$build/$name" -o sim "$@" > "$build/$name.build.log" 2>&1 \
    || { echo "$name: build failed"; status=1; return; }
  "$build/$name/sim" > "$build/$name.log" 2>&1 || true
  result=$(grep -E "^UNIT (PASS|FAIL)" "$build/$name.log" || echo "UNIT FAIL: no verdict")
  case "$result" in
    "UNIT PASS") ;;
    *) status=1 ;;
  esac
  echo "$name: $result"
}

run count_path count_path_tb rtl/token_input.sv rtl/count_update.sv rtl/node_counts.sv rtl/sram_256x128.sv \
  tb/models/fakeram_256x128.sv tests/unit/count_path_tb.sv
for setting in 8:18 4:26 5:20 12:26 12:10; do
  candidates=${setting%:*}
  latency=${setting#*:}
  run "sequencer_k${candidates}_l${latency}" sequencer_tb -GCANDIDATES="$candidates" -GLATENCY="$latency" \
    rtl/sequencer.sv tb/models/fakeram_256x64.sv tests/unit/sequencer_tb.sv
done
exit $status
