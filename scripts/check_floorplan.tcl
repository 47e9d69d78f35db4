# Run as: LEVEL=cdr_lane|turaco_cdr ODB=FILE openroad -exit scripts/check_floorplan.tcl
# Holds a placed database and the flow's settings to the floorplan and scan
# targets. Any failure ends the session with an error.
set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}
set notes {}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# LIMITS FILE
# The routing layers come from the level's locked limits.
set limits_file signoff/$level.limits.toml
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp {\ntop_layer\s*=\s*"(M[0-9])"} $limits -> top_layer] ||
    ![regexp {\ntop_supply_layer\s*=\s*"(M[0-9])"} $limits -> top_supply_layer]} {
    error "check_floorplan: no routing layers in $limits_file"
}

# SETTINGS
# Pin layers of the flow must stay under the limit.
foreach layer [concat $::env(PIN_HOR_LAYERS) $::env(PIN_VER_LAYERS)] {
    if {[layer_number $layer] > [layer_number $top_layer]} {
        lappend failures "flow setting: pin layer $layer is above $top_layer"
    }
}

# UTILIZATION
# Cells, taps and macros over the core; fill and decap are left out.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match *SPACER* $type] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {100.0 * $used / $core_area}]
lappend notes [format "utilization %.1f%% of a %.0f um2 core" $utilization $core_area]

# PINS
# Each port lies on its face of the die and on an allowed layer.
set die [$block getDieArea]
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box yMax] >= [$die yMax]} { return north }
            return inside
        }
    }
    return none
}

proc pin_layer {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
    return none
}

if {$level eq "cdr_lane"} {
    set sides {adc_* west * east}
} else {
    set sides {adc_* west clk west rx_* east * south}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    set layer [pin_layer $bterm]
    if {$type in {POWER GROUND}} {
        if {$layer ne $top_supply_layer} {
            lappend failures "supply pin $name is on $layer, not $top_supply_layer"
        }
        continue
    }
    if {$layer eq "none" || [layer_number $layer] > [layer_number $top_layer]} {
        lappend failures "pin $name is on $layer, above $top_layer"
    }
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            break
        }
    }
    set found [pin_side $bterm]
    if {$found ne $side} {
        lappend failures "pin $name is on the $found face, not $side"
    }
}

# SUPPLY WIRES
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [layer_number $top_supply_layer]} {
                lappend failures "$net_name has a wire on [$layer getName], above $top_supply_layer"
                break
            }
        }
    }
}

# MACROS AND KEEP-OUTS
foreach macro $macros {
    set name [$macro getName]
    set orient [$macro getOrient]
    if {$level eq "cdr_lane" && $orient ni {R0 MY}} {
        lappend failures "macro $name has orientation $orient, not R0 or MY"
    }
    if {$level eq "turaco_cdr" && $orient ne "R0"} {
        lappend failures "lane $name has orientation $orient, not R0"
    }
    # Lanes abut the west column and the east strip, so the top holds only
    # its channels free, below.
    if {$level eq "turaco_cdr"} {
        continue
    }
    set box [$macro getBBox]
    set halo [ord::microns_to_dbu 1.0]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[overlaps $cell_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]} {
            if {[[$cell getMaster] getType] ne "CORE_WELLTAP"} {
                lappend failures "cell [$cell getName] is inside the 1 um keep-out of $name"
                break
            }
        }
    }
}

