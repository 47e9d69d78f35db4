# FAR SINKS
# The builder's clusters at the top reach over 100 um along the strip in
# places, and in the lane it hung rx_phase[6] on a branch net 80 um away
# (60.6 ps of clock slew at TT against 60). Such a leaf breaks the slew
# limit. Registers farther than 25 um from their leaf buffer move to a buffer
# of their own beside them, fed from the net that feeds the leaf buffer, so
# that they keep their depth. The nets are the builder's leaves (clknet_*),
# and at the top also its delay nets (delaynet_*), which drove clock gates up
# to 70 um away: route-top-9b's request gate of bus stage 4 saw 63.6 ps of
# slew at its clock pin at TT.
proc split_far_sinks {limit {patterns {clknet_*}}} {
    set block [ord::get_db_block]
    set split_count 0
    foreach net [$block getNets] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$net getName]]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getSigType] ne "POWER" && ![string match clkload* [[$iterm getInst] getName]]
                    && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set far {}
        foreach iterm $sinks {
            set box [$iterm getBBox]
            if {abs([$box xMin] - $driver_x) + abs([$box yMin] - $driver_y) > $limit} {
                lappend far [list [$box yMin] [$box xMin] $iterm]
            }
        }
        set groups {}
        set group {}
        foreach entry [lsort -integer -index 0 $far] {
            if {[llength $group] && [lindex $entry 0] - [lindex $group 0 0] > $limit} {
                lappend groups $group
                set group {}
            }
            lappend group $entry
        }
        if {[llength $group]} {
            lappend groups $group
        }
        set parent [[$driver findITerm A] getNet]
        foreach group $groups {
            set x 0
            set y 0
            foreach entry $group {
                incr y [lindex $entry 0]
                incr x [lindex $entry 1]
            }
            set name clock_split_[incr split_count]
            set buffer [odb::dbInst_create $block [$driver getMaster] $name]
            set output_net [odb::dbNet_create $block ${name}_leaf]
            $output_net setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $output_net
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            foreach entry $group {
                set iterm [lindex $entry 2]
                $iterm disconnect
                $iterm connect $output_net
            }
        }
    }
    return $split_count
}

# FAR BRANCHES
# In the strip, which is forty times taller than it is wide, the builder's
# branch points of one level gather near its middle, and it hangs some
# buffers on a branch 100 to 400 um away (the fourth pass's leaf for lane 7's
# port registers sat 411 um from its branch, with 746 ps of slew at its
# input and its registers 290 ps after the mean arrival). Such a buffer moves
# to the branch of the same level and under the same clock gate whose driver
# is nearest, so that it keeps its depth.
proc clock_levels {} {
    # {net {depth gate}} for every net below the clk port, where depth counts
    # the cells from the port and gate is the nearest clock gate above it.
    set block [ord::get_db_block]
    set levels {}
    set queue [list [list [[$block findBTerm clk] getNet] 0 none]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth gate
        if {[dict exists $levels [$net getName]]} {
            continue
        }
        dict set levels [$net getName] [list $depth $gate]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                set next_gate $gate
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
                set next_gate [$inst getName]
            } else {
                continue
            }
            if {$output ne "NULL"} {
                lappend queue [list $output [expr {$depth + 1}] $next_gate]
            }
        }
    }
    return $levels
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc reparent_far_buffers {limit} {
    set block [ord::get_db_block]
    set levels [clock_levels]
    # Branches by level: {depth gate} -> list of {net x y}
    set branches {}
    dict for {name entry} $levels {
        set net [$block findNet $name]
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $driver in $::hand_built} {
            continue
        }
        dict lappend branches $entry [list $net {*}[$driver getLocation]]
    }
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {!([string match clkbuf_* $name] || [string match clock_split_* $name])} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set driver [net_driver $input]
        if {$driver eq "" || ![dict exists $levels [$input getName]]
                || ![dict exists $branches [dict get $levels [$input getName]]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= $limit} {
            continue
        }
        set best ""
        set best_distance $distance
        foreach branch [dict get $branches [dict get $levels [$input getName]]] {
            lassign $branch net branch_x branch_y
            set branch_distance [expr {abs($x - $branch_x) + abs($y - $branch_y)}]
            if {$branch_distance < $best_distance - $limit / 4} {
                set best $net
                set best_distance $branch_distance
            }
        }
        if {$best ne ""} {
            [$inst findITerm A] disconnect
            [$inst findITerm A] connect $best
            puts "cts: $name moved from [$input getName] ([format %.0f [ord::dbu_to_microns $distance]] um) to [$best getName] ([format %.0f [ord::dbu_to_microns $best_distance]] um)"
            incr moved
        }
    }
    return $moved
}

