set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/6_2_route.odb
choose_cells
# The ECO judges the routed block in the functional mode of sign-off, so it
# repairs no path that only the flow mode's free scan controls create. The
# flow mode already covered the shift paths' hold before routing.
set ::env(SIGNOFF_MODE) func

# PARASITICS
# One extraction serves both corners, since the platform has one rule set.
# The parasitics come before the SDC, whose port budgets take the register
# nearest the mean clock arrival as it stands when the SDC is read. Read the
# other way round, the fifth pass's top took a register 20 ps from the mean
# at FF, and 62 inputs into the lanes missed hold at sign-off by up to 9.5 ps.
foreach corner_name $::env(CORNERS) {
    read_spef -corner $corner_name $results/6_2_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

proc timing_summary {file} {
    set handle [open $file w]
    puts $handle "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
    puts $handle "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
    puts $handle "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
    puts $handle "hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 1]"
    close $handle
}
timing_summary $reports/eco_before.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/eco_before_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/eco_before_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_electrical.txt

# PINS WITHOUT ACCESS
# The router can stop with DRT-1231 on the pin of a cell that the ECO did not
# touch, when a new neighbour takes the pin's last access point from the
# existing wires. The wires of the net on that pin come off and the router
# runs again, at most ECO_ACCESS_RETRIES times (4 unless set); any
# other error, or a DRT-1231 whose pin cannot be found in the log, stops the
# stage.
proc eco_detailed_route {drc_report} {
    set block [ord::get_db_block]
    set retries 4
    if {[info exists ::env(ECO_ACCESS_RETRIES)] && $::env(ECO_ACCESS_RETRIES) ne ""} {
        set retries $::env(ECO_ACCESS_RETRIES)
    }
    for {set attempt 0} {1} {incr attempt} {
        set command [list detailed_route -output_drc $drc_report \
            -droute_end_iter [route_end_iter] -verbose 1]
        set route_log ""
        if {![catch {tee -variable route_log $command} message]} {
            return
        }
        if {![string match *DRT-1231* $message] || $attempt >= $retries} {
            error "eco: detailed_route stopped: $message"
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {[llength $pins] == 0} {
            error "eco: DRT-1231 without a pin name in the router's log"
        }
        foreach {line pin} $pins {
            set cut [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: DRT-1231 names $pin, which is no cell of the block"
            }
            set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
            if {$iterm eq "NULL"} {
                error "eco: DRT-1231 names $pin, which is no pin of its cell"
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
                puts "eco: DRT-1231 on $pin, wires of [$net getName] removed"
            }
        }
    }
}

# REPAIR
# Misses left after routing are repaired on the routed database: fill comes
# out, new and resized cells are legalized with the rest held in place, and
# only the touched nets are routed again.
set setup_miss [expr {[sta::worst_slack_cmd max] < 0}]
# HOLD_REPAIR=0 leaves hold misses for a later pass.
set hold_repair [expr {![info exists ::env(HOLD_REPAIR)] || $::env(HOLD_REPAIR)}]
# ECO_HOLD_MARGIN (ps) is the hold margin of the repair, 5 unless set; when
# set, slack below it counts as a miss. The top's whole new route after the
# repair moved a repaired path by 13 ps in the fourth pass, and flat timing
# reads paths into a lane about 10 ps worse than the lane's timing view does.
set hold_margin 5
set hold_floor 0
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
    set hold_floor [expr {$hold_margin * 1e-12}]
}
set hold_miss [expr {$hold_repair && [sta::worst_slack_cmd min] < $hold_floor}]
# ECO_REPAIR_DESIGN=1 also repairs slew and capacitance misses that the
# routed wires made. With a repair margin it always repairs, because a net
# inside the limit but not inside the margin can cross the limit once the
# block is routed again (at the top, an AND4x1 93 um from its register read
# 330 ps at that register after the reroute).
set design_miss [expr {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)
    && ([sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0
        || ([info exists ::env(REPAIR_DESIGN_MARGIN)] && $::env(REPAIR_DESIGN_MARGIN) > 0))}]
# ECO_PORT_ALIGN_PS (ps, the top's): a port register whose clock arrives
# further than that from the mean on the extracted wires moves to a nearby
# leaf of its clock gate that arrives nearer the mean (flow/clock/port_registers.tcl).
# The tree stage aligns them on placement estimates alone: on the scratch top
# of the sixth pass, rx_phase[33] then stood 63.5 ps from the mean at
# sign-off against 62.5 ps; on its extracted wires this step moves 15 port
# registers, that one from +68.1 to +17.3 ps (late arrivals at SS).
set port_align [expr {[info exists ::env(ECO_PORT_ALIGN_PS)] && $::env(ECO_PORT_ALIGN_PS) ne ""}]
if {$port_align} {
    source $::env(FLOW_DIR)/clock_tree.tcl
}

# ROUND STEPS
# A round takes the fill out, opens the global route for incremental use and
# notes each cell's master, repairs, then legalizes the new and resized cells
# with the rest held in place, routes and extracts the block again.
proc eco_open {} {
    set block [ord::get_db_block]
    remove_fillers
    set ::eco_masters {}
    foreach inst [$block getInsts] {
        dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    }
    set top_layer $::env(TOP_ROUTING_LAYER)
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    global_route -start_incremental
}

# LANE INPUT HOLD
# The lane's timing model meets hold at the ADC inputs more easily than
# the lane's netlist does: route-top-8 passed them here, and flat timing
# read 47 of them short at FF, by up to 4.0 ps. The hold repair sees those
# inputs ECO_LANE_INPUT_HOLD_PS earlier, and the budget is restored after.
# The scan inputs of clk get the same: chains 0 to 31 enter the lanes as
# the ADC words do, and flat timing takes its port reference among every
# register, the lanes' included, 15.1 ps earlier at SS than this view's
# (route-top-9 read scan_in[35] 4.8 ps short at SS there, +10.3 ps here).
# The repair runs when the worst hold slack is below FLOOR (seconds).
proc eco_hold_repair {margin_ps floor} {
    set lane_input_hold [expr {[info exists ::env(ECO_LANE_INPUT_HOLD_PS)] && $::env(ECO_LANE_INPUT_HOLD_PS) ne ""}]
    if {$lane_input_hold} {
        set input_names {adc_data[*] adc_valid[*]}
        for {set chain 0} {$chain < 36} {incr chain} {
            lappend input_names [format {scan_in[%d]} $chain]
        }
        set adc_inputs [get_ports $input_names]
        set adc_clock [at_mean_arrival clk]
        set_input_delay {*}$adc_clock -min -add_delay [expr {-$::env(ECO_LANE_INPUT_HOLD_PS)}] $adc_inputs
    }
    if {[sta::worst_slack_cmd min] < $floor} {
        repair_timing -hold -hold_margin $margin_ps -allow_setup_violations
    }
    if {$lane_input_hold} {
        set_input_delay {*}$adc_clock -min 0 $adc_inputs
    }
}

proc eco_close {round reroute_all} {
    set block [ord::get_db_block]
    set results $::env(RESULTS_DIR)
    set reports $::env(REPORTS_DIR)
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        } else {
            incr changed
        }
    }
    puts "eco: round $round placed $changed new or resized cells"
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -end_incremental
    if {$reroute_all} {
        set cleared 0
        foreach net [$block getNets] {
            if {[$net isSpecial]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
        puts "eco: wires of $cleared nets removed; the block is routed again from its guides"
    }
    eco_detailed_route $reports/eco_drc.rpt
    reroute_marked_nets $reports/eco_drc
    filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
        DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_antennas -report_file $reports/eco_antenna.txt
    write_db $results/6_3_eco.odb

    # The database is written first, because extraction drops the router's
    # patches.
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $results/6_3_eco.spef
    foreach corner_name $::env(CORNERS) {
        read_spef -corner $corner_name $results/6_3_eco.spef
    }
}

source $::env(FLOW_DIR)/reroute.tcl
# ECO_REROUTE_ALL=1 takes the wires off every signal and clock net in the
# first round and routes the whole block again from its guides, as the
# routing stage did.
set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)}]
puts "eco: setup miss $setup_miss, hold miss $hold_miss, slew or capacitance miss $design_miss, port alignment $port_align"
if {$setup_miss || $hold_miss || $design_miss || $port_align} {
    eco_open
    if {$port_align} {
        puts "eco: [align_port_registers [expr {$::env(ECO_PORT_ALIGN_PS) * 1e-12}] [ord::microns_to_dbu 40]] port registers moved"
    }
    # The scan enable's tree is constant in the functional mode, and the
    # repair leaves constant nets alone, while sign-off holds their slew to the
    # limit too (49 scan enable pins of the fifth pass at up to 386 ps).
    if {$design_miss} {
        unset_case_analysis [get_ports {scan_en test_mode}]
        design_repair
        set_case_analysis 0 [get_ports {scan_en test_mode}]
    }
    # Buffer removal stays off: on a routed block it only saves area, and its
    # slew estimate crashed the ECO (signal 11) on the lane of 04309aa.
    if {$setup_miss} {
        repair_timing -setup -setup_margin 5 -skip_buffer_removal
    }
    if {$hold_repair} {
        eco_hold_repair $hold_margin $hold_floor
    }
    eco_close 1 $reroute_all
    timing_summary $reports/eco_round1.txt

    # SECOND HOLD ROUND
    # ECO_LAST_HOLD_MARGIN (ps), when set, gives a second hold repair on the
    # extraction of the first round's result, for paths whose slack is below
    # it. It routes only the nets that it touches, so the wires that its
    # repair estimated change little. The first round's whole new route moved
    # the worst hold path at FF from the repair's 10 ps of margin to +1.8 ps
    # (route-top-10), and its port alignment moved two port registers on one
    # scan chain 56 ps apart, which left -0.5 ps at FF (route-top-10b).
    if {$hold_repair && [info exists ::env(ECO_LAST_HOLD_MARGIN)] && $::env(ECO_LAST_HOLD_MARGIN) ne ""
            && [sta::worst_slack_cmd min] < $::env(ECO_LAST_HOLD_MARGIN) * 1e-12} {
        puts "eco: second round, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps against a margin of $::env(ECO_LAST_HOLD_MARGIN) ps"
        eco_open
        eco_hold_repair $::env(ECO_LAST_HOLD_MARGIN) [expr {$::env(ECO_LAST_HOLD_MARGIN) * 1e-12}]
        eco_close 2 0
    }
} else {
    file copy -force $results/6_2_route.odb $results/6_3_eco.odb
    file copy -force $results/6_2_route.spef $results/6_3_eco.spef
}
timing_summary $reports/eco_after.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/eco_after_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/eco_after_hold.txt
