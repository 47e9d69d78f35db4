set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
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

# TOP CLOCK DISTRIBUTION
# At the top the clk port reaches the eight lanes' clock pins on the strip's
# west edge and the strip's own registers. The lanes get a tree of our own
# before the builder runs: a buffer at the port, the wire along the channel,
# and a binary tree with branches of equal length down the strip, so that
# every lane pin sees the same delay. Its buffers are marked as the builder's
# own, which makes the builder leave their nets alone. The strip's registers
# and clock gates hang on CLOCK_TRUNK_BUFFERS buffers beside the lane tree's
# root. The builder's latency balancing puts its delay buffers ahead of them,
# and the registers then follow the lane pins by about the lanes' insertion
# delay in their timing models.
set hand_built {}
proc clock_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    lappend ::hand_built $buffer
    return $net
}

# Repeaters every lane_span at most, so that no branch needs the builder.
set lane_span [ord::microns_to_dbu 110]
proc lane_branch {name pins x input_net from_y} {
    set ys [lmap pin $pins { lindex $pin 0 }]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    set steps [expr {int(ceil(abs($y - $from_y) / double($::lane_span)))}]
    for {set step 1} {$step < $steps} {incr step} {
        set input_net [clock_buffer ${name}_repeater_$step BUFx12_ASAP7_75t_L $x \
            [expr {$from_y + ($y - $from_y) * $step / $steps}] $input_net]
    }
    if {[llength $pins] == 1} {
        set net [clock_buffer $name BUFx8_ASAP7_75t_L $x $y $input_net]
        set iterm [lindex $pins 0 1]
        $iterm disconnect
        $iterm connect $net
        return
    }
    set net [clock_buffer $name BUFx12_ASAP7_75t_L $x $y $input_net]
    set half [expr {[llength $pins] / 2}]
    lane_branch ${name}0 [lrange $pins 0 [expr {$half - 1}]] $x $net $y
    lane_branch ${name}1 [lrange $pins $half end] $x $net $y
}

if {[info exists ::env(CLOCK_TRUNK_BUFFERS)] && $::env(CLOCK_TRUNK_BUFFERS) > 0} {
    set port [$block findBTerm clk]
    set port_net [$port getNet]
    set lane_pins {}
    set moved {}
    set x_sum 0
    set y_sum 0
    set lane_x 0
    foreach iterm [$port_net getITerms] {
        set box [$iterm getBBox]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend lane_pins [list [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
            set lane_x [expr {max($lane_x, [$box xMax])}]
            continue
        }
        lappend moved $iterm
        incr x_sum [$box xMin]
        incr y_sum [$box yMin]
    }

    # Port buffer
    set port_box [$port getBBox]
    set core [$block getCoreArea]
    set entry_net [clock_buffer clock_entry BUFx12_ASAP7_75t_L [$core xMin] [$port_box yMin] $port_net]
    foreach iterm [$port_net getITerms] {
        if {[[$iterm getInst] getName] ne "clock_entry"} {
            $iterm disconnect
            $iterm connect $entry_net
        }
    }

    # Lane tree
    lane_branch clock_lane [lsort -integer -index 0 $lane_pins] \
        [expr {$lane_x + [ord::microns_to_dbu 0.5]}] $entry_net [$port_box yMin]

    # Register trunk
    # It starts beside the lane tree's root and steps towards the centre of
    # the registers, so that the channel's wire ends at the strip's edge.
    set start_x [expr {$lane_x + [ord::microns_to_dbu 2]}]
    set start_y [$port_box yMin]
    set end_x [expr {$x_sum / [llength $moved]}]
    set end_y [expr {$y_sum / [llength $moved]}]
    set count $::env(CLOCK_TRUNK_BUFFERS)
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set input_net $entry_net
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $master clock_trunk_$index]
        set output_net [odb::dbNet_create $block clock_trunk_net_$index]
        $output_net setSigType CLOCK
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $output_net
        set step [expr {$count > 1 ? double($index) / ($count - 1) : 1.0}]
        $buffer setLocation [expr {int($start_x + ($end_x - $start_x) * $step)}] \
            [expr {int($start_y + ($end_y - $start_y) * $step)}]
        $buffer setPlacementStatus PLACED
        set input_net $output_net
    }
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $input_net
    }
    detailed_placement
}

# CLOCK TREE
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cluster_size [expr {[info exists ::env(CTS_CLUSTER_SIZE)] ? $::env(CTS_CLUSTER_SIZE) : 24}]
set cluster_diameter [expr {[info exists ::env(CTS_CLUSTER_DIAMETER)] ? $::env(CTS_CLUSTER_DIAMETER) : 40}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $buffers \
    -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter

# The lane tree's nets stay as built through every repair.
foreach buffer $hand_built {
    set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
}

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

# Only leaves that clock flops count. The builder also names the short
# leaves at the root, which feed the clock gates and the register trunk, and
# an SRAM hung beside one of those was clocked 200 ps before the flops.
proc clocks_flops {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"
                && ![string match ICG* [$master getName]]} {
            return 1
        }
    }
    return 0
}

