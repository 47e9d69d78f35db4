# COPY GATES
# A register that copies a register under another clock gate, such as the
# snapshot registers of the histogram and of the error counters, has a clock
# path that parts from its source's just below the trunk, so the 5% derates
# act on most of both paths: the ninth pass's tree read 949 such copies short
# of hold at FF before any repair. The clock gates whose registers copy each
# other (at least MIN_COPIES pairs) therefore hang on one BUFx12 of their own
# at their mean position, fed from the net that feeds the leaf buffer nearest
# that position, so that they keep about their depth and share their path
# down to it. No other buffer moves onto that net (reparent_far_buffers). A
# group whose gates lie farther than LIMIT from their mean position is left
# as it is. As a copy of a BUFx8 leaf buffer, with a far leaf buffer moved
# onto it, the histogram's buffer gave its 18 gates 60 to 62.8 ps of slew at
# TT in run route-top-10.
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
        puts "cts: copy gates gathered beside [$nearest getName] at [format %.0f [ord::dbu_to_microns $nearest_distance]] um, reach [format %.0f [ord::dbu_to_microns $reach]] um: $names"
        if {$dry_run} {
            continue
        }
        set name clock_copies_[incr gathered]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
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
