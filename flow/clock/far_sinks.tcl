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
