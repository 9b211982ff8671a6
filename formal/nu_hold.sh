#!/usr/bin/env bash
# Nu exponent hold proof

set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${RTL_DIR:-rtl}
out=${OUT:-build/nu_hold}
properties=${PROPERTIES:-source reload w_reload}
files="htd_sync htd_clock_gate htd_sram_256x32 htd_booth htd_csa_tree htd_bitlen htd_pass htd_det_corr htd_det_engine htd_detect"

fail() {
  echo "FAIL nu hold proof: $1"
  exit 1
}

# Check the inputs
echo "== nu hold proof of $rtl"
command -v yosys > /dev/null || fail "yosys is not on PATH"
command -v yosys-abc > /dev/null || fail "yosys-abc is not on PATH"
sources=()
for file in $files; do
  [ -f "$rtl/$file.sv" ] || fail "$rtl/$file.sv does not exist"
  sources+=("$rtl/$file.sv")
done
mkdir -p "$out" || fail "cannot make $out"

failed=0
for property in $properties; do
  case $property in
    source) define="-D NU_SOURCE"; engine="pdr -v" ;;
    reload) define=""; engine="scorr; reach -v -r -B 2000000 -F 100000 -T 3000" ;;
    w_reload) define="-D W_RELOAD"; engine="scorr; reach -v -r -B 10000000 -F 100000 -T 3000" ;;
    *) fail "unknown property $property" ;;
  esac

  # Build the model and cut the data
  # Cut points only widen the behaviour, so a proof on the cut model holds for
  # the design. The cuts are nu's own source in pass control, the wait for a
  # pixel, the selected denominator, the sign test of the correlation and the
  # SRAM outputs. The later steps are those with which SymbiYosys prepares an
  # AIGER model.
  echo "== model for $property"
  yosys -q -l "$out/$property.log" -p "
    read_slang $define --top htd_nu_hold_proof --ignore-timing --compat vcs ${sources[*]} formal/nu_hold.sv
    prep -top htd_nu_hold_proof
    flatten
    cutpoint -blackbox
    cutpoint w:u_pass.idle_count w:u_pass.nu_x_q w:u_detect.u_engine.den_selected w:u_detect.u_engine.c_positive
    memory_map
    techmap
    opt -fast
    setundef -anyseq
    setundef -undriven -anyseq
    opt_clean
    scc -select; simplemap; select -clear
    memory_nordff
    async2sync
    chformal -assume -early
    opt_clean
    formalff -setundef -clk2ff -ff2anyinit -hierarchy
    chformal -live -fair -cover -remove
    opt_clean
    check
    setundef -undriven -anyseq
    opt -fast
    opt_clean
    delete t:\$print
    formalff -assume
    delete -output
    opt -full
    techmap
    opt -fast
    memory_map -formal
    formalff -clk2ff -ff2anyinit
    simplemap
    dffunmap
    aigmap
    opt_clean
    stat
    write_aiger -I -B -zinit -no-startoffset $out/$property.aig
  " || fail "yosys failed on $property, see $out/$property.log"

  # Prove the source property by IC3 and the reload properties by BDD reachability
  # The pass counters run for hundreds of cycles, which IC3 did not close in
  # half an hour, while the reachable set of the cut model fits in small BDDs.
  # Dynamic reordering stays off because ABC crashed with it on a model of a
  # broken copy of the RTL.
  echo "== $engine for $property"
  stdbuf -oL yosys-abc -c "read_aiger $out/$property.aig; fold; strash; print_stats; $engine" \
    > "$out/$property.abc.log" 2>&1
  status=$?
  log=$out/$property.abc.log
  grep "lat =" "$log" | tail -n 1
  if [ $status -eq 0 ] && grep -q "proved unreachable\|Property proved" "$log" && ! grep -q "was asserted" "$log"; then
    echo "PASS $property: $(grep "proved unreachable\|Property proved" "$log")"
  else
    echo "FAIL $property (exit $status): $(tail -n 2 "$log" | tr '\n' ' ')"
    failed=$((failed + 1))
  fi
done

[ $failed -eq 0 ] || fail "$failed properties not proved"
echo "PASS nu hold proof"
