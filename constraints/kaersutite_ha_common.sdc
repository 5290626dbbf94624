# Kaersutite-HA shared constraints

# Each mode file creates its clocks and sets the test settings (test_mode,
# stagger_on, scan_en) and the clocks of the port registers (port_clock,
# ahb_clock) before it sources this file.

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they get twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# Test settings
#
# TESTCFG is loaded through the TAP only while clk is stopped and holds the
# mode's values for the whole mode (0 in functional operation, 0b11 in shift
# and capture). Bit 0 is test mode and bit 1 stagger on. A flop that holds the
# value drives its complement on QN.
set testcfg_test_mode [get_cells -hierarchical {u_tap*test_mode*}]
set testcfg_stagger_on [get_cells -hierarchical {u_tap*stagger_on*}]

proc hold_register {cells value} {
    foreach cell $cells {
        set name [get_full_name $cell]
        set pins [get_pins -quiet $name/Q]
        if {[llength $pins]} {
            set_case_analysis $value $pins
        } else {
            set_case_analysis [expr {!$value}] [get_pins $name/QN]
        }
    }
}

# Hold TESTCFG bit 0, test mode, at the mode's value
hold_register $testcfg_test_mode $test_mode

# Hold TESTCFG bit 1, stagger on, at the mode's value
hold_register $testcfg_stagger_on $stagger_on

# Scan enable
#
# The tester holds scan_en for a whole mode. The flow leaves it free
# (scan_en_free) so that the shift paths get hold repair at the functional
# clock.
set scan_en_held [expr {![info exists scan_en_free] || !$scan_en_free}]
if {$scan_en_held} {
    # Scan enable holds the mode's value
    set_case_analysis $scan_en [get_ports scan_en]
}
if {$scan_en_held && !$scan_en} {
    # With scan_en low every scan flop samples D, so no transfer reaches SI
    set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
}
if {$scan_en_held && $scan_en} {
    # With scan_en high every scan flop samples SI, so no transfer reaches D
    set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

    # The clock gates stay open in shift, so their enable checks guard nothing
    set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]
}

# Clock muxes
#
# Each clock mux is an AND-OR cell with clk0 on A1 and clk1 on B1, and its
# select is held by the settings above (group 0's is tied low). The timer does
# not infer that a held select blocks one input, so the arc from the
# unselected clock input is disabled. Left open, the stagger delay lines would
# clock the groups in functional mode and capture, and clk would clock the
# hclk domain in functional mode.
set shift_select [expr {$test_mode && $stagger_on && $scan_en}]
foreach group {0 1 2 3} {
    set unselected [expr {$shift_select && $group > 0 ? "A1" : "B1"}]
    foreach cell [get_cells -hierarchical "u_clock_ctrl*group_mux_${group}*"] {
        if {![get_property $cell is_hierarchical] && ![get_property $cell is_inverter]} {
            # Cut the input that the held select leaves unused
            set_disable_timing -from $unselected -to Y $cell
        }
    }
}

# The hclk test mux passes group 0's clock in test mode and hclk otherwise.
# The flow leaves both inputs open (hclk_mux_free), so that the hclk
# registers are also timed on clk and the scan hops between them and the clk
# registers get hold repair, as shift and capture time them.
set hclk_mux_held [expr {![info exists hclk_mux_free] || !$hclk_mux_free}]
set unselected [expr {$test_mode ? "A1" : "B1"}]
foreach cell [get_cells -hierarchical {u_clock_ctrl*hclk_mux*}] {
    if {$hclk_mux_held && ![get_property $cell is_hierarchical] && ![get_property $cell is_inverter]} {
        # Cut the input that the held select leaves unused
        set_disable_timing -from $unselected -to Y $cell
    }
}

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Resets
#
# The three resets are asserted asynchronously and reach only the clear pins
# of their synchronizers. Each gets a bound of one period of its own domain
# instead of a port budget, and no removal check because release is
# resynchronized.
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1666 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Port budgets
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival $port_clock]
set west_inputs [get_ports w_* -filter "direction == input"]
set west_outputs [get_ports w_* -filter "direction == output"]
set_input_delay {*}$outside -max 430 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 430 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

set east_inputs [get_ports e_* -filter "direction == input"]
set east_outputs [get_ports e_* -filter "direction == output"]
set_input_delay {*}$outside -max 380 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 380 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

set outside [at_mean_arrival $ahb_clock]
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$outside -max 900 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 900 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

set outside [at_mean_arrival tck]
set tap_inputs [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$outside -max 10000 $tap_inputs
set_input_delay {*}$outside -min 0 $tap_inputs

# TDO is launched on the falling edge of tck (IEEE 1149.1, clause 6), so its
# budget counts from that edge and the block keeps the half period up to the
# next rising edge.
set_output_delay {*}$outside -clock_fall -max 10000 [get_ports tap_tdo]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports tap_tdo]
