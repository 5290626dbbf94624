#!/usr/bin/env bash
# Continuous integration run
#
# Three lanes go side by side once synthesis is done: the RTL checks, release
# 1.0's flow with its checks, and the compact derivative's flow through
# detailed routing, which starts from release 1.0's routed netlist and so
# waits for the routed ECO of the second lane. Each flow runs with the
# thread count of its settings (8), so that it repeats the release build. A
# lane's output goes to its own log under build/ci, which is printed when
# the lane ends.
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

step() { echo; echo "=== $* ($(date -u +%H:%M:%S))"; }

# Check lock, design description, bench, mutants and coverage, then the own benches
rtl_lane() {
    step "sign-off: lock, design, bench, mutants, coverage"
    signoff run signoff/kaersutite_ha.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_rtl

    step "release 1.4: patched copy, then sign-off's lock, design and bench on it"
    make repair-source
    signoff run signoff/kaersutite_ha_repair.toml --only lock,design,bench --out build/signoff/ci_repair
    make repair-bench-old
    make limit-cones-bad-input

    step "random-start reset runs and their bad input"
    make reset-random
    make reset-random-bad-input

    step "stagger extra bench and its bad input"
    make stagger-bench
    make stagger-bench-bad-input
}

# Hold release 1.0's placed design to its constraints and floorplan targets
slice_early() {
    step "sign-off: early checks on the placed design"
    signoff run signoff/kaersutite_ha.toml --early build/flow/results/asap7/kaersutite_ha/base/3_place.def \
        --out build/signoff/ci_early
}

# Take release 1.0 through the flow and check the routed layout
slice_lane() {
    step "flow: floorplan and placement"
    make place

    slice_early > build/ci/slice_early.log 2>&1 &
    local early=$!

    step "floorplan, SLVT and stagger group checks"
    make check-floorplan check-slvt check-groups
    make check-bad-inputs

    step "flow: clock tree, routing, final report, ECO and GDS"
    make cts
    make route
    make finish
    make eco
    touch build/ci/slice_routed

    # Start the longest check, sign-off's routing, as soon as the layout is final
    step "sign-off: macros, grid and routing on the routed design, in the background"
    signoff run signoff/kaersutite_ha.toml --only macros,grid,routing --out build/signoff/ci_layout \
        > build/ci/slice_layout.log 2>&1 &
    local layout=$!

    make check-hold check-route

    step "constraint check on the routed design, and its bad input"
    make -j 3 constraint-check
    make constraint-check-bad-input

    # CI builds release 1.0, whose clock tree leaves 40 entry_release
    # registers late at SS in func (signoff/pending, row
    # clock-check-1.0-1.1); release 1.2 mends them. The check must fail
    # there on exactly those registers.
    step "clock and exception checks on the routed design, and their bad inputs"
    make -j 2 exception-check
    if make -j 2 -k clock-check; then
        echo "clock check: release 1.0's layout passed"
    else
        failed=$(grep -l "CLOCK CHECK FAIL" build/timing_check/clocks_*.txt || true)
        listed=$(grep -h "^  FAIL arrival: clk at u_completion\.entry_release\[[0-9]*\]\$_DFF_P_/CLK is [0-9.]* ps after the mean" \
            build/timing_check/clocks_func_SS.txt | wc -l)
        others=$(grep -h "^  FAIL" build/timing_check/clocks_*.txt | wc -l)
        echo "clock check: $others findings in $failed, $listed of them the listed entry_release registers"
        if [ "$failed" != "build/timing_check/clocks_func_SS.txt" ] || [ "$listed" -ne 40 ] || [ "$others" -ne 40 ]; then
            echo "clock check: findings beyond the listed miss"
            exit 1
        fi
    fi
    make clock-check-bad-input exception-check-bad-input
    make leakage-report leakage-report-bad-input

    step "equivalence: synthesized and layout netlists against the RTL"
    make equivalence-synth equivalence

    step "sign-off: waiting for the layout checks"
    wait $layout || { cat build/ci/slice_layout.log; echo "sign-off layout checks failed"; exit 1; }
    cat build/ci/slice_layout.log

    wait $early || { cat build/ci/slice_early.log; echo "early sign-off failed"; exit 1; }
    cat build/ci/slice_early.log
}

# Route the compact derivative and check its floorplan and router result
compact_lane() {
    local slice=$1
    step "compact derivative: waiting for release 1.0's routed netlist"
    while [ ! -e build/ci/slice_routed ]; do
        if ! kill -0 "$slice" 2>/dev/null; then
            echo "release 1.0's lane ended before its routed ECO"
            exit 1
        fi
        sleep 10
    done

    step "compact derivative: netlist, floorplan and placement"
    make compact-netlist
    make compact-place
    make compact-check-floorplan

    step "compact derivative: clock tree, routing, final report and ECO"
    make compact-cts
    make compact-route
    make compact-finish
    make compact-eco
    make compact-check-route
}

declare -A pids

# Synthesis first, since both flows start from its netlist
step "synthesis"
make synth

rm -f build/ci/slice_routed
for lane in rtl slice compact; do
    ${lane}_lane ${pids[slice]:-} > build/ci/$lane.log 2>&1 &
    pids[$lane]=$!
    echo "lane $lane started, log build/ci/$lane.log"
done

status=0
for lane in rtl slice compact; do
    if wait "${pids[$lane]}"; then
        result=passed
    else
        result=FAILED
        status=1
    fi
    echo; echo "##### lane $lane $result ($(date -u +%H:%M:%S))"
    cat build/ci/$lane.log
done

if [ $status -ne 0 ]; then
    step "CI failed"
    exit 1
fi
step "CI passed"
