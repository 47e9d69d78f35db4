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