if {$level eq "cdr_lane"} {
    # Five RAMs in one row at the north edge, pin faces outwards, in
    # data-flow order from about x = 60 um.
    if {$utilization > 53.0} {
        lappend failures [format "utilization %.1f%% is above 53%%" $utilization]
    }
    set expected {u_capture/u_bank0 R0 u_capture/u_bank1 MY u_pattern/u_bank0 R0 u_pattern/u_bank1 MY u_log MY}
    set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
    if {[llength $ordered] != 5} {
        lappend failures "[llength $ordered] macros, not 5"
    } else {
        foreach macro $ordered {pattern orient} $expected {
            set name [string map {\\ {}} [$macro getName]]
            if {![string match $pattern/* $name] || [$macro getOrient] ne $orient} {
                lappend failures "macro $name in [$macro getOrient] stands where $pattern in $orient belongs"
            }
            if {[um [expr {[$core yMax] - [[$macro getBBox] yMax]}]] > 1.0} {
                lappend failures "macro $name is not at the north edge"
            }
        }
        set west [um [[[lindex $ordered 0] getBBox] xMin]]
        if {$west < 55.0 || $west > 65.0} {
            lappend failures "macro row starts at x = $west um, not about 60 um"
        }
    }
} else {
    # Lanes 0 to 7 from north to south, cells only in the west column and
    # the east strip, none in the channels between lanes.
    set lanes [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $macros]
    set index 0
    foreach lane $lanes {
        if {[$lane getName] ne "u_lane$index"} {
            lappend failures "[$lane getName] stands where u_lane$index belongs"
        }
        incr index
    }
    if {$index != 8} {
        lappend failures "$index lanes, not 8"
    }

    # The west column holds only taps and the buffers of the ADC and clock
    # ports.
    set column_east [[[lindex $lanes 0] getBBox] xMin]
    foreach cell $cells {
        if {[[$cell getBBox] xMax] > $column_east} {
            continue
        }
        set master [$cell getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        set port_net ""
        foreach iterm [$cell getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
                set port_net [[lindex [$net getBTerms] 0] getName]
            }
        }
        if {![string match BUF* [$master getName]] || ![string match adc_* $port_net] && $port_net ne "clk"} {
            lappend failures "cell [$cell getName] ([$master getName], port net '$port_net') stands in the west column"
        }
    }
    for {set index 0} {$index < [llength $lanes] - 1} {incr index} {
        set north [[lindex $lanes $index] getBBox]
        set south [[lindex $lanes [expr {$index + 1}]] getBBox]
        set gap [um [expr {[$north yMin] - [$south yMax]}]]
        if {$gap > 12.0 + 0.01} {
            lappend failures "channel under u_lane$index is $gap um, above 12 um"
        }
        foreach cell $cells {
            if {[overlaps [$cell getBBox] [$north xMin] [$south yMax] [$north xMax] [$north yMin]]} {
                lappend failures "cell [$cell getName] stands in the channel under u_lane$index"
                break
            }
        }
    }
}

# SCAN CHAINS
# SCAN_CHAINS lists each clock port with its first chain and chain count.
# Each chain is traced from its scan_in port through SI and QN, and through
# buffers and inverters, to its scan_out port. Every scan flop must sit on
# exactly one chain, every flop of a chain on that chain's clock, and none
# on a synchronizer.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach pin {CLK A} {
                    set input [$driver findITerm $pin]
                    if {$input ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# The next scan flop (its SI pin) or the chain's scan_out port behind a
# net, searched through buffers and inverters.
proc next_stage {net port} {
    set queue [list $net]
    for {set depth 0} {$depth < 40 && [llength $queue] > 0} {incr depth} {
        set following {}
        foreach current $queue {
            foreach out [$current getBTerms] {
                if {[$out getName] eq $port} {
                    return [list port $out]
                }
            }
            foreach load [net_loads $current] {
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend following $output
                    }
                }
            }
        }
        set queue $following
    }
    return [list none ""]
}

set chain_spec [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : ""}]
set on_chain {}
set chain_lengths {}
foreach {clock first count} $chain_spec {
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend failures "scan_in\[$chain\] is missing or unconnected"
            continue
        }
        set net [$bterm getNet]
        set length 0
        set ended 0
        for {set step 0} {$step < 20000} {incr step} {
            lassign [next_stage $net "scan_out\[$chain\]"] kind found
            if {$kind eq "port"} {
                set ended 1
                break
            }
            if {$kind ne "flop"} {
                break
            }
            incr length
            dict incr on_chain [$found getName]
            if {[clock_port $found] ne $clock} {
                lappend failures "chain $chain: [$found getName] is not on $clock"
            }
            if {[string match *sync* [string map {\\ {}} [$found getName]]]} {
                lappend failures "chain $chain passes the synchronizer flop [$found getName]"
            }
            set net [[$found findITerm QN] getNet]
            if {$net eq "NULL"} {
                break
            }
        }
        if {!$ended} {
            lappend failures "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\] ($length flops traced)"
        }
        lappend chain_lengths $length
    }
}
set scan_flops 0
foreach cell $cells {
    if {[string match SDF* [[$cell getMaster] getName]]} {
        incr scan_flops
        set name [$cell getName]
        if {[llength $chain_spec] > 0 && ![dict exists $on_chain $name]} {
            lappend failures "scan flop $name is on no chain"
        }
    }
}
dict for {name visits} $on_chain {
    if {$visits > 1} {
        lappend failures "scan flop $name is on $visits chains"
    }
}
if {[llength $chain_spec] == 0 && $scan_flops > 0} {
    lappend failures "$scan_flops scan flops but no chain is declared"
}
lappend notes "scan chains: $scan_flops scan flops, chain lengths $chain_lengths"

# VERDICT
foreach note $notes {
    puts "check_floorplan: $note"
}
foreach failure $failures {
    puts "check_floorplan: FAIL $failure"
}
if {[llength $failures] > 0} {
    error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: PASS $level"
