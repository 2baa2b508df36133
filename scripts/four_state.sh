#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
rtl_root=$repo
build=$repo/build/checks/four_state
plusargs=()

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_root=$(cd "$2" && pwd); shift 2 ;;
    --build) build=$2; shift 2 ;;
    --plusarg) plusargs+=("$2"); shift 2 ;;
    *) echo "four_state: unknown option $1"; echo "FOUR-STATE FAIL"; exit 2 ;;
  esac
done

fail() {
  echo "four_state: $1"
  echo "FOUR-STATE FAIL"
  exit 1
}

# TOOLS AND MODELS
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=()
for size in 256x48 256x32 256x16 256x64 64x64; do
  models+=($sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v)
done
models+=($sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing model $model"
done

# DESIGN FILES
sources=()
for file in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $repo/design.json); do
  [ -f "$rtl_root/$file" ] || fail "missing $rtl_root/$file"
  sources+=("$rtl_root/$file")
done

# BUILD AND RUN
# FUNCTIONAL takes the macros' behavioral core without timing checks. Its
# memory array has no initial value, so every word reads X until written.
mkdir -p "$build"
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$build/four_state.vvp" \
  $repo/tests/four_state_tb.sv "${models[@]}" "${sources[@]}" > "$build/compile.log" 2>&1 \
  || { tail -n 20 "$build/compile.log"; fail "iverilog failed, see $build/compile.log"; }

status=0
timeout 120 vvp -n "$build/four_state.vvp" "${plusargs[@]}" > "$build/run.log" 2>&1 || status=$?
grep -E '^(UNKNOWN|FAIL|note|checked|unknown)' "$build/run.log" | head -n 40 || true
[ $status -eq 0 ] || fail "vvp ended with status $status"

# RESULT
# An assertion of the RTL that fires once the reset has acted is a failure
# here as well. Before that the registers are unknown and every check fires.
grep -q '^CHECKS START' "$build/run.log" || fail "the run never reached its checks"
last=$(grep -E '^FOUR-STATE' "$build/run.log" | tail -n 1 || true)
assertions=$(sed -n '/^CHECKS START/,$p' "$build/run.log" | grep -E '^ERROR' | sort | uniq -c || true)
if [ -n "$assertions" ]; then
  echo "RTL assertions that fired after reset, with their counts:"
  echo "$assertions" | head -n 10
fi
[ "$last" = "FOUR-STATE PASS" ] || fail "testbench result: ${last:-none}"
[ -z "$assertions" ] || fail "RTL assertions fired after reset"
echo "FOUR-STATE PASS"
