# PORT REGISTERS
# Sign-off holds every register on a port within 62.5 ps of the mean clock
# arrival of all registers. A port register further than PORT_ALIGN_PS from
# it moves to the clock net under the same clock gate, within 40 um, whose
# registers arrive nearest the mean.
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
