#!/bin/bash
# Scan shift simulation of a stitched netlist

set -u
layout=$1
run_dir=$2
chain_table=${3:-}
simulate=${FOUR_STATE_SIM:-tools/sim_four_state.sh}
source scripts/scan_shift/gate_models.sh

fail() {
  echo "scan shift: $1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

start=$(date +%s)
rm -rf "$run_dir"
mkdir -p "$run_dir"
gate_models || fail "cell models missing"
[ -f "$layout" ] || fail "no netlist or DEF at $layout"

# Write the netlist of a DEF
netlist=$layout
if [[ $layout == *.def ]]; then
  echo "scan shift: writing the netlist of $layout"
  netlist=$run_dir/layout.v
  env PLATFORM_DIR="${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}" LAYOUT_DEF="$layout" NETLIST_OUT="$netlist" \
    openroad -no_init -no_splash -threads "${SIM_THREADS:-3}" -exit scripts/scan_shift/layout_netlist.tcl \
    > "$run_dir/layout_netlist.log" 2>&1 || fail "could not write the netlist, see $run_dir/layout_netlist.log"
fi

# Trace the chains, or take a given chain table
if [ -z "$chain_table" ]; then
  python3 scripts/scan_shift/scan_chains.py "$netlist" --include "$run_dir/scan_chains.svh" \
    --json "$run_dir/chains.json" || fail "chain trace failed"
else
  echo "scan shift: chain table from $chain_table"
  cp "$chain_table" "$run_dir/scan_chains.svh" || fail "no chain table at $chain_table"
fi

# Shift a pattern through every chain
echo "scan shift: simulating $netlist"
fold_netlist "$netlist" "$run_dir/lpu.v"
sim_start=$(date +%s)
"$simulate" --top scan_shift_tb --gates --log "$run_dir/sim.log" --include "$run_dir" \
  "${model_arguments[@]}" "$run_dir/lpu.v" tb/scan/scan_shift_tb.sv
code=$?
grep -E '^scan shift: chain' "$run_dir/sim.log"
echo "scan shift: simulation took $(($(date +%s) - sim_start)) s, the whole check $(($(date +%s) - start)) s"
last=$(grep -v '^[[:space:]]*$' "$run_dir/sim.log" | tail -n 1)
if [ $code -ne 0 ] || [ "$last" != "SCAN SHIFT PASS" ]; then
  grep -m 10 -i -E 'error|fatal' "$run_dir/sim.log" | sed 's/^/  /'
  fail "simulation failed (exit $code), see $run_dir/sim.log"
fi
echo "SCAN SHIFT PASS"
