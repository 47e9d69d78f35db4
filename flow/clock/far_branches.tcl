# FAR BRANCHES
# In the strip, which is forty times taller than it is wide, the builder's
# branch points of one level gather near its middle, and it hangs some
# buffers on a branch 100 to 400 um away (the fourth pass's leaf for lane 7's
# port registers sat 411 um from its branch, with 746 ps of slew at its
# input and its registers 290 ps after the mean arrival). Such a buffer moves
# to the branch of the same level and under the same clock gate whose driver
# is nearest, so that it keeps its depth.
proc reparent_far_buffers {limit} {
    set block [ord::get_db_block]
    set levels [clock_levels]
    # Branches by level: {depth gate} -> list of {net x y}
    set branches {}
    dict for {name entry} $levels {
        set net [$block findNet $name]
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $driver in $::hand_built
                || [string match clock_copies_* [$driver getName]]} {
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
