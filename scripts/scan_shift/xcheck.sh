#!/bin/bash
# Control outputs after reset, in four states

set -u
mode=$1
shift
simulate=${FOUR_STATE_SIM:-tools/sim_four_state.sh}
source scripts/scan_shift/gate_models.sh

fail() {
  echo "xcheck: $1"
  echo "XCHECK FAIL"
  exit 1
}

# Sources of the RTL run, with any file of an override folder in place of the original
if [ "$mode" = rtl ]; then
  run_dir=$1
  override=${2:-}
  rm -rf "$run_dir"
  mkdir -p "$run_dir"
  [ -f rtl/lpu_pkg.sv ] || fail "no RTL in $(pwd)/rtl"
  sources=(models/*.sv)
  for file in rtl/lpu_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/lpu_pkg.sv$'); do
    if [ -n "$override" ] && [ -f "$override/$(basename "$file")" ]; then
      echo "xcheck: $override/$(basename "$file") in place of $file"
      file=$override/$(basename "$file")
    fi
    sources+=("$file")
  done
  options=(--no-assertions --param "LANES=${LANES:-4}")
  echo "xcheck: RTL with LANES=${LANES:-4}"

# Sources of a netlist run, with the lane count read from the netlist's ports
elif [ "$mode" = netlist ]; then
  netlist=$1
  run_dir=$2
  rm -rf "$run_dir"
  mkdir -p "$run_dir"
  [ -f "$netlist" ] || fail "no netlist at $netlist"
  gate_models || fail "cell models missing"
  lanes=$(sed -n -E 's/^\s*output\s*\[([0-9]+):0\]\s*frag_valid\s*;.*/\1/p' "$netlist" | head -n 1)
  [ -n "$lanes" ] || fail "no frag_valid port in $netlist"
  fold_netlist "$netlist" "$run_dir/lpu.v"
  sources=("${model_arguments[@]}" "$run_dir/lpu.v")
  options=(--gates --param "LANES=$((lanes + 1))" --param GATE_LEVEL=1)
  echo "xcheck: netlist $netlist with $((lanes + 1)) lanes"
else
  fail "mode must be rtl or netlist"
fi

# Hold both resets, release them, and check the control outputs
start=$(date +%s)
"$simulate" --top xcheck_tb --log "$run_dir/sim.log" "${options[@]}" "${sources[@]}" tb/scan/xcheck_tb.sv
code=$?
grep -E '^xcheck: ' "$run_dir/sim.log"
echo "xcheck: simulation took $(($(date +%s) - start)) s"
last=$(grep -v '^[[:space:]]*$' "$run_dir/sim.log" | tail -n 1)
if [ $code -ne 0 ] || [ "$last" != "XCHECK PASS" ]; then
  grep -m 10 -i -E 'error|fatal' "$run_dir/sim.log" | sed 's/^/  /'
  fail "simulation failed (exit $code), see $run_dir/sim.log"
fi
echo "XCHECK PASS"
