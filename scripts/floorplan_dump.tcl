read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
proc um {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"

# INSTANCES
# The unit is the first level of the name. Taps, fill and the tree's own
# buffers go under their kind instead.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
        set kind macro:[$master getName]
    } elseif {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    } elseif {[$inst getSourceType] eq "TIMING" && [string match *clk* [$inst getName]]} {
        set kind clock
    } else {
        set kind [lindex [split $name /] 0]
        if {$kind eq $name} {
            set kind top
        }
    }
    puts $out "inst $kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $name"
}

# NETS
# Synthesis leaves most gates without a unit in their name, so the picture
# gives each gate the unit of the cells that it drives. Each line names the
# driver first.
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} {
        continue
    }
    set driver -
    set loads {}
    foreach iterm [$net getITerms] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {[$iterm isOutputSignal]} {
            set driver $name
        } else {
            lappend loads $name
        }
    }
    puts $out "net $driver [join $loads " "]"
}

# PINS
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "pin [$bterm getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
        }
    }
}
close $out
