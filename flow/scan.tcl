# Scan insertion by odb: plain flops become scan flops before placement, and
# the chains are stitched by location once the cells have a place.

# FLOP SWAP
# DFFHQNx1 and SDFHx1 share CLK, D and QN, so each flop is rebuilt as its
# scan twin with the same name and nets, SE on the scan_en port and SI left
# open until stitching. Flops that match an excluded pattern stay plain.
proc scan_swap {exclude} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swaps {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
        DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $swaps $master_name]} {
            continue
        }
        set name [$inst getName]
        set excluded 0
        foreach pattern $exclude {
            if {[string match $pattern [string map {\\ {}} $name]]} {
                set excluded 1
            }
        }
        if {$excluded} {
            incr kept
            continue
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster [dict get $swaps $master_name]] $name]
        foreach pin {CLK D QN} {
            set net [dict get $nets $pin]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan_swap: $swapped flops swapped, $kept excluded flops kept"
}

# CLOCK ROOT
# Follows a clock pin back through buffers, inverters and clock gates to the
# port that feeds it.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# NET OF A PORT
proc scan_port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [string map {\\ {} / _} [$inst getName]]_scan_qn]
        $iterm connect $net
    }
    return $net
}

# CLOCK GROUPS
# With SCAN_GROUP_GATES=1 a band is walked one clock net at a time (one
# clock gate's registers, or the ungated ones), groups in order of their mean
# height. A chain then crosses between gated and ungated branches only where
# one group ends, which spares the hold buffers that the skew between the
# branches asks for on every crossing. Otherwise the band is one group.
proc scan_groups {band} {
    if {!([info exists ::env(SCAN_GROUP_GATES)] && $::env(SCAN_GROUP_GATES))} {
        return [list $band]
    }
    set groups {}
    foreach flop $band {
        set net [[[lindex $flop 0] findITerm CLK] getNet]
        dict lappend groups [$net getName] $flop
    }
    set ranked {}
    dict for {name members} $groups {
        set sum 0.0
        foreach flop $members {
            set sum [expr {$sum + [lindex $flop 2]}]
        }
        lappend ranked [list [expr {$sum / [llength $members]}] $name $members]
    }
    set result {}
    foreach entry [lsort -real -index 0 $ranked] {
        lappend result [lsort -real -index 2 [lindex $entry 2]]
    }
    return $result
}

# CHAIN STITCHING
# Each clock's scan flops are split into bands of equal count from south to
# north, one band a chain, and each group of a band is walked in strips of
# 10 um that alternate east to west and west to east. A flop's QN feeds the
# next SI, so the chain inverts at every stage.
proc scan_stitch {clock first count report} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            continue
        }
        if {[scan_clock_root [$inst findITerm CLK]] ne $clock} {
            continue
        }
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend flops [list $inst $x $y]
    }
    set total [llength $flops]
    if {$total < $count} {
        error "scan: $total flops on $clock for $count chains"
    }
    set flops [lsort -real -index 2 $flops]
    set strip 10.0
    for {set chain 0} {$chain < $count} {incr chain} {
        set start [expr {$chain * $total / $count}]
        set end [expr {($chain + 1) * $total / $count - 1}]
        set band [lrange $flops $start $end]
        set ordered {}
        set groups [scan_groups $band]
        foreach group $groups {
            set base [lindex $group 0 2]
            set strips {}
            foreach flop $group {
                dict lappend strips [expr {int(([lindex $flop 2] - $base) / $strip)}] $flop
            }
            foreach index [lsort -integer [dict keys $strips]] {
                set order [expr {$index % 2 ? "-increasing" : "-decreasing"}]
                lappend ordered {*}[lsort -real $order -index 1 [dict get $strips $index]]
            }
        }

        set port_index [expr {$first + $chain}]
        set previous [scan_port_net "scan_in\[$port_index\]"]
        foreach flop $ordered {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $inst]
        }

        # The scan output port leaves its tie cell for the last flop.
        set out_bterm [$block findBTerm "scan_out\[$port_index\]"]
        set old_net [$out_bterm getNet]
        $out_bterm disconnect
        $out_bterm connect $previous
        if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
            set loads 0
            foreach iterm [$old_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach iterm [$old_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old_net
            }
        }
        set line "chain $port_index clock $clock flops [llength $ordered]"
        if {[llength $groups] > 1} {
            append line " clock groups [llength $groups]"
        }
        puts $report $line
    }
}
