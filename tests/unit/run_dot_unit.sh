#!/usr/bin/env bash
# Builds the dot_unit testbench and runs it on every case set, with Verilator
# and with Icarus, whose four states catch unknowns from the unreset datapath
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=${1:-$root/tests/cases/dot_unit}
build=$root/build/dot_unit/bench
mkdir -p "$build"

sources=(
  "$root/tests/unit/dot_unit_tb.sv"
  "$root/tests/unit/icg_model.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/dot_multiplier.sv"
  "$root/rtl/dot_lzc.sv"
  "$root/rtl/dot_accumulator.sv"
  "$root/rtl/dot_unit.sv"
)

verilator --binary --timing -j 4 -Wno-fatal --top-module dot_unit_tb -Mdir "$build/obj" "${sources[@]}" \
  > "$build/verilator.log" 2>&1 || { tail -n 20 "$build/verilator.log"; echo "dot_unit: Verilator build failed"; exit 1; }
iverilog -g2012 -s dot_unit_tb -o "$build/dot_unit_tb.vvp" "${sources[@]}" \
  > "$build/iverilog.log" 2>&1 || { tail -n 20 "$build/iverilog.log"; echo "dot_unit: Icarus build failed"; exit 1; }

# Each set is named for its groups per result: f8 and g4
status=0
for set in f8 g4; do
  groups=${set#?}
  if [[ ! -s $cases/${set}_in.hex || ! -s $cases/${set}_out.hex ]]; then
    echo "dot_unit $set: FAIL, no case files in $cases"
    status=1
    continue
  fi
  lines=$(grep -c '^[0-9a-fA-F]' "$cases/${set}_in.hex" || true)
  results=$(grep -c '^[0-9a-fA-F]' "$cases/${set}_out.hex" || true)
  args=(+in="$cases/${set}_in.hex" +out="$cases/${set}_out.hex" +groups="$groups" +lines="$lines" +results="$results" +seed=1)

  for simulator in verilator icarus; do
    log=$build/$set.$simulator.log
    if [[ $simulator == verilator ]]; then
      timeout 300 "$build/obj/Vdot_unit_tb" "${args[@]}" > "$log" 2>&1 || true
    else
      timeout 300 vvp -n "$build/dot_unit_tb.vvp" "${args[@]}" > "$log" 2>&1 || true
    fi
    grep -E 'results received|ERROR' "$log" | head -n 5 || true
    if grep -qx 'BENCH PASS' "$log"; then
      echo "dot_unit $set $simulator: pass"
    else
      echo "dot_unit $set $simulator: FAIL"
      status=1
    fi
  done
done
exit $status
