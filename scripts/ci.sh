#!/usr/bin/env bash
# Continuous integration run
set -euo pipefail
cd "$(dirname "$0")/.."

step() { echo; echo "=== $* ($(date -u +%H:%M:%S))"; }

# Check lock, design description and bench
step "sign-off: lock, design, bench, mutants"
signoff run signoff/kaersutite_ha.toml --only lock,design,bench,mutants

# Run the minimum-length resets from random starts, then on their bad input
step "random-start reset runs and their bad input"
make reset-random
make reset-random-bad-input

# Run the stagger extra bench, then on its bad input
step "stagger extra bench and its bad input"
make stagger-bench
make stagger-bench-bad-input

# Run the flow at full size as far as it goes
step "flow: synthesis, floorplan, placement"
make synth
make place

# Hold the placed design to its constraints, taps and floorplan targets
step "sign-off: early checks on the placed design"
make signoff-early
step "floorplan, SLVT and stagger group checks"
make check-floorplan check-slvt check-groups
make check-bad-inputs

# Take the flow on through the tree, routing and the GDS
step "flow: clock tree, routing, final report, ECO and GDS"
make cts
make route
make finish
make eco
make check-hold check-route

# Hold each mode's constraints to the routed layout at every corner
step "constraint check on the routed design, and its bad input"
make constraint-check
make constraint-check-bad-input

# Hold the clock tree and every exception to the routed layout
#
# CI builds release 1.0, whose clock tree leaves 40 entry_release registers
# late at SS in func (signoff/pending, row clock-check-1.0-1.1); release 1.2
# mends them. The check must fail there on exactly those registers.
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

# Check the routed layout's macros, supplies and nets, and the coverage
step "sign-off: coverage, macros, grid and routing on the routed design"
signoff run signoff/kaersutite_ha.toml --only coverage,macros,grid,routing --out build/signoff/ci_layout

# Prove the synthesized and the newest layout netlist equal to the RTL
step "equivalence: synthesized and layout netlists against the RTL"
make equivalence-synth equivalence

step "CI passed"