set leaf_nets {}
foreach net [$block getNets] {
    if {[string match clknet_*leaf* [$net getName]] && [clocks_flops $net]} {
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

# Port budgets count from the mean clock arrival once the tree is built,
# with its wires estimated.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# At the top the root nets are the lane tree's, and the longest of them
# crosses the channel, where no buffer can stand.
if {![llength $hand_built]} {
    repair_clock_nets
}

# TREE CORRECTIONS
# At both levels gated root buffers move beside their gates, far sinks split
# off and early leaves get delay. At the top, clock gates whose registers copy
# each other hang on a buffer of their own (CLOCK_COPY_GATES_UM), far buffers
# move to a nearer branch, wide branch nets get a level of their own, and
# port registers move nearer the mean arrival.
puts "cts: [roots_beside_gates [ord::microns_to_dbu 10]] gated root buffers moved beside their gates"
if {[info exists ::env(CLOCK_COPY_GATES_UM)]} {
    puts "cts: [gather_copy_gates [ord::microns_to_dbu $::env(CLOCK_COPY_GATES_UM)] 4] groups of copy gates gathered"
}
set split_nets {clknet_*}
if {[info exists ::env(CLOCK_SPLIT_DELAY_NETS)] && $::env(CLOCK_SPLIT_DELAY_NETS)} {
    lappend split_nets delaynet_*
}
puts "cts: [split_far_sinks [ord::microns_to_dbu 25] $split_nets] far groups split from their leaves"
if {[llength $hand_built] && (![info exists ::env(CTS_REPARENT)] || $::env(CTS_REPARENT))} {
    puts "cts: [reparent_far_buffers [ord::microns_to_dbu 60]] far buffers moved to a nearer branch of their level"
}
if {[info exists ::env(CLOCK_BRANCH_SPAN_UM)]} {
    puts "cts: [split_wide_branches [ord::microns_to_dbu $::env(CLOCK_BRANCH_SPAN_UM)]] branch buffers on wide branch nets"
}
if {[info exists ::env(CLOCK_SPREAD_PS)]} {
    puts "cts: [balance_leaves [expr {$::env(CLOCK_SPREAD_PS) * 1e-12}]] delay buffers on early leaves"
}
# At the top, leaves that launch hold misses into other leaves get delay in
# up to CLOCK_PULL_PASSES passes (at least 4 misses a leaf, 20 ps of room
# below the latest register).
if {[info exists ::env(CLOCK_PULL_PASSES)]} {
    puts "cts: [pull_launch_leaves $::env(CLOCK_PULL_PASSES) 4 20e-12] delay buffers on launching leaves"
}
if {[llength $hand_built]} {
    if {[info exists ::env(PORT_ALIGN_PS)]} {
        estimate_parasitics -placement
        puts "cts: [align_port_registers [expr {$::env(PORT_ALIGN_PS) * 1e-12}] [ord::microns_to_dbu 40]] port registers moved"
    }
}

detailed_placement
write_db $results/5_1_tree.odb
if {[info exists ::env(CTS_TREE_ONLY)]} {
    exit
}

# TIMING REPAIR
# HOLD_REPAIR=0 leaves hold misses for a later pass.
set hold_repair [expr {![info exists ::env(HOLD_REPAIR)] || $::env(HOLD_REPAIR)}]
# TREE_HOLD_MARGIN (ps, 15 unless set) is the hold margin of the repair on
# estimated parasitics; the ECO repairs what remains on the extracted ones.
set tree_hold_margin 15
if {[info exists ::env(TREE_HOLD_MARGIN)] && $::env(TREE_HOLD_MARGIN) ne ""} {
    set tree_hold_margin $::env(TREE_HOLD_MARGIN)
}
# Setup at the slow corner and hold at the fast one, with the tree in place.
# The constraints are read again, because the moves above changed the tree
# that the port budgets count from.
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
design_repair
repair_timing -setup -setup_margin 0 -repair_tns 100
if {$hold_repair} {
    # At the top most misses are scan shifts between registers of different
    # clock gates, whose branches part just below the trunk, so that each needs
    # several buffers' worth of delay. The kit's delay cells do that in one.
    if {[llength $hand_built]} {
        unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
    }
    repair_timing -hold -hold_margin $tree_hold_margin -allow_setup_violations
}
detailed_placement
# The cells are mirrored in a session of their own (flow/cts_mirror.tcl),
# which also checks the placement and writes the stage's reports. In this
# session, after the repairs, optimize_mirroring gave a different result
# from run to run on the same database, and in a session of its own the
# same result every time.
write_db $results/5_2_repair.odb
