# Usage: ODB=... openroad -exit scripts/bump_sources.tcl > sources.toml
# Prints the top's supply feed points for sign-off's [power] table.

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# BUMP MAP
# Each rail has a bump every 50 um in x and in y. VDD and VSS share their
# columns, one of which stands over the lanes' centre line, and the VSS bumps
# sit half a pitch along the column from the VDD bumps.
set lane_center ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cdr_lane"} {
        set box [$inst getBBox]
        set lane_center [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        break
    }
}
if {$lane_center eq ""} {
    error "bump_sources: no cdr_lane instance"
}
# Only pads that lie wholly on the die count. A pad is 16 um square and
# feeds every strap of its rail that lies wholly under it, at seven points
# 2.5 um apart along the strap's centre line.
set pitch 50.0
set half_pad 8.0
set pad_points {-7.5 -5.0 -2.5 0.0 2.5 5.0 7.5}
foreach {net_name x_start y_start} [list VDD $lane_center 15.0 VSS $lane_center 40.0] {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
                [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }

    set points {}
    set x_first [expr {$x_start - floor(($x_start - $half_pad) / $pitch) * $pitch}]
    set y_first [expr {$y_start - floor(($y_start - $half_pad) / $pitch) * $pitch}]
    for {set x $x_first} {$x + $half_pad <= $die_width} {set x [expr {$x + $pitch}]} {
        for {set y $y_first} {$y + $half_pad <= $die_height} {set y [expr {$y + $pitch}]} {
            foreach strap $straps {
                lassign $strap x_low x_high y_low y_high
                if {$x_low < $x - $half_pad || $x_high > $x + $half_pad} {
                    continue
                }
                set center [expr {($x_low + $x_high) / 2}]
                foreach offset $pad_points {
                    set point [expr {$y + $offset}]
                    if {$point > $y_low && $point < $y_high} {
                        lappend points [format {["M9", %.3f, %.3f]} $center $point]
                    }
                }
            }
        }
    }
    if {[llength $points] == 0} {
        error "bump_sources: no M9 strap under a $net_name bump"
    }
    puts "sources.$net_name = \["
    foreach point $points {
        puts "    $point,"
    }
    puts "\]"
}
