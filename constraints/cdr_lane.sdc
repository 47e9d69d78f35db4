# Times in ps, capacitance in fF. SIGNOFF_MODE selects func (default), shift
# or flow.
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "cdr_lane.sdc: unknown mode $mode"
}

# CLOCK
set clk_period 1250
if {$mode eq "shift"} {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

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
# The SRAM macros have a typical Liberty only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# DRIVERS AND LOADS
# The views for the top are written without the driver, because the timing
# model would count it into every arc (WRITE_VIEWS=1).
if {!([info exists ::env(WRITE_VIEWS)] && $::env(WRITE_VIEWS))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set east_inputs [get_ports {rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set east_outputs [get_ports {rx_dec[*] rx_err[*] rx_valid rx_lock rx_phase[*] cfg_ack cfg_rdata[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$mode ne "shift"} {
    # West face: 500 ps at the top's ADC ports, then one port buffer in the
    # top's 4 um west column and its wire to the lane pin (60 ps).
    set_input_delay {*}$clk_outside -max 560 $adc_inputs
    set_input_delay {*}$clk_outside -min 0 $adc_inputs

    # East face: the partner register sits in the top's east strip beside the
    # lane, at most 70 um of wire away. That side needs clock-to-output or
    # setup, the wire and the skew between lane and strip registers (about
    # 200 ps), and gets twice that.
    set_input_delay {*}$clk_outside -max 400 $east_inputs
    set_input_delay {*}$clk_outside -min 0 $east_inputs
    set_output_delay {*}$clk_outside -max 400 $east_outputs
    set_output_delay {*}$clk_outside -min 0 $east_outputs

    # The trigger register stands at mid-height of the top, up to 380 um from
    # lane 0 and lane 7, so trig_in gets 600 ps.
    set_input_delay {*}$clk_outside -max 600 [get_ports trig_in]
    set_input_delay {*}$clk_outside -min 0 [get_ports trig_in]

    # Scan data carries nothing that is sampled in this mode. It keeps the
    # shift budget of half the clock period, so no scan port is unconstrained.
    set_input_delay {*}$clk_outside -max 625 [get_ports {scan_en test_mode}]
    set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$clk_outside -max 625 $scan_inputs
    set_input_delay {*}$clk_outside -min 0 $scan_inputs
    set_output_delay {*}$clk_outside -max 625 $scan_outputs
    set_output_delay {*}$clk_outside -min 0 $scan_outputs
} else {
    set shift_inputs [all_inputs -no_clocks]
    set_input_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] $shift_inputs
    set_input_delay {*}$clk_outside -min 0 $shift_inputs
    set_output_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] [all_outputs]
    set_output_delay {*}$clk_outside -min 0 [all_outputs]
}
