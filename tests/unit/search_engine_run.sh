#!/usr/bin/env bash
# Search engine unit tests

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SEARCH_ENGINE_BUILD:-$root/build/passes/unit}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
python=${PYTHON:-python3}
passed=0
failed=0

mkdir -p "$build"

rtl=(
    "$root/rtl/search_engine.sv"
    "$root/rtl/search_ctrl.sv"
    "$root/rtl/image_path.sv"
    "$root/rtl/tmpl_path.sv"
    "$root/rtl/corr_lane.sv"
    "$root/rtl/win_stats.sv"
    "$root/rtl/tmpl_stats.sv"
    "$root/rtl/clock_gate.sv"
)
stubs=(
    "$root/tests/unit/search_engine_scorer_stub.sv"
    "$root/tests/unit/search_engine_refine_stub.sv"
)
cells=(
    "$kit/sg13g2_udp.v"
    "$kit/sg13g2_stdcell.v"
)

# Everything the real scorer needs besides the pass side
scorer_rtl=()
for file in scorer refine booth_mult seq_divider prefix_adder rb_adder; do
    if [ -f "$root/rtl/$file.sv" ]; then
        scorer_rtl+=("$root/rtl/$file.sv")
    fi
done

# Fail on a missing tool or file rather than skip
require() {
    local name=$1
    shift
    for tool in verilator "$python"; do
        if ! command -v "$tool" > /dev/null; then
            echo "FAIL $name: $tool not found"
            return 1
        fi
    done
    for file in "$@"; do
        if [ ! -f "$file" ]; then
            echo "FAIL $name: missing $file"
            return 1
        fi
    done
}

# Waive the kit models and the test-only modules, never the engine itself
config=$build/waivers.vlt
cat > "$config" <<VLT
\`verilator_config
lint_off -file "$kit/*"
lint_off -file "$root/tests/unit/search_engine_*"
VLT

# Lint the engine with -Wall
lint() {
    local name=$1
    shift
    echo "== lint $name"
    if ! require "lint $name" "$@"; then
        failed=$((failed + 1))
        return
    fi
    if verilator --lint-only -Wall --timescale 1ns/1ps -DFUNCTIONAL -Wno-SPECIFYIGN --top-module search_engine \
            "$config" "$@" > "$build/lint_$name.log" 2>&1; then
        echo "PASS lint $name"
        passed=$((passed + 1))
    else
        grep -E '^%' "$build/lint_$name.log" | head -20
        echo "FAIL lint $name, see $build/lint_$name.log"
        failed=$((failed + 1))
    fi
}

# Build the testbench for one lane count and scorer
build_tb() {
    local name=$1
    local lanes=$2
    shift 2
    echo "== build $name"
    if ! require "build $name" "$@"; then
        return 1
    fi
    if ! timeout 1200 verilator --binary --timing --assert -j 1 --threads 1 --timescale 1ns/1ps -DFUNCTIONAL \
            -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -GLANES="$lanes" \
            --top-module search_engine_tb -Mdir "$build/$name" -o search_engine_tb \
            "$root/tests/unit/search_engine_tb.sv" "$@" > "$build/$name.build.log" 2>&1; then
        echo "FAIL build $name, see $build/$name.build.log"
        return 1
    fi
}

# Run one scenario; the testbench prints PASS or FAIL as its last verdict
run_case() {
    local binary=$1
    local label=$2
    local scenario=$3
    local lanes=$4
    local expect=$5
    shift 5
    local data=$build/data_${label}
    echo "== $label"
    if ! "$python" "$root/tests/unit/search_engine_ref.py" "$scenario" "$data" --lanes "$lanes" "$@"; then
        echo "FAIL $label: reference failed"
        failed=$((failed + 1))
        return
    fi
    local plusargs=(+dir="$data")
    case $scenario in
        buffers) plusargs+=(+test=buffers +score_cycles=40) ;;
        stall) plusargs+=(+score_cycles=1500) ;;
        *) plusargs+=(+score_cycles=300) ;;
    esac
    timeout 120 "$binary" "${plusargs[@]}" > "$build/$label.log" 2>&1
    grep -E '^(search|buffers|FAIL|PASS)' "$build/$label.log" | head -40
    local verdict
    verdict=$(grep -cE '^PASS: ' "$build/$label.log")
    if [ "$expect" = pass ] && [ "$verdict" = 1 ]; then
        echo "PASS $label"
        passed=$((passed + 1))
    elif [ "$expect" = fail ] && [ "$verdict" = 0 ] && grep -q '^FAIL' "$build/$label.log"; then
        echo "PASS $label (the spoiled value was reported)"
        passed=$((passed + 1))
    else
        echo "FAIL $label, see $build/$label.log"
        failed=$((failed + 1))
    fi
}

lint stub "${rtl[@]}" "${stubs[@]}" "${cells[@]}"

# Scorer stand-in at the planned lane count and at both ends of the range
for lanes in 16 12 20; do
    if build_tb "stub_$lanes" "$lanes" "${rtl[@]}" "${stubs[@]}" "${cells[@]}"; then
        binary=$build/stub_$lanes/search_engine_tb
        if [ "$lanes" = 16 ]; then
            for scenario in basic narrow prune stall throughput buffers; do
                run_case "$binary" "${scenario}_$lanes" "$scenario" "$lanes" pass
            done
            run_case "$binary" "spoiled_$lanes" basic "$lanes" fail --corrupt
        else
            for scenario in basic narrow prune; do
                run_case "$binary" "${scenario}_$lanes" "$scenario" "$lanes" pass
            done
        fi
    else
        failed=$((failed + 1))
    fi
done

# Real scorer and refinement
if [ ! -f "$root/rtl/scorer.sv" ] || [ ! -f "$root/rtl/refine.sv" ]; then
    echo "FAIL scorer: rtl/scorer.sv or rtl/refine.sv missing"
    failed=$((failed + 1))
else
    lint scorer "${rtl[@]}" "${scorer_rtl[@]}" "${cells[@]}"
    if build_tb scorer_16 16 "${rtl[@]}" "${scorer_rtl[@]}" "${cells[@]}"; then
        for scenario in scorer scorer_prune; do
            run_case "$build/scorer_16/search_engine_tb" "$scenario" "$scenario" 16 pass
        done
    else
        failed=$((failed + 1))
    fi
fi

echo "search engine unit tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
