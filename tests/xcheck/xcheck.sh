#!/bin/bash
# Four-state reset simulation
set -uo pipefail

rtl=${XCHECK_RTL:-rtl}
work=${XCHECK_WORK:-build/xcheck}
kit_models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
levels=${*:-zipper_engine zipper_decoder}
failed=0
mkdir -p "$work"

# Find the kit's clock gate model
if [ ! -f "$kit_models" ]; then
    echo "xcheck: no kit models at $kit_models, FLOW_HOME must name the flow folder"
    echo "XCHECK FAIL"
    exit 1
fi

for level in $levels; do
    sources=("$rtl"/engine/zipper_engine_pkg.sv)
    sources+=($(ls "$rtl"/engine/*.sv | grep -v _pkg.sv) "$rtl"/common/*.sv tb/macros/fakeregfile_128x64.sv)
    if [ "$level" = zipper_decoder ]; then
        sources+=("$rtl"/top/*.sv tb/macros/fakeregfile_64x64.sv)
    fi
    start=$(date +%s)

    # Compile without the concurrent assertions, which Icarus does not support
    echo "xcheck: compiling $level from $rtl"
    if ! iverilog -g2012 -gsupported-assertions -o "$work/$level.vvp" -s ${level}_xcheck_tb \
        tests/xcheck/${level}_xcheck_tb.sv "${sources[@]}" tests/xcheck/kit_cells.v -l "$kit_models" \
        >"$work/$level.compile.log" 2>&1; then
        grep -v 'sorry: ifnone' "$work/$level.compile.log" | head -20
        echo "xcheck: $level does not compile"
        failed=1
        continue
    fi

    # Simulate, stopping a run that hangs. A failed immediate assertion counts too, because Icarus
    # reports it as an error and runs on.
    echo "xcheck: simulating $level"
    timeout 600 vvp -n "$work/$level.vvp" 2>&1 | tee "$work/$level.log" | grep -E '^(xcheck|XCHECK|ERROR|FATAL)'
    if ! grep -q '^XCHECK PASS$' "$work/$level.log" || grep -q -E '^(XCHECK FAIL|ERROR|FATAL)' "$work/$level.log"; then
        echo "xcheck: $level FAIL"
        failed=1
    fi
    echo "xcheck: $level took $(( $(date +%s) - start )) s"
done

if [ $failed -ne 0 ]; then
    echo "XCHECK FAIL"
    exit 1
fi
echo "XCHECK PASS"
