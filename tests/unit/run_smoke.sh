#!/bin/sh
# whole-design smoke frames from the model's cases, on Verilator
set -e
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/top/smoke}
mkdir -p "$build"
verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module despina_ec_smoke_tb -Mdir "$build" -o smoke \
  rtl/*.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
  tests/unit/icg_cell_model.sv tests/unit/despina_ec_smoke_tb.sv > "$build/build.log"
status=0
for name in ${*:-all_sizes no_tokens no_updates saturated sparse_updates}; do
  "$build/smoke" +case="$name" ${SMOKE_ARGS:-} > "$build/$name.log" 2>&1 || true
  result=$(grep -E "^SMOKE (PASS|FAIL)" "$build/$name.log" || echo "SMOKE FAIL: no verdict")
  case "$result" in
    "SMOKE PASS") ;;
    *) status=1 ;;
  esac
  echo "$name: $result"
done
exit $status