# GATE OUTPUTS
# A clock gate (ICGx1) that drives its branch's root buffer over a long wire
# is the stage whose delay the estimates get most wrong: the seventh pass's
# request gate of bus stage 1 drove 110 um, with 363 ps of slew at global
# route and 223 ps once routed, so its registers, balanced on the estimate,
# arrived up to 37.6 ps before any other once routed. The root buffer moves beside its gate, and
# the long wire hangs on the buffer.
proc roots_beside_gates {limit} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
            continue
        }
        set root [lindex $loads 0]
        lassign [$inst getLocation] x y
        lassign [$root getLocation] root_x root_y
        if {abs($root_x - $x) + abs($root_y - $y) <= $limit} {
            continue
        }
        $root setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        incr moved
    }
    return $moved
}

# COPY GATES
# A register that copies a register under another clock gate, such as the
# snapshot registers of the histogram and of the error counters, is clocked
# through a path that parts from its source's just below the trunk, about
# 350 ps from the port at FF, and the 5% derates apply to both sides of that
# parting. The ninth pass's tree read 949 such copies short of hold before
# any repair, most with their leaves within 25 ps of each other. The
# clock gates whose registers copy each other (at least MIN_COPIES pairs)
# therefore hang on one buffer of their own at their mean position, a copy of
# the leaf buffer that drove the gate nearest that position, fed from the
# same net, so that they keep their depth and share their path down to it.
# A group whose gates lie farther than LIMIT from their mean position is left
# as it is.
proc register_gate {inst levels} {
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
        return ""
    }
    set name [[$clock_iterm getNet] getName]
    if {![dict exists $levels $name]} {
        return ""
    }
    set gate [lindex [dict get $levels $name] 1]
    return [expr {$gate eq "none" ? "" : $gate}]
}

