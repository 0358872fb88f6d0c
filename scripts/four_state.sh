#!/bin/bash
# Four-state reset simulation

set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
work=${FOUR_STATE_DIR:-build/sims/four_state}
rtl=${FOUR_STATE_RTL:-rtl}

fail() {
  echo "FOUR STATE FAIL: $*"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -d "$rtl" ] || fail "no RTL folder $rtl"
rm -rf "$work"
mkdir -p "$work"

# Take the top's file list from its design description, from the chosen RTL folder
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open("designs/buffet_cluster.json"))["files"]))') \
  || fail "cannot read designs/buffet_cluster.json"
sources=()
for file in $files; do
  [ "${file#rtl/}" != "$file" ] || fail "$file is not under rtl/"
  [ -f "$rtl/${file#rtl/}" ] || fail "no $rtl/${file#rtl/}"
  sources+=("$rtl/${file#rtl/}")
done
echo "four-state simulation of buffet_cluster from ${#sources[@]} files in $rtl"

# Compile with Icarus
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb sim/sram_fault_pkg.sv sim/fakeram_256x64.sv "${sources[@]}" \
  tests/four_state_tb.sv > "$work/compile.log" 2>&1
status=$?

# Accept only the known notes, which change no simulated value: constant selects widen a process's sensitivity, and
# a for loop that doubles its step is only outside what Icarus itself would synthesize
known='sorry: constant selects in always_\* processes are not fully supported|warning: A for statement step must be a simple binary \+/- to be synthesized in an always_comb process'
grep -E "$known" "$work/compile.log" | sed -E "s/: sorry.*all bits in '([^']*)'.*/: process sensitive to all of \1/" | sort | uniq -c
unexpected=$(grep -v -E "$known" "$work/compile.log")
if [ -n "$unexpected" ]; then
  echo "$unexpected"
  fail "Icarus reported more than the known note, see $work/compile.log"
fi
[ $status -eq 0 ] || fail "Icarus could not compile the RTL, see $work/compile.log"

# Run the bench
vvp -n "$work/four_state.vvp" 2>&1 | tee "$work/run.log"
status=$?
if [ $status -ne 0 ] || ! grep -q "^FOUR STATE PASS" "$work/run.log"; then
  fail "an unknown control output after reset, or the bench did not finish, see $work/run.log"
fi
echo "FOUR STATE PASS: buffet_cluster"
