# ITERATION BOUND
# DROUTE_END_ITER bounds the router's own iterations (64 unless set).
proc route_end_iter {} {
    if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
        return $::env(DROUTE_END_ITER)
    }
    return 64
}

# LEFT VIOLATIONS
# The router can end with a few violations that its later iterations only
# move about. Each round takes the wires off every signal net that one of
# its markers names and routes them again from their guides, for
# DROUTE_REROUTE_ROUNDS rounds at most.
proc marker_category {} {
    return [[ord::get_db_block] findMarkerCategory DRC]
}

proc marker_count {} {
    set category [marker_category]
    if {$category eq "NULL"} {
        return 0
    }
    return [$category getMarkerCount]
}

# A marker's name reads "Layer: M3 net_a, net_b", which is the only handle on
# its sources that the Tcl interface gives.
proc marker_nets {} {
    set block [ord::get_db_block]
    set category [marker_category]
    set nets {}
    foreach group [concat [list $category] [$category getMarkerCategories]] {
        foreach marker [$group getMarkers] {
            set names [regsub {^Layer: \S+ } [$marker getName] {}]
            foreach name [split $names ","] {
                set net [$block findNet [string trim $name]]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    return [dict values $nets]
}

proc reroute_marked_nets {report_base} {
    set rounds 0
    if {[info exists ::env(DROUTE_REROUTE_ROUNDS)] && $::env(DROUTE_REROUTE_ROUNDS) ne ""} {
        set rounds $::env(DROUTE_REROUTE_ROUNDS)
    }
    for {set round 1} {$round <= $rounds && [marker_count] > 0} {incr round} {
        set nets [marker_nets]
        puts "reroute: round $round, [marker_count] markers, [llength $nets] nets"
        if {[llength $nets] == 0} {
            break
        }
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        detailed_route -output_drc ${report_base}_round$round.rpt \
            -droute_end_iter [route_end_iter] -verbose 1
    }
    puts "reroute: [marker_count] markers left"
}
