# Usage: ODB=... openroad -exit scripts/bump_sources.tcl > sources.toml
# Prints the top's supply feed points for sign-off's [power] table.

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]

# BUMP MAP
# Each rail has a bump every 50 um along each of its M9 straps, and the VSS
# bumps sit half a pitch from the VDD bumps. A bump's 16 um pad lands on the
# strap, so it feeds seven points 2.5 um apart along the strap's centre line.
set pitch 50.0
set pad_points {-7.5 -5.0 -2.5 0.0 2.5 5.0 7.5}
foreach {net_name start} {VDD 25.0 VSS 50.0} {
    set points {}
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y_low [ord::dbu_to_microns [$box yMin]]
            set y_high [ord::dbu_to_microns [$box yMax]]
            for {set y $start} {$y < $die_height} {set y [expr {$y + $pitch}]} {
                foreach offset $pad_points {
                    set point [expr {$y + $offset}]
                    if {$point > $y_low && $point < $y_high} {
                        lappend points [format {["M9", %.3f, %.3f]} $x $point]
                    }
                }
            }
        }
    }
    if {[llength $points] == 0} {
        error "bump_sources: no M9 strap on $net_name"
    }
    puts "sources.$net_name = \["
    foreach point $points {
        puts "    $point,"
    }
    puts "\]"
}
