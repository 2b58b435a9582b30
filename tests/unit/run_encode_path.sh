#!/bin/sh
# encode path and boolean coder unit tests on Verilator
set -e
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/encode}
mkdir -p "$build"
flags="--binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD -Wno-BLKSEQ -Wno-UNUSEDSIGNAL"

verilator $flags --top-module encode_path_tb -Mdir "$build/sim" -o encode_path_tb \
  rtl/header_bins.sv rtl/bin_expand.sv rtl/bool_encoder.sv rtl/stream_output.sv rtl/encode_path.sv \
  tests/unit/encode_path_tb.sv > "$build/sim_build.log" 2>&1
verilator $flags --top-module bool_encoder_tb -Mdir "$build/sim_coder" -o bool_encoder_tb \
  rtl/bool_encoder.sv tests/unit/bool_encoder_tb.sv > "$build/sim_coder_build.log" 2>&1

passed=0
failed=0

check() {
  if grep -q "^PASS" "$2"; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1"
    grep -E "ERROR|FAIL" "$2" | head -5
  fi
}

# backpressure settings: bin rate held exactly (first), output held off, beats late, both
for name in no_tokens mixed one_bin_runs all_updates long extremes; do
  for mode in "100 100" "10 100" "100 40" "3 60"; do
    set -- $mode
    log="$build/${name}_${1}_${2}.log"
    "$build/sim/encode_path_tb" +case="tests/cases/encode_path/$name" +ready="$1" +beats="$2" > "$log" 2>&1 || true
    check "$name ready=$1 beats=$2" "$log"
  done
done

"$build/sim_coder/bool_encoder_tb" +bins=400000 > "$build/bool_encoder.log" 2>&1 || true
grep -E "^stream mode [0-3]|^held stream mode 3" "$build/bool_encoder.log"
check "bool_encoder" "$build/bool_encoder.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
