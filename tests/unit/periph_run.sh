#!/usr/bin/env bash
# Periphery unit tests

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PERIPH_BUILD:-$root/build/periphery/unit}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
passed=0
failed=0

mkdir -p "$build"

# Fail on a missing tool or kit file rather than skip
require() {
    if ! command -v verilator > /dev/null; then
        echo "FAIL $1: verilator not found"
        return 1
    fi
    for file in "${@:2}"; do
        if [ ! -f "$file" ]; then
            echo "FAIL $1: missing $file"
            return 1
        fi
    done
}

sram_models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
cell_models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
)

# Waive warnings in the kit models, width extension in the testbenches'
# check calls, and SYNCASYNCNET on the core's reset net rst_core_n
# (declared at rtl/ncc_core.sv line 45). Verilator counts the reset's use in
# an assertion's disable iff (search_ctrl's boundary_ready) as a synchronous
# use of a net that the registers take as an asynchronous reset; disable
# iff is asynchronous in SystemVerilog, and assertions are not synthesized.
# The waiver names that one declaration, so the warning still stands for
# every other net.
config=$build/waivers.vlt
cat > "$config" <<VLT
\`verilator_config
lint_off -file "$kit/*"
lint_off -rule WIDTHEXPAND -file "$root/tests/unit/periph_*_tb.sv"
lint_off -rule SYNCASYNCNET -file "$root/rtl/ncc_core.sv" -lines 45
VLT

# Build and run one testbench, which prints PASS <name> when every check holds
run_test() {
    local name=$1
    shift
    echo "== $name: building"
    if ! require "$name" "$@"; then
        failed=$((failed + 1))
        return
    fi
    if ! timeout 1200 verilator --binary --timing -j 1 --threads 1 --timescale 1ns/1ps \
            -DFUNCTIONAL -Wno-SPECIFYIGN --top-module "$name" -Mdir "$build/$name" \
            "$config" "$root/tests/unit/$name.sv" "$@" > "$build/$name.build.log" 2>&1; then
        echo "FAIL $name: build failed, see $build/$name.build.log"
        failed=$((failed + 1))
        return
    fi
    echo "== $name: running"
    timeout 600 "$build/$name/V$name" > "$build/$name.log" 2>&1
    grep -E "^(periph_|  FAIL|PASS|FAIL)" "$build/$name.log"
    if grep -q "^PASS $name" "$build/$name.log"; then
        passed=$((passed + 1))
    else
        echo "FAIL $name: no PASS line, see $build/$name.log"
        failed=$((failed + 1))
    fi
}

rtl=$root/rtl

run_test periph_host_tb \
    "$rtl/spi_slave.sv" "$rtl/reg_file.sv" "$rtl/sync_2ff.sv"

run_test periph_bist_tb \
    "$rtl/jtag_tap.sv" "$rtl/mbist_ctrl.sv" "$rtl/sram_collar.sv" "$rtl/sram_512x64.sv" \
    "$rtl/sync_2ff.sv" "${sram_models[@]}"

run_test periph_capture_tb \
    "$rtl/pix_capture.sv" "$rtl/reg_file.sv" "$rtl/reset_sync.sv" "$rtl/sram_collar.sv" "$rtl/sram_512x64.sv" \
    "$rtl/sync_2ff.sv" "${sram_models[@]}"

run_test periph_chip_tb \
    "$rtl"/*.sv "${cell_models[@]}" "${sram_models[@]}"

# Lint the whole chip with every RTL file
echo "== fieldfare_chip: lint"
if require lint "$rtl/search_engine.sv" "${cell_models[@]}" "${sram_models[@]}"; then
    if timeout 1200 verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps \
            --top-module fieldfare_chip "$config" "$rtl"/*.sv "${cell_models[@]}" "${sram_models[@]}" \
            > "$build/lint.log" 2>&1; then
        echo "PASS lint"
        passed=$((passed + 1))
    else
        grep "^%" "$build/lint.log" | head -40
        echo "FAIL lint: see $build/lint.log"
        failed=$((failed + 1))
    fi
else
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
