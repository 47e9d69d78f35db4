# CLOCK NETS
# Walks of the built tree that the corrections share: each net below the clk
# port with its depth and nearest clock gate, the driver of a net, and the
# latest rising arrival at a pin at SS.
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

proc rising_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [$path arrival]
}
