set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/4_place.odb
choose_cells
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# The platform's clock wire estimate is the M1 to M3 mix. Trunks run on M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# SRAM clock pins come off the net before the tree is built, because the
# builder would give them a macro tree of their own with an early arrival.
# They join the leaf net nearest to them afterwards. Hardened lanes stay on
# the tree, which reads their insertion delay from their timing models.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match fakeram* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk CLK}} {
            continue
        }
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}

# TOP REGISTER TRUNK
# At the top the lanes' clock pins stay on the port's net, and the top's own
# registers hang on a trunk of CLOCK_TRUNK_BUFFERS buffers at the centre of
# their strip. The trunk stands for the lanes' own insertion delay, so the
# builder balances nothing against the lanes' timing models and adds no
# delay chains of its own.
set insertion {}
if {[info exists ::env(CLOCK_TRUNK_BUFFERS)] && $::env(CLOCK_TRUNK_BUFFERS) > 0} {
    set port_net [[$block findBTerm clk] getNet]
    set moved {}
    set x_sum 0
    set y_sum 0
    foreach iterm [$port_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        lappend moved $iterm
        set box [$iterm getBBox]
        incr x_sum [$box xMin]
        incr y_sum [$box yMin]
    }
    set x [expr {$x_sum / [llength $moved]}]
    set y [expr {$y_sum / [llength $moved]}]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set input_net $port_net
    for {set index 0} {$index < $::env(CLOCK_TRUNK_BUFFERS)} {incr index} {
        set buffer [odb::dbInst_create $block $master clock_trunk_$index]
        set output_net [odb::dbNet_create $block clock_trunk_net_$index]
        $output_net setSigType CLOCK
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $output_net
        $buffer setLocation $x [expr {$y + $index * 270}]
        $buffer setPlacementStatus PLACED
        set input_net $output_net
    }
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $input_net
    }
    detailed_placement
    set insertion {}
}

# CLOCK TREE
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $buffers {*}$insertion \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40

# SRAM CLOCK PINS BACK ON THE TREE
# A leaf net of the register tree qualifies when its buffers lead back to the
# macro's own clock net without a clock gate between them.
proc leaf_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}

set leaf_nets {}
foreach net [$block getNets] {
    if {[string match clknet_*leaf* [$net getName]]} {
        dict lappend leaf_nets [leaf_root $net] $net
    }
}

set macro_report [open $reports/cts_macro_clocks.txt w]
set sram_index 0
foreach entry $macro_clocks {
    lassign $entry iterm root_name
    set pin_box [$iterm getBBox]
    set best ""
    set best_distance 1e12
    if {![dict exists $leaf_nets $root_name]} {
        error "cts: no leaf net of $root_name"
    }
    foreach leaf [dict get $leaf_nets $root_name] {
        set location [net_driver_location $leaf]
        if {$location eq ""} {
            continue
        }
        set distance [expr {abs([lindex $location 0] - [$pin_box xMin]) + abs([lindex $location 1] - [$pin_box yMin])}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf net of $root_name for [[$iterm getInst] getName]"
    }

    # Each SRAM gets a leaf buffer of its own beside its clock pin, fed from
    # the net that feeds the nearest leaf buffer, so that it sits at the
    # flops' depth without loading their leaf.
    set leaf_driver ""
    foreach candidate [$best getITerms] {
        if {[$candidate isOutputSignal]} {
            set leaf_driver [$candidate getInst]
        }
    }
    set parent [[$leaf_driver findITerm A] getNet]
    incr sram_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_sram_$sram_index]
    set net [odb::dbNet_create $block clknet_sram_$sram_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts $macro_report "[[$iterm getInst] getName] [$buffer getName] from [$parent getName], beside [$best getName] [format %.1f [ord::dbu_to_microns $best_distance]] um"
}
close $macro_report

# Port budgets count from the mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
write_db $results/5_1_tree.odb
if {[info exists ::env(CTS_TREE_ONLY)]} {
    exit
}

# TIMING REPAIR
# HOLD_REPAIR=0 leaves hold misses for a later pass.
set hold_repair [expr {![info exists ::env(HOLD_REPAIR)] || $::env(HOLD_REPAIR)}]
# Setup at the slow corner and hold at the fast one, with the tree in place.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
if {$hold_repair} {
    repair_timing -hold -hold_margin 15 -allow_setup_violations
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $results/5_cts.odb

# REPORTS
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
set handle [open $reports/cts_summary.txt w]
puts $handle "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $handle "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $handle "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $handle "instances [llength [$block getInsts]]"
close $handle
