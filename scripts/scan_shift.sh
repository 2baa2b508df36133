#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
database=$repo/build/flow/3_place.odb
build=$repo/build/checks/scan
netlist=
chains=
spares=

while [ $# -gt 0 ]; do
  case $1 in
    --odb) database=$2; shift 2 ;;
    --netlist) netlist=$(realpath "$2"); shift 2 ;;
    --chains) chains=$(realpath "$2"); shift 2 ;;
    --spares) spares=$(realpath "$2"); shift 2 ;;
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
for tool in openroad iverilog vvp python3 awk; do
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
[ -z "$chains" ] || [ -s "$chains" ] || fail "no chain file at $chains"
if [ -z "$spares" ]; then
  [ -z "$netlist" ] || fail "a netlist needs its spare list (--spares)"
  spares=$(dirname "$database")/spare_cells.txt
fi
[ -f "$spares" ] || fail "no spare list at $spares"
mkdir -p "$build"

# NETLIST
if [ -z "$netlist" ]; then
  [ -f "$database" ] || fail "missing database $database"
  netlist=$build/meuse_mcr_scan.v
  cat > "$build/write_netlist.tcl" <<EOF
read_db $database
write_verilog $netlist
EOF
  openroad -no_init -threads 4 -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
    || fail "write_verilog failed, see $build/write_netlist.log"
fi
[ -s "$netlist" ] || fail "no netlist at $netlist"

# CHAIN TRACE
# The trace always runs on the netlist. Its own chain file is simulated
# unless one is given.
python3 $repo/scripts/scan_chains.py trace "$netlist" --cells $cells/sg13g2_stdcell.v --rtl $repo/rtl/*.sv \
  --sdc $repo/constraints/shift.sdc --spares "$spares" --table "$build/chains.txt" --chains "$build/meuse_mcr_scan_chains.txt" \
  || fail "chain trace found problems, see $build/chains.txt"
[ -n "$chains" ] || chains=$build/meuse_mcr_scan_chains.txt

# MISSING SPARE
# The trace must fail on a copy of the netlist without the first listed
# spare flip-flop, against the unchanged spare list.
spare=$(awk 'NR > 1 && $2 ~ /^sg13g2_sdf/ { print $1; exit }' "$spares")
[ -n "$spare" ] || fail "$spares lists no spare flip-flop, so the missing spare case cannot run"
awk -v spare="$spare" '$2 == spare { skip = 1 } !skip { print } /;[ \t]*$/ { skip = 0 }' "$netlist" > "$build/spare_missing.v"
cmp -s "$netlist" "$build/spare_missing.v" && fail "$spare was not found in the netlist copy"
status=0
python3 $repo/scripts/scan_chains.py trace "$build/spare_missing.v" --cells $cells/sg13g2_stdcell.v --rtl $repo/rtl/*.sv \
  --sdc $repo/constraints/shift.sdc --spares "$spares" --table "$build/chains_spare_missing.txt" \
  --chains "$build/meuse_mcr_scan_chains_spare_missing.txt" > /dev/null 2>&1 || status=$?
grep '^PROBLEM spare' "$build/chains_spare_missing.txt" 2>/dev/null || true
[ $status -eq 1 ] && grep -q '^PROBLEM spare flip-flops:' "$build/chains_spare_missing.txt" \
  || fail "the chain trace gave status $status on the netlist without $spare"
echo "scan_shift: the trace of the netlist without $spare failed, as it must"
echo "scan_shift: simulating the chains of $chains"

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

# BAD CHAIN FILES
# Two neighbours in the middle of chain 0 swap places in one copy, and the
# last flip-flop of chain 7 is dropped from another. The position check must
# catch the first and the scan_out check the second.
swapped=$build/meuse_mcr_scan_chains_swapped.txt
awk '
  $1 == "chain" { inside = ($2 == 0); middle = int($11 / 2) }
  inside && $1 == middle { held = $2 " " $3; next }
  inside && $1 == middle + 1 { print "  " middle " " $2 " " $3; print "  " $1 " " held; next }
  { print }
' "$chains" > "$swapped"
cmp -s "$chains" "$swapped" && fail "the swapped copy equals the chain file"

short=$build/meuse_mcr_scan_chains_short.txt
awk '
  $1 == "chain" { inside = ($2 == 7); if (inside) { last = $11; $11 = last - 1 } }
  inside && $1 == last { next }
  { print }
' "$chains" > "$short"
cmp -s "$chains" "$short" && fail "the short copy equals the chain file"

# BUILD AND RUN
# Each chain file is simulated in a folder of its own, the three at once. A
# run leaves its last result line, or what stopped it, in the file result.
simulate() {
  local file=$1 folder=$2 status=0
  rm -rf "$folder"
  mkdir -p "$folder"
  python3 $repo/scripts/scan_chains.py probes "$file" --include "$folder/scan_probes.svh" \
    --plusargs "$folder/plusargs.txt" > "$folder/probes.log" 2>&1 \
    || { echo "chain file rejected, see $folder/probes.log" > "$folder/result"; return 0; }
  iverilog -g2012 -DFUNCTIONAL -I "$folder" -s scan_shift_tb -o "$folder/scan_shift.vvp" \
    $repo/tests/scan_shift_tb.sv "${models[@]}" "$netlist" > "$folder/compile.log" 2>&1 \
    || { echo "iverilog failed, see $folder/compile.log" > "$folder/result"; return 0; }
  timeout 600 vvp -n "$folder/scan_shift.vvp" $(cat "$folder/plusargs.txt") > "$folder/run.log" 2>&1 || status=$?
  if [ $status -ne 0 ]; then
    echo "vvp ended with status $status, see $folder/run.log" > "$folder/result"
    return 0
  fi
  grep -E '^SCAN SHIFT' "$folder/run.log" | tail -n 1 > "$folder/result" \
    || echo "no result line in $folder/run.log" > "$folder/result"
}

simulate "$chains" "$build/chains" &
simulate "$swapped" "$build/swapped" &
simulate "$short" "$build/short" &
wait

result_of() {
  cat "$build/$1/result" 2>/dev/null || echo "no result from the run in $build/$1"
}

# RESULT
grep -E '^(chain|shifted)' "$build/chains/run.log" 2>/dev/null || true
result=$(result_of chains)
[ "$result" = "SCAN SHIFT PASS" ] || fail "testbench result: $result"

lines=$(grep -E '^chain [0-9]+: FAIL' "$build/swapped/run.log" 2>/dev/null || true)
echo "swapped copy: ${lines:-no failing chain}"
result=$(result_of swapped)
[[ $result == "SCAN SHIFT FAIL"* ]] || fail "the copy with two flip-flops of chain 0 swapped gave: $result"
[ -n "$lines" ] && [ "$lines" = "$(grep -E '^chain 0: FAIL at positions' <<< "$lines")" ] \
  || fail "the swapped copy did not fail at the positions of chain 0 alone"
echo "scan_shift: the copy with two flip-flops of chain 0 swapped failed, as it must"

lines=$(grep -E '^chain [0-9]+: FAIL' "$build/short/run.log" 2>/dev/null || true)
echo "short copy: ${lines:-no failing chain}"
result=$(result_of short)
[[ $result == "SCAN SHIFT FAIL"* ]] || fail "the copy with chain 7 one flip-flop short gave: $result"
grep -q '^chain 7: FAIL at scan_out' <<< "$lines" || fail "the short copy did not fail at scan_out of chain 7"
echo "scan_shift: the copy with chain 7 one flip-flop short failed, as it must"

echo "SCAN SHIFT PASS"