proc copy_source {inst} {
    # The register whose output reaches this register's D through at most
    # one inverter or buffer.
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        return ""
    }
    set net [$data getNet]
    for {set step 0} {$step < 2} {incr step} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[$driver findITerm CLK] ne "NULL" && ![string match ICG* $master]} {
            return $driver
        }
        if {![regexp {^(INV|BUF)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc gather_copy_gates {limit min_copies {dry_run 0}} {
    set block [ord::get_db_block]
    set levels [clock_levels]
    set copies {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set source [copy_source $inst]
        if {$source eq ""} {
            continue
        }
        set capture [register_gate $inst $levels]
        set launch [register_gate $source $levels]
        if {$capture eq "" || $launch eq "" || $capture eq $launch} {
            continue
        }
        dict incr copies [lsort [list $launch $capture]]
    }
    # Groups of gates joined by enough copies.
    set group_of {}
    dict for {pair count} $copies {
        if {$count < $min_copies} {
            continue
        }
        lassign $pair first second
        set first_group [expr {[dict exists $group_of $first] ? [dict get $group_of $first] : [list $first]}]
        set second_group [expr {[dict exists $group_of $second] ? [dict get $group_of $second] : [list $second]}]
        set joined [lsort -unique [concat $first_group $second_group]]
        foreach gate $joined {
            dict set group_of $gate $joined
        }
    }
    set groups [lsort -unique [dict values $group_of]]
    set gathered 0
    foreach group $groups {
        set x 0
        set y 0
        set gates {}
        foreach name $group {
            set gate [$block findInst $name]
            lappend gates $gate
            lassign [$gate getLocation] gate_x gate_y
            incr x $gate_x
            incr y $gate_y
        }
        set x [expr {$x / [llength $gates]}]
        set y [expr {$y / [llength $gates]}]
        set reach 0
        set nearest ""
        set nearest_distance 1e12
        foreach gate $gates {
            lassign [$gate getLocation] gate_x gate_y
            set reach [expr {max($reach, abs($gate_x - $x) + abs($gate_y - $y))}]
            set driver [net_driver [[$gate findITerm CLK] getNet]]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                continue
            }
            lassign [$driver getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $nearest_distance} {
                set nearest $driver
                set nearest_distance $distance
            }
        }
        set names [join [lmap gate $gates {$gate getName}] " "]
        if {$reach > $limit || $nearest eq ""} {
            puts "cts: copy gates left apart, reach [format %.0f [ord::dbu_to_microns $reach]] um: $names"
            continue
        }
        puts "cts: copy gates gathered under a copy of [$nearest getName] at [format %.0f [ord::dbu_to_microns $nearest_distance]] um, reach [format %.0f [ord::dbu_to_microns $reach]] um: $names"
        if {$dry_run} {
            continue
        }
        set name clock_copies_[incr gathered]
        set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $buffer setSourceType TIMING
        foreach gate $gates {
            set clock_iterm [$gate findITerm CLK]
            $clock_iterm disconnect
            $clock_iterm connect $output
        }
    }
    return $gathered
}

# WIDE BRANCHES
# Far buffers moved to the nearest branch of their level can pile onto one
# net: on the seventh pass one BUFx12 in the strip drove 36 buffers over
# 130 um, with 178 ps of slew at its far end, and its registers came 50 ps
# after those of the other branches. A branch net that reaches farther than
# SPAN gets one buffer for each group of its loads within SPAN / 2 of each
# other, so every load keeps the same depth below the branch.
proc split_wide_branches {span} {
    set block [ord::get_db_block]
    set wide {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $driver in $::hand_built} {
            continue
        }
        set loads {}
        set branch 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "POWER"} {
                continue
            }
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set branch 0
                break
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $y $x $iterm]
        }
        if {!$branch || [llength $loads] < 4} {
            continue
        }
        set ys [lmap load $loads {lindex $load 0}]
        set xs [lmap load $loads {lindex $load 1}]
        set reach [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]
            + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        if {$reach > $span} {
            lappend wide [list $net $loads $reach]
        }
    }

    set added 0
    foreach entry $wide {
        lassign $entry net loads reach
        set groups {}
        set group {}
        foreach load [lsort -integer -index 0 $loads] {
            if {[llength $group] && [lindex $load 0] - [lindex $group 0 0] > $span / 2} {
                lappend groups $group
                set group {}
            }
            lappend group $load
        }
        lappend groups $group
        foreach group $groups {
            set x 0
            set y 0
            foreach load $group {
                incr y [lindex $load 0]
                incr x [lindex $load 1]
            }
            set name clock_branch_[incr added]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
            set output [odb::dbNet_create $block ${name}_out]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            $buffer setSourceType TIMING
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $output
            }
        }
        puts "cts: [$net getName] reached [format %.0f [ord::dbu_to_microns $reach]] um, [llength $loads] loads in [llength $groups] branches"
    }
    return $added
}

# PORT REGISTERS
# Sign-off holds every register on a port within 62.5 ps of the mean clock
# arrival of all registers. A port register further than PORT_ALIGN_PS from
# it moves to the clock net under the same clock gate, within 40 um, whose
# registers arrive nearest the mean.
proc rising_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [$path arrival]
}

proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in {scan_en test_mode} || [$bterm getSigType] eq "CLOCK"} {
            continue
        }
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
        set queue [list [list $net 0]]
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net depth
            if {$net eq "NULL" || $depth > 12} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$direction eq "in" && [$iterm isInputSignal] || $direction eq "out" && [$iterm isOutputSignal]} {
                    if {[regexp {^(BUF|INV|HB)} $master]} {
                        set next [$inst findITerm [expr {$direction eq "in" ? "Y" : "A"}]]
                        if {$next ne "NULL"} {
                            lappend queue [list [$next getNet] [expr {$depth + 1}]]
                        }
                    } elseif {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]} {
                        dict set found [$inst getName] $inst
                    }
                }
            }
        }
    }
    return [dict values $found]
}

proc align_port_registers {limit reach} {
    set block [ord::get_db_block]
    set levels [clock_levels]
    sta::worst_slack_cmd max
    # Mean arrival of every register of clk, and each clock net's mean.
    lassign [leaf_arrivals] latest leaves
    set all {}
    set net_sum {}
    set net_count {}
    dict for {name arrivals} $leaves {
        lappend all {*}$arrivals
        dict set net_sum $name [tcl::mathop::+ {*}$arrivals]
        dict set net_count $name [llength $arrivals]
    }
    set count [llength $all]
    set mean [leaf_mean $all]
    puts "cts: mean clk arrival [format %.1f [expr {$mean * 1e12}]] ps over $count registers"
    set moved 0
    foreach inst [port_registers] {
        set clock_iterm [$inst findITerm CLK]
        set net [$clock_iterm getNet]
        if {![dict exists $levels [$net getName]]} {
            continue
        }
        set arrival [rising_arrival [sta::find_pin "[$inst getName]/CLK"]]
        if {$arrival eq "" || abs($arrival - $mean) <= $limit} {
            continue
        }
        set gate [lindex [dict get $levels [$net getName]] 1]
        lassign [$inst getLocation] x y
        set best ""
        set best_off [expr {abs($arrival - $mean) - $limit / 2}]
        dict for {name total} $net_sum {
            if {$name eq [$net getName] || [lindex [dict get $levels $name] 1] ne $gate || [dict get $net_count $name] >= 32} {
                continue
            }
            set candidate [$block findNet $name]
            set driver [net_driver $candidate]
            if {$driver eq ""} {
                continue
            }
            lassign [$driver getLocation] driver_x driver_y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
                continue
            }
            set off [expr {abs($total / [dict get $net_count $name] - $mean)}]
            if {$off < $best_off} {
                set best $candidate
                set best_off $off
            }
        }
        if {$best ne ""} {
            $clock_iterm disconnect
            $clock_iterm connect $best
            dict incr net_count [$best getName]
            incr moved
            puts "cts: port register [$inst getName] at [format %+.1f [expr {($arrival - $mean) * 1e12}]] ps moved from [$net getName] to [$best getName] ([format %+.1f [expr {$best_off * 1e12}]] ps)"
        } else {
            puts "cts: port register [$inst getName] at [format %+.1f [expr {($arrival - $mean) * 1e12}]] ps has no nearer net"
        }
    }
    return $moved
}

# LEAF BALANCE
# The builder balances the 45 gated branches of the strip against each other
# only coarsely: the fifth pass's registers arrived from 632 to 840 ps at SS.
# A leaf whose registers arrive on average more than CLOCK_SPREAD_PS before
# the latest register gets a delay buffer between its driver and its sinks,
# placed beside the driver (a copy of it, or a BUFx4 after a clock gate), and
# the pass repeats until no leaf is that early or a leaf has taken twelve.
# With the gated roots beside their gates, some of the strip's gated leaves
# needed seven.
proc leaf_arrivals {} {
    # {latest {net {arrival ...}}} over the registers of clk, at SS.
    set block [ord::get_db_block]
    set levels [clock_levels]
    set latest 0.0
    set leaves {}
    foreach inst [$block getInsts] {
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [$clock_iterm getNet]
        if {$net eq "NULL" || ![dict exists $levels [$net getName]]} {
            continue
        }
        set arrival [rising_arrival [sta::find_pin "[$inst getName]/CLK"]]
        if {$arrival eq ""} {
            continue
        }
        set latest [expr {max($latest, $arrival)}]
        dict lappend leaves [$net getName] $arrival
    }
    return [list $latest $leaves]
}

