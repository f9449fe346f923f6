#!/usr/bin/env bash
# Scorer unit tests

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/scorer/unit}
lanes=${LANES:-16}
seed=${SEED:-1}
python=${PYTHON:-python3}
rtl="$root/rtl/scorer.sv $root/rtl/refine.sv $root/rtl/seq_divider.sv $root/rtl/booth_mult.sv $root/rtl/rb_adder.sv $root/rtl/prefix_adder.sv"

# Fail at once when a tool is missing
for tool in verilator iverilog "$python"; do
  if ! command -v "$tool" > /dev/null; then
    echo "scorer_run: FAIL, $tool not found"
    exit 1
  fi
done
mkdir -p "$build"

# Build one testbench single-threaded
compile() {
  local top=$1
  shift
  echo "scorer_run: building $top"
  verilator --binary --timing --assert -Wall -Wno-fatal -j 1 --build-jobs 1 \
    --top-module "$top" -Mdir "$build/$top" -o "$top" "$@" > "$build/$top.build.log" 2>&1 || {
    echo "scorer_run: FAIL, $top does not build, see $build/$top.build.log"
    exit 1
  }
}

# Waive SYNCASYNCNET on the scorer's reset port alone (rtl/scorer.sv line
# 7). Verilator counts the reset's use in the immediate assertions' guards as
# a synchronous use of a net that the registers take as an asynchronous
# reset, and assertions are not synthesized.
config=$build/waivers.vlt
cat > "$config" <<VLT
\`verilator_config
lint_off -rule SYNCASYNCNET -file "$root/rtl/scorer.sv" -lines 7
VLT

# Lint the units with every warning
echo "scorer_run: lint at LANES=$lanes"
verilator --lint-only -Wall -GLANES="$lanes" --top-module scorer "$config" $rtl
verilator --lint-only -Wall --top-module refine "$root/rtl/refine.sv"

# Elaborate in Icarus too, which the four-state simulations use
echo "scorer_run: Icarus elaboration"
iverilog -g2012 -s scorer -o "$build/scorer.vvp" $rtl 2> "$build/icarus.log" || {
  echo "scorer_run: FAIL, Icarus cannot elaborate the scorer, see $build/icarus.log"
  exit 1
}

# Multiplier
compile booth_mult_tb "$root/tests/unit/booth_mult_tb.sv" "$root/rtl/booth_mult.sv" "$root/rtl/rb_adder.sv" "$root/rtl/prefix_adder.sv"
"$build/booth_mult_tb/booth_mult_tb" +seed="$seed"

# Divider
compile scorer_divider_tb "$root/tests/unit/scorer_divider_tb.sv" "$root/rtl/seq_divider.sv" "$root/rtl/prefix_adder.sv"
"$build/scorer_divider_tb/scorer_divider_tb" +seed="$seed"

# Scorer and refinement against the reference
"$python" "$root/tests/unit/scorer_reference.py" --lanes "$lanes" --seed "$seed" --output "$build/scorer_vectors.txt"
compile scorer_tb -GLANES="$lanes" "$root/tests/unit/scorer_tb.sv" $rtl
"$build/scorer_tb/scorer_tb" +vectors="$build/scorer_vectors.txt"

echo "scorer_run: PASS"
