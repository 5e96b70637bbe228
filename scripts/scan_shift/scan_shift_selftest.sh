#!/bin/bash
# Scan shift check on broken netlists

set -u
layout=$1
run_dir=$2
chain=3
problems=0

fail() {
  echo "scan shift self-test: $1"
  echo "SCAN SHIFT SELF-TEST FAIL"
  exit 1
}

# Pass on the unchanged layout first
rm -rf "$run_dir"
mkdir -p "$run_dir"
echo "scan shift self-test: unchanged layout"
bash scripts/scan_shift/scan_shift.sh "$layout" "$run_dir/good" > "$run_dir/good.log" 2>&1 || fail "the unchanged layout fails, see $run_dir/good.log"
netlist=$layout
[ -f "$run_dir/good/layout.v" ] && netlist=$run_dir/good/layout.v

for mode in cut swap; do
  # Break chain 3 of the netlist
  python3 scripts/scan_shift/scan_mutate.py "$netlist" "$run_dir/good/chains.json" "$run_dir/$mode.v" --chain $chain --$mode \
    || fail "could not write the $mode netlist"

  # The trace must refuse it
  if bash scripts/scan_shift/scan_shift.sh "$run_dir/$mode.v" "$run_dir/$mode" > "$run_dir/$mode.log" 2>&1; then
    echo "scan shift self-test: $mode netlist passed the whole check"
    problems=$((problems + 1))
  else
    echo "scan shift self-test: $mode netlist refused: $(grep -m 1 'error:' "$run_dir/$mode.log")"
  fi

  # The simulation alone must refuse it too, with the chain table of the unchanged layout
  if bash scripts/scan_shift/scan_shift.sh "$run_dir/$mode.v" "$run_dir/${mode}_simulation" "$run_dir/good/scan_chains.svh" \
      > "$run_dir/${mode}_simulation.log" 2>&1; then
    echo "scan shift self-test: $mode netlist passed the simulation"
    problems=$((problems + 1))
  elif grep -q "^scan shift: chain $chain, .* FAIL$" "$run_dir/${mode}_simulation.log"; then
    echo "scan shift self-test: $mode netlist failed in simulation: $(grep -m 1 "^scan shift: chain $chain, " "$run_dir/${mode}_simulation.log")"
  else
    echo "scan shift self-test: $mode netlist failed in simulation for another reason, see $run_dir/${mode}_simulation.log"
    problems=$((problems + 1))
  fi
done

[ $problems -eq 0 ] || fail "$problems broken netlists not caught"
echo "SCAN SHIFT SELF-TEST PASS"
