#!/usr/bin/env bash
# Four-state reset check of the RTL under Icarus; prints FOUR STATE PASS or FAIL
#
# Any argument is a file that replaces the RTL file of the same name, and FOUR_STATE_RTL names
# another RTL folder (the revision 2 copy), with FOUR_STATE_OUT as its output folder. The check
# was seen to fail on a copy of stream_out.sv whose output_valid flop (the flop
# behind pin_valid) has no reset:
#   mkdir -p build/sim/bad
#   sed '/output_valid <= 1.b0;/d' rtl/stream_out.sv > build/sim/bad/stream_out.sv
#   bash tests/sim/run_four_state.sh build/sim/bad/stream_out.sv
# which printed "enc_err_valid unknown in 95 of 240 core cycles" (and the same
# for loss_out_valid and opt_grad_valid, while the neighbours hold ready low)
# and FOUR STATE FAIL.
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${FOUR_STATE_RTL:-rtl}
out=${FOUR_STATE_OUT:-build/sim/four_state}
platform=${FLOW_HOME:-}/platforms/asap7/verilog

fail() {
  echo "four_state: $1"
  echo "FOUR STATE FAIL"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in iverilog vvp sed timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in tests/sim/four_state_tb.sv tests/unit/icg_model.sv \
    "$platform/fakeram7_256x256.v" "$platform/fakeram_256x128.v" "$@"; do
  [ -f "$file" ] || fail "$file not found"
done
rm -rf "$out"
mkdir -p "$out/models"

# The kit's SRAM models OR a write into the old word, and Icarus cannot parse
# their edge-sensitive specify paths. We simulate copies in which the write
# replaces the word and the specify block is removed.
for macro in fakeram7_256x256 fakeram_256x128; do
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' \
      "$platform/$macro.v" > "$out/models/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/models/$macro.v" || fail "could not correct the write of $macro"
  ! grep -q 'specify' "$out/models/$macro.v" || fail "could not remove the specify block of $macro"
done

# RTL, with any replacement files
sources=()
[ -d "$rtl" ] || fail "$rtl not found"
for file in "$rtl"/*.sv; do
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      echo "four_state: $file replaced by $replacement"
      file=$replacement
    fi
  done
  sources+=("$file")
done

# The bench goes first, so its timescale covers the RTL
if ! iverilog -g2012 -Wall -Wno-timescale -Wno-implicit-dimensions -s four_state_tb -o "$out/four_state.vvp" \
    tests/sim/four_state_tb.sv "${sources[@]}" tests/unit/icg_model.sv \
    "$out/models/fakeram7_256x256.v" "$out/models/fakeram_256x128.v" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  fail "compile failed"
fi

timeout 300 vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1
status=$?
grep '^four_state' "$out/run.log" | head -n 24
[ "$status" -eq 0 ] || fail "vvp exited with status $status"
grep -qx 'FOUR STATE FAIL' "$out/run.log" && fail "check failed"
grep -qx 'FOUR STATE PASS' "$out/run.log" || fail "no result line in the log"
echo "FOUR STATE PASS"