proc leaf_mean {arrivals} {
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc delay_leaf {net name} {
    # A delay buffer between the leaf's driver and its registers, beside the
    # driver: a copy of it, or a BUFx4 after a clock gate.
    set block [ord::get_db_block]
    set driver [net_driver $net]
    if {$driver eq ""} {
        return 0
    }
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]]} {
        set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    } elseif {![string match BUF* [$master getName]]} {
        return 0
    }
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    # Only the registers move, so that a branch net that also feeds
    # buffers below it keeps their timing.
    foreach iterm [$net getITerms] {
        set sink_master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "POWER"
                && ![regexp {^(BUF|ICG|INV|CKINV)} $sink_master]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    return 1
}

proc delay_leaves {names prefix added} {
    # Delays each named leaf, numbering the buffers from added on, and
    # returns the next number.
    set block [ord::get_db_block]
    foreach name $names {
        if {[delay_leaf [$block findNet $name] "${prefix}_${added}"]} {
            incr added
        }
    }
    return $added
}

proc balance_leaves {spread} {
    set block [ord::get_db_block]
    set added 0
    for {set pass 0} {$pass < 12} {incr pass} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        lassign [leaf_arrivals] latest leaves
        set early {}
        dict for {name arrivals} $leaves {
            if {$latest - [leaf_mean $arrivals] > $spread} {
                lappend early $name
            }
        }
        puts "cts: balance pass $pass, latest register [format %.1f [expr {$latest * 1e12}]] ps, [llength $early] early leaves"
        if {![llength $early]} {
            break
        }
        set added [delay_leaves $early clkdelay $added]
    }
    return $added
}

# LAUNCH LEAVES
# The one-sided balance leaves a leaf anywhere within CLOCK_SPREAD_PS of the
# latest register, and a small gated branch then launches into a large one
# well before the large one captures: the histogram's 815 snapshot registers,
# three buffer levels below their gate, were clocked 44 ps after the bin
# counters that they copy (two levels), and every one of them missed hold at
# FF before repair. A leaf that launches at least MIN_PATHS paths that miss
# hold at FF into registers of other leaves gets a delay buffer, as above,
# pass by pass, while its registers arrive more than ROOM before the latest
# register, so that the latest arrival does not move.
proc pull_launch_leaves {passes min_paths room} {
    set block [ord::get_db_block]
    set added 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        lassign [leaf_arrivals] latest leaves
        set launches {}
        foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
            set end_pin [$path pin]
            if {[get_property $end_pin lib_pin_name] ne "D"} {
                continue
            }
            set start [get_cells -quiet -of_objects [get_property $path startpoint]]
            set end [get_cells -quiet -of_objects $end_pin]
            if {$start eq "" || $end eq ""} {
                continue
            }
            set start_clock [[sta::sta_to_db_inst $start] findITerm CLK]
            set end_clock [[sta::sta_to_db_inst $end] findITerm CLK]
            if {$start_clock eq "NULL" || $end_clock eq "NULL"
                    || [$start_clock getNet] eq "NULL" || [$end_clock getNet] eq "NULL"} {
                continue
            }
            set launch [[$start_clock getNet] getName]
            if {$launch ne [[$end_clock getNet] getName] && [dict exists $leaves $launch]} {
                dict incr launches $launch
            }
        }
        set pulled {}
        dict for {name count} $launches {
            if {$count >= $min_paths && $latest - [leaf_mean [dict get $leaves $name]] > $room} {
                lappend pulled $name
            }
        }
        puts "cts: launch pass $pass, [dict size $launches] leaves launch hold misses, [llength $pulled] delayed"
        if {![llength $pulled]} {
            break
        }
        set added [delay_leaves $pulled clkpull $added]
    }
    return $added
}
