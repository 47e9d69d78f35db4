# Run as: LEVEL=cdr_lane|turaco_cdr ODB=FILE ROWS=FILE openroad -exit scripts/check_targets.tcl
# Writes one line a figure to ROWS: name, value and a note, tab-separated.
source scripts/targets_common.tcl
set level $::env(LEVEL)

proc um {value} {
    return [ord::dbu_to_microns $value]
}

set block [ord::get_db_block]
row source $::env(ODB)

# CELLS
# Fill, decap and taps are no logic cells, so they stay out of the Vt count.
set used 0.0
set logic 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match *SPACER* [$master getType]] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        continue
    }
    incr logic
    if {[string match *_SL $name]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
row utilization_pct [format %.2f [expr {100.0 * $used / $core_area}]] [format "cells, taps and macros over a %.0f um2 core" $core_area]
row logic_cells $logic
row slvt_cells $slvt
row slvt_pct [format %.2f [expr {$logic > 0 ? 100.0 * $slvt / $logic : 0}]]

# OUTLINE
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
row die_um [format "%.2f x %.2f" $width $height]
row aspect [format %.3f [expr {$height / $width}]] "height over width"

# PIN SIDES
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

if {$level eq "cdr_lane"} {
    set sides {adc_* west * east}
} else {
    set sides {adc_* west clk west rx_* east reg_* south rst_n south scan_* south test_mode south}
}
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side none
    foreach {pattern expected} $sides {
        if {[string match $pattern $name]} {
            set side $expected
            break
        }
    }
    incr pins
    set found [pin_side $bterm]
    if {$side eq "none" || $found ne $side} {
        lappend wrong "$name on $found, not $side"
    }
}
row pins $pins
row pins_off_side [llength $wrong] [join [lrange $wrong 0 5] "; "]

# CHANNELS
# The channel between two lanes spans the lane width, and only routing may
# stand in it.
if {$level eq "turaco_cdr"} {
    set lanes [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $macros]
    row lanes [llength $lanes]
    set widest 0.0
    set intruders {}
    for {set index 0} {$index < [llength $lanes] - 1} {incr index} {
        set north [[lindex $lanes $index] getBBox]
        set south [[lindex $lanes [expr {$index + 1}]] getBBox]
        set gap [um [expr {[$north yMin] - [$south yMax]}]]
        set widest [expr {max($widest, $gap)}]
        set x0 [expr {max([$north xMin], [$south xMin])}]
        set x1 [expr {min([$north xMax], [$south xMax])}]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < [$north yMin] && [$south yMax] < [$box yMax]
                    && [$inst getName] ne [[lindex $lanes $index] getName] && [$inst getName] ne [[lindex $lanes [expr {$index + 1}]] getName]} {
                lappend intruders "[$inst getName] under [[lindex $lanes $index] getName]"
            }
        }
    }
    row channel_um [format %.2f $widest] "widest gap between lanes"
    row channel_cells [llength $intruders] [join [lrange $intruders 0 5] "; "]
}

# CLOCKS
# Skew and insertion at SS in functional mode, with the clocks propagated
# through the built tree.
set parasitics_note [read_level_parasitics $::env(PARASITICS)]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# The report commands take no clock list here, so each report is split at its
# clock headers.
with_output_to_variable latency_report {report_clock_latency -digits 1}
with_output_to_variable skew_report {report_clock_skew -setup -digits 1}
proc clock_block {report name} {
    set blocks [regexp -all -inline -indices -line {^Clock \S+$} $report]
    for {set index 0} {$index < [llength $blocks]} {incr index} {
        set first [lindex $blocks $index 0]
        set header [string range $report $first [lindex $blocks $index 1]]
        if {$header ne "Clock $name"} {
            continue
        }
        set last [expr {$index + 1 < [llength $blocks] ? [lindex $blocks [expr {$index + 1}] 0] - 1 : "end"}]
        return [string range $report $first $last]
    }
    return ""
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set latency [clock_block $latency_report $name]
    if {[regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $latency -> low high]} {
        row latency_${name}_ps $high "latest register clock pin, earliest $low ps, $parasitics_note"
    } else {
        row error "report_clock_latency gave no latency for $name"
    }
    if {[regexp {(-?[0-9.]+) setup skew} [clock_block $skew_report $name] -> skew]} {
        row skew_${name}_ps $skew "report_clock_skew -setup, clock gate enables included"
    } else {
        row error "report_clock_skew gave no skew for $name"
    }
}

# REGISTER SKEW
# The spread of the rising arrival over the clock pins of flops and SRAMs.
# Clock gates are left out, because they sit high in the tree by design and
# their enables are timed as gating checks. So are the lanes' clock pins at
# the top, whose registers lie behind the lane's own tree.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master eq "cdr_lane"} {
        continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        dict lappend arrivals [get_name $clock] [expr {[$path arrival] * 1e12}]
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $arrivals $name]} {
        row error "no register arrival for $name"
        continue
    }
    set times [dict get $arrivals $name]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    row register_skew_${name}_ps [format %.1f [expr {$high - $low}]] \
        [format "%d register clock pins from %.1f to %.1f ps, %s" [llength $times] $low $high $parasitics_note]
}
close $rows
