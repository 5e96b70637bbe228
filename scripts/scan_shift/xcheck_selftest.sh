#!/bin/bash
# Reset check on RTL with a reset removed

set -u
run_dir=$1
case_patch=tests/cases/xcheck_frag_valid_reset.patch

fail() {
  echo "xcheck self-test: $1"
  echo "XCHECK SELF-TEST FAIL"
  exit 1
}

# Copy the RTL file and take out the reset of the fragment valid register
rm -rf "$run_dir"
mkdir -p "$run_dir/rtl"
cp rtl/lpu_frag_output.sv "$run_dir/rtl/" || fail "no rtl/lpu_frag_output.sv"
patch --quiet --no-backup-if-mismatch -d "$run_dir" -p1 < "$case_patch" || fail "$case_patch no longer applies"
echo "xcheck self-test: frag_valid without reset, from $case_patch"

# The check must fail on frag_valid
if bash scripts/scan_shift/xcheck.sh rtl "$run_dir/run" "$run_dir/rtl" > "$run_dir/run.log" 2>&1; then
  fail "the RTL without the reset passed, see $run_dir/run.log"
fi
grep -q '^xcheck: frag_valid unknown' "$run_dir/run.log" || fail "failed for another reason, see $run_dir/run.log"
echo "xcheck self-test: refused: $(grep -m 1 '^xcheck: frag_valid unknown' "$run_dir/run.log")"
echo "XCHECK SELF-TEST PASS"
