#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
database=$repo/build/flow/3_place.odb
build=$repo/build/checks/scan
netlist=

while [ $# -gt 0 ]; do
  case $1 in
    --odb) database=$2; shift 2 ;;
    --netlist) netlist=$(realpath "$2"); shift 2 ;;
    --build) build=$2; shift 2 ;;
    *) echo "scan_shift: unknown option $1"; echo "SCAN SHIFT FAIL"; exit 2 ;;
  esac
done

fail() {
  echo "scan_shift: $1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# TOOLS AND MODELS
for tool in openroad iverilog vvp python3; do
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
mkdir -p "$build"

# NETLIST
if [ -z "$netlist" ]; then
  [ -f "$database" ] || fail "missing database $database"
  netlist=$build/meuse_mcr_scan.v
  cat > "$build/write_netlist.tcl" <<EOF
read_db $database
write_verilog $netlist
EOF
  openroad -no_init -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
    || fail "write_verilog failed, see $build/write_netlist.log"
fi
[ -s "$netlist" ] || fail "no netlist at $netlist"

# CHAIN TRACE
trace=0
python3 $repo/scripts/scan_chains.py "$netlist" --cells $cells/sg13g2_stdcell.v --rtl $repo/rtl/*.sv \
  --table "$build/chains.txt" --plusargs "$build/plusargs.txt" || trace=$?

# CELL MODELS
# Q of every flip-flop and latch gets 0.1 ns in a copy of the kit's models in
# the build folder. The kit's models switch Q in the same time step as the
# clock, so a flop whose clock passes a gate or a tree buffer can take its
# neighbour's new value instead of the old one, depending on event order.
delayed=$build/sg13g2_stdcell_delayed_q.v
sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' $cells/sg13g2_stdcell.v > "$delayed"
edited=$(grep -c 'buf #(0.1) (Q, int_fwire_IQ);' "$delayed" || true)
[ "$edited" -ge 2 ] || fail "Q delay not applied to the cell models ($edited cells)"
models=("${models[@]/$cells\/sg13g2_stdcell.v/$delayed}")

# BUILD AND RUN
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$build/scan_shift.vvp" \
  $repo/tests/scan_shift_tb.sv "${models[@]}" "$netlist" > "$build/compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$build/compile.log" | tail -n 20; fail "iverilog failed, see $build/compile.log"; }

status=0
timeout 600 vvp -n "$build/scan_shift.vvp" $(cat "$build/plusargs.txt") > "$build/run.log" 2>&1 || status=$?
grep -E '^(chain|shifted)' "$build/run.log" || true
[ $status -eq 0 ] || fail "vvp ended with status $status"

# RESULT
last=$(grep -E '^SCAN SHIFT' "$build/run.log" | tail -n 1 || true)
[ "$trace" -eq 0 ] || fail "chain trace found problems, see $build/chains.txt"
[ "$last" = "SCAN SHIFT PASS" ] || fail "testbench result: ${last:-none}"
echo "SCAN SHIFT PASS"
