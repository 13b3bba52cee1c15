#!/usr/bin/env bash
# Scan shift simulation of the placed netlist under Icarus; prints SCAN SHIFT PASS or FAIL
#
# An argument replaces the netlist written from the placed database, and SCAN_SHIFT_LOG the log
# that gives the chain lengths (an ECO's own log, where it added flops). The check
# was seen to fail on a copy in which one flop of chain 0 is skipped:
#   bash tests/sim/run_scan_shift.sh
#   python3 tests/sim/skip_flop.py build/sim/scan/mlp_tile_place.v \
#       build/sim/scan/chain_order.txt 0 100 build/sim/bad/mlp_tile_skip.v
#   bash tests/sim/run_scan_shift.sh build/sim/bad/mlp_tile_skip.v
# The trace printed "chain 0: 1316 flops traced, 1317 in the log" and "1 of 9331
# scan flops are on no chain", the simulation "chain 0 shows 0 in cycle 1315,
# expected its unknown start value" and "chain 0 length 1317 inverts 1 checked
# 256 errors 141", then SCAN SHIFT FAIL.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/sim/scan
database=build/flow/3_place.odb
log=${SCAN_SHIFT_LOG:-build/flow/logs/3_place.log}
stdcell=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
platform=${FLOW_HOME:-}/platforms/asap7/verilog

fail() {
  echo "scan_shift: $1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in openroad iverilog vvp python3 sed timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in tests/sim/scan_shift_tb.sv tests/sim/trace_chains.py "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" "$stdcell/asap7sc7p5t_OA_RVT_TT_201020.v" \
    "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$platform/fakeram7_256x256.v" "$platform/fakeram_256x128.v"; do
  [ -f "$file" ] || fail "$file not found"
done
if [ $# -gt 0 ]; then
  out=$out/$(basename "$1" .v)
fi
mkdir -p "$out/models"
rm -f "$out/chains.svh" "$out/chain_order.txt" "$out/scan_shift.vvp" "$out"/*.log

# Netlist of the placed database
if [ $# -gt 0 ]; then
  netlist=$1
  [ -f "$netlist" ] || fail "$netlist not found"
else
  [ -f "$database" ] || fail "$database not found, run make place"
  netlist=$out/mlp_tile_place.v
  rm -f "$netlist"
  cat > "$out/write_netlist.tcl" <<TCL
read_db $database
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
TCL
  if ! timeout 300 openroad -no_init -no_splash -threads 4 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
      || [ ! -s "$netlist" ]; then
    tail -n 20 "$out/write_netlist.log"
    fail "could not write the netlist"
  fi
fi

# Chains by their SI connections, against the lengths in the placement log
trace=0
python3 tests/sim/trace_chains.py "$netlist" --log "$log" --include "$out/chains.svh" \
  --order "$out/chain_order.txt" > "$out/trace.log" 2>&1 || trace=1
cat "$out/trace.log"
[ -s "$out/chains.svh" ] || fail "the trace wrote no chain lengths"

# Every threshold flavour maps to the kit's RVT models, which hold the same
# functions. The SRAM copies get the write of a plain store and lose the
# specify blocks that Icarus cannot parse.
sed -E 's/^( [A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /' "$netlist" > "$out/mlp_tile_sim.v"
for macro in fakeram7_256x256 fakeram_256x128; do
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' \
      "$platform/$macro.v" > "$out/models/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/models/$macro.v" || fail "could not correct the write of $macro"
done

# The kit's cells have no delays. A flop behind a clock gate gets its edge a
# few delta cycles after a flop on the raw clock, and the new value of a flop
# reaches the next flop's data only after more, through the kit's gates. A
# netlist with a clock tree can break that order and then shift through two
# flops in one edge.
if ! iverilog -g2012 -s scan_shift_tb -I "$out" -o "$out/scan_shift.vvp" tests/sim/scan_shift_tb.sv \
    "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" "$stdcell/asap7sc7p5t_OA_RVT_TT_201020.v" \
    "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$out/models/fakeram7_256x256.v" "$out/models/fakeram_256x128.v" "$out/mlp_tile_sim.v" \
    > "$out/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/build.log" | tail -n 20
  fail "compile failed"
fi

timeout 900 vvp -n "$out/scan_shift.vvp" > "$out/run.log" 2>&1
status=$?
grep '^scan_shift' "$out/run.log" | head -n 48
[ "$status" -eq 0 ] || fail "vvp exited with status $status"
grep -qx 'SCAN SHIFT FAIL' "$out/run.log" && fail "shift check failed"
grep -qx 'SCAN SHIFT PASS' "$out/run.log" || fail "no result line in the log"
[ "$trace" -eq 0 ] || fail "chain trace failed"
echo "SCAN SHIFT PASS"
