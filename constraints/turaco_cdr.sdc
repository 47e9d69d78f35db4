# Times in ps, capacitance in fF. SIGNOFF_MODE selects func (default), shift
# or flow.
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "turaco_cdr.sdc: unknown mode $mode"
}

# CORE CLOCK
set clk_period 1250
if {$mode eq "shift"} {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# REGISTER PORT CLOCK
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# TEST CONTROL
# Functional mode holds both scan controls low, so the scan multiplexers pass
# functional data and the clock gates are driven by their enables. The flow
# mode leaves them free at the functional clock, so that placement and repair
# see the shift paths too and fix their hold.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every flop shifts and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# The views for the chip are written without the driver, because the timing
# model would count it into every arc (WRITE_VIEWS=1).
if {!([info exists ::env(WRITE_VIEWS)] && $::env(WRITE_VIEWS))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]
set reset_inputs [get_ports {rst_n reg_rst_n}]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set adc_inputs [get_ports {adc_data[*] adc_valid[*]}]
set rx_outputs [get_ports {rx_dec[*] rx_err[*] rx_valid[*] rx_lock[*] rx_phase[*] rx_trig}]
set core_scan_in {scan_en test_mode}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in [format {scan_in[%d]} $chain]
    lappend core_scan_out [format {scan_out[%d]} $chain]
}
set scan_inputs [get_ports $core_scan_in]
set scan_outputs [get_ports $core_scan_out]
set reg_scan_inputs [get_ports {scan_in[36]}]
set reg_scan_outputs [get_ports {scan_out[36]}]

set_input_delay {*}$reg_outside -max 5000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Chain 36 holds the reg_clk registers, so its ports count from reg_clk at
# half its period in both modes.
set_input_delay {*}$reg_outside -max 5000 $reg_scan_inputs
set_input_delay {*}$reg_outside -min 0 $reg_scan_inputs
set_output_delay {*}$reg_outside -max 5000 $reg_scan_outputs
set_output_delay {*}$reg_outside -min 0 $reg_scan_outputs

if {$mode ne "shift"} {
    set_input_delay {*}$clk_outside -max 500 $adc_inputs
    set_input_delay {*}$clk_outside -min 0 $adc_inputs
    set_output_delay {*}$clk_outside -max 560 $rx_outputs
    set_output_delay {*}$clk_outside -min 0 $rx_outputs

    # Scan data and the scan controls carry nothing that is sampled in this
    # mode, and a scan port crosses up to 700 um of the die to its lane. The
    # ports get 90% of the period, so that none is unconstrained, and their
    # hold check stays.
    set_input_delay {*}$clk_outside -max 125 $scan_inputs
    set_input_delay {*}$clk_outside -min 0 $scan_inputs
    set_output_delay {*}$clk_outside -max 125 $scan_outputs
    set_output_delay {*}$clk_outside -min 0 $scan_outputs
} else {
    set shift_inputs [concat $adc_inputs $scan_inputs]
    set shift_outputs [concat $rx_outputs $scan_outputs]
    set_input_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $shift_inputs
    set_input_delay {*}$clk_outside -min 0 $shift_inputs
    set_output_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $shift_outputs
    set_output_delay {*}$clk_outside -min 0 $shift_outputs
}

# ASYNCHRONOUS RESETS
# rst_n and reg_rst_n are asserted without a clock and released through the
# reset synchronizers, so they get a bound in place of an input delay, and no
# hold check.
set_max_delay 1250 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# REGISTER PORT CROSSINGS
# Request and response cross as synchronized levels with their address and
# data held, so each path between the clocks is bounded to one core period
# and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
