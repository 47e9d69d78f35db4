source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
read_db $results/4_place.odb
choose_cells
source $platform/setRC.tcl
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every object query of the SDC is counted while it is read.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::ci_$command
    proc $command {args} [string map [list @COMMAND@ $command] {
        set found [::ci_@COMMAND@ {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "@COMMAND@ $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
    foreach line [split $setup_report "\n"] {
        lappend failures "check_setup: $line"
    }
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
        lappend failures "macro $name is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set one [[lindex $macros $first] getBBox]
        set two [[lindex $macros $second] getBBox]
        if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
            lappend failures "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend failures "[expr {$open_supplies - 10}] more supply pins are open"
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend failures "supply net $net_name is missing"
        continue
    }
    if {[llength [$net getBTerms]] == 0} {
        lappend failures "supply net $net_name has no block pin"
    }
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend failures "check_power_grid $net_name: $message"
    }
}

# VERDICT
puts "ci: [llength $macros] macros, worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
foreach failure $failures {
    puts "ci: FAIL $failure"
}
if {[llength $failures] > 0} {
    error "ci: [llength $failures] failures"
}
puts "ci: PASS"
