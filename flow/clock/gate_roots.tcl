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
