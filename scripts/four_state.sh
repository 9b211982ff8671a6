#!/usr/bin/env bash
# Four-state reset simulation

set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/flow/1_synth.v}
out=${OUT:-build/four_state}
kit=${PDK_ROOT:-}/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/verilog
srams="sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8"

fail() {
  echo "FAIL four-state: $1"
  exit 1
}

# Check the inputs
echo "== four-state simulation of $netlist"
command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"
for file in "$netlist" tb/htd_four_state_tb.sv "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "$file does not exist"
done
mkdir -p "$out" || fail "cannot make $out"

# Copy the SRAM models with the memory declared first
# Icarus rejects the kit's models because they use the memory before its
# declaration, so the run-time copy moves that one line up.
echo "== copy the SRAM models to $out"
models=()
for sram in $srams; do
  source=$kit/sky130_sram_macros/verilog/$sram.v
  [ -f "$source" ] || fail "$source does not exist"
  awk '/^reg \[DATA_WIDTH-1:0\] +mem /{next} {print} /^  output \[DATA_WIDTH-1:0\] dout1;/{print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' \
    "$source" > "$out/$sram.v"
  [ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$out/$sram.v")" = 1 ] || fail "could not move the memory declaration of $sram"
  models+=("$out/$sram.v")
done

# Compile the netlist with the kit's cell models
# Icarus 13 cannot read the RTL (two variable indices into a packed array in
# htd_arrays, and an internal error on a constant table in htd_pass), so the
# synthesized netlist is simulated. Flops get 1 ns clock-to-Q so that flops
# on gated clocks, which rise a delta after clk, never take the new data.
echo "== compile"
iverilog -g2012 -DNETLIST -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/four_state.vvp" -s htd_four_state_tb \
  tb/htd_four_state_tb.sv "${models[@]}" "$netlist" -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" \
  > "$out/compile.log" 2>&1
status=$?
grep -v "UNIT_DELAY undefined" "$out/compile.log" | grep -i "error" | head -20
[ $status -eq 0 ] || fail "iverilog exit $status, see $out/compile.log"

echo "== simulate"
start=$(date +%s)
stdbuf -oL vvp -n "$out/four_state.vvp" 2>&1 | tee "$out/simulation.log"
status=${PIPESTATUS[0]}
echo "simulation took $(( $(date +%s) - start )) s, exit $status"
[ $status -eq 0 ] || fail "vvp exit $status"
grep -q "^PASS four-state" "$out/simulation.log" || fail "no PASS line in $out/simulation.log"
