# LEAF BALANCE
# The builder balances the 45 gated branches of the strip against each other
# only coarsely: the fifth pass's registers arrived from 632 to 840 ps at SS.
# A leaf whose registers arrive on average more than CLOCK_SPREAD_PS before
# the latest register gets a delay buffer between its driver and its sinks,
# placed beside the driver (a copy of it, or a BUFx4 after a clock gate), and
# the pass repeats until no leaf is that early or a leaf has taken twelve.
# With the gated roots beside their gates, some of the strip's gated leaves
# needed seven.
proc leaf_arrivals {} {
    # {latest {net {arrival ...}}} over the registers of clk, at SS.
    set block [ord::get_db_block]
    set levels [clock_levels]
    set latest 0.0
    set leaves {}
    foreach inst [$block getInsts] {
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [$clock_iterm getNet]
        if {$net eq "NULL" || ![dict exists $levels [$net getName]]} {
            continue
        }
        set arrival [rising_arrival [sta::find_pin "[$inst getName]/CLK"]]
        if {$arrival eq ""} {
            continue
        }
        set latest [expr {max($latest, $arrival)}]
        dict lappend leaves [$net getName] $arrival
    }
    return [list $latest $leaves]
}

proc leaf_mean {arrivals} {
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc delay_leaf {net name} {
    # A delay buffer between the leaf's driver and its registers, beside the
    # driver: a copy of it, or a BUFx4 after a clock gate.
    set block [ord::get_db_block]
    set driver [net_driver $net]
    if {$driver eq ""} {
        return 0
    }
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]]} {
        set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    } elseif {![string match BUF* [$master getName]]} {
        return 0
    }
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    # Only the registers move, so that a branch net that also feeds
    # buffers below it keeps their timing.
    foreach iterm [$net getITerms] {
        set sink_master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "POWER"
                && ![regexp {^(BUF|ICG|INV|CKINV)} $sink_master]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    return 1
}

proc delay_leaves {names prefix added} {
    # Delays each named leaf, numbering the buffers from added on, and
    # returns the next number.
    set block [ord::get_db_block]
    foreach name $names {
        if {[delay_leaf [$block findNet $name] "${prefix}_${added}"]} {
            incr added
        }
    }
    return $added
}

proc balance_leaves {spread} {
    set block [ord::get_db_block]
    set added 0
    for {set pass 0} {$pass < 12} {incr pass} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        lassign [leaf_arrivals] latest leaves
        set early {}
        dict for {name arrivals} $leaves {
            if {$latest - [leaf_mean $arrivals] > $spread} {
                lappend early $name
            }
        }
        puts "cts: balance pass $pass, latest register [format %.1f [expr {$latest * 1e12}]] ps, [llength $early] early leaves"
        if {![llength $early]} {
            break
        }
        set added [delay_leaves $early clkdelay $added]
    }
    return $added
}
