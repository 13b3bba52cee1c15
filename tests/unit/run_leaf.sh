#!/usr/bin/env bash
# Builds and runs the unit benches of the leaf modules; fails unless every bench passes
set -euo pipefail
cd "$(dirname "$0")/../.."

root=$PWD
out=$root/build/leaf
threads=4
platform=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog
mkdir -p "$out/models"

for tool in verilator sed; do
  command -v "$tool" > /dev/null || { echo "run_leaf: $tool not found"; exit 1; }
done
for file in tests/unit/icg_model.sv "$platform/fakeram7_256x256.v" "$platform/fakeram_256x128.v"; do
  [ -f "$file" ] || { echo "run_leaf: $file not found"; exit 1; }
done

# The kit's SRAM models OR a write into the old word. We simulate a copy in
# which the write replaces the word, as the macro does.
for macro in fakeram7_256x256 fakeram_256x128; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$platform/$macro.v" > "$out/models/$macro.v"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$out/models/$macro.v"; then
    echo "run_leaf: could not correct the write of $macro"
    exit 1
  fi
done

# Bench name, extra Verilator options, then the sources
run_bench() {
  local bench=$1
  local options=$2
  shift 2
  local dir=$out/$bench
  rm -rf "$dir"
  mkdir -p "$dir"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j "$threads" -Wno-ZERODLY --timescale 1ps/1ps $options \
      --top-module "$bench" -Mdir "$dir/obj" -o "$bench" "$@" > "$dir/build.log" 2>&1; then
    tail -n 20 "$dir/build.log"
    echo "$bench: build failed"
    return 1
  fi
  if ! timeout 300 "$dir/obj/$bench" > "$dir/run.log" 2>&1; then
    tail -n 20 "$dir/run.log"
    echo "$bench: run failed"
    return 1
  fi
  grep -v '^- ' "$dir/run.log" | tail -n 4
  if ! grep -qx 'BENCH PASS' "$dir/run.log"; then
    echo "$bench: no BENCH PASS"
    return 1
  fi
}

failed=0

run_bench sync_tb "" "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" "$root/tests/unit/sync_tb.sv" || failed=1

run_bench stream_ports_tb "" "$root/rtl/stream_in.sv" "$root/rtl/stream_out.sv" \
  "$root/tests/unit/stream_ports_tb.sv" || failed=1

# The kit's models carry specify blocks, and the clock gate model is a latch
# written with a non-blocking assignment
run_bench sram_tb "-Wno-SPECIFYIGN -Wno-COMBDLY" "$root/rtl/sram_256x256.sv" "$root/rtl/sram_256x128.sv" "$root/rtl/clock_gate.sv" \
  "$root/tests/unit/icg_model.sv" "$out/models/fakeram7_256x256.v" "$out/models/fakeram_256x128.v" \
  "$root/tests/unit/sram_tb.sv" || failed=1

run_bench cfg_regs_tb "" "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" "$root/rtl/cfg_regs.sv" \
  "$root/tests/unit/cfg_regs_tb.sv" || failed=1

if [ "$failed" -ne 0 ]; then
  echo "run_leaf: FAIL"
  exit 1
fi
echo "run_leaf: PASS"
