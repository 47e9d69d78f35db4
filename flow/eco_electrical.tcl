set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/6_3_eco.odb
choose_cells
set ::env(SIGNOFF_MODE) func

# PARASITICS AND CONSTRAINTS
# As in the ECO: the extraction of the ECO's result, then the SDC. Sign-off
# holds the constant scan nets to the slew limit too, so their case analysis
# is taken off.
foreach corner_name $::env(CORNERS) {
    read_spef -corner $corner_name $results/6_3_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]

# MISSES
# The ECO's last hold round routes again only the nets that it touches, and
# repairs no slew. A driver that the new routes leave over a slew or
# capacitance limit is swapped to its SLVT twin, which has the same outline
# and pins, so every wire stays as it is and the extraction still holds. On
# the top of be31d5b the INVx1 that drives the lane bus's cfg_wdata[11] read
# 331.7 ps against 320 ps at SS, here as in sign-off.
proc limit_misses {} {
    set drivers {}
    set file $::env(REPORTS_DIR)/eco_electrical_checks.txt
    report_check_types -max_slew -max_capacitance -violators > $file
    set handle [open $file r]
    set text [read $handle]
    close $handle
    set check ""
    foreach line [split $text "\n"] {
        regexp {^max (slew|capacitance)$} $line -> check
        if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)} $line -> pin_name limit value slack]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq "" || $check eq ""} {
            error "eco_electrical: report line not understood: $line"
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] "$check at $pin_name $value against $limit"
        }
    }
    return $drivers
}

set block [ord::get_db_block]
set misses [limit_misses]
set report_file [open $reports/eco_electrical.txt w]
foreach {name why} $misses {
    puts $report_file "before $name: $why"
}
if {[dict size $misses] == 0} {
    puts $report_file "no slew or capacitance miss"
    close $report_file
    file copy -force $results/6_3_eco.odb $results/6_4_electrical.odb
    file copy -force $results/6_3_eco.spef $results/6_4_electrical.spef
    exit
}

# SLVT TWINS
set swapped 0
foreach {name why} $misses {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_electrical: no instance $name"
    }
    set master_name [[$inst getMaster] getName]
    if {![regsub {_(L|R)$} $master_name {_SL} twin_name]} {
        error "eco_electrical: $name ($master_name, $why) has no faster twin"
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "eco_electrical: no master $twin_name for $name"
    }
    $inst swapMaster $twin
    puts "eco_electrical: $name $master_name to $twin_name ($why)"
    incr swapped
}

# CHECK
# A faster driver takes hold slack from the paths through it, so the stage
# stops on any setup or hold miss in the functional mode as well.
set left [limit_misses]
foreach {name why} $left {
    puts $report_file "after $name: $why"
}
foreach {name why} $misses {
    set pin_name [lindex $why 2]
    puts $report_file "after [string trim [sta::with_output_to_variable text [list report_slews $pin_name]; set text]]"
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts $report_file "after: setup [sta::format_time $setup 1] ps, hold [sta::format_time $hold 1] ps"
close $report_file
if {[dict size $left] > 0} {
    error "eco_electrical: [dict size $left] drivers still over a limit: [dict keys $left]"
}
if {$setup < 0 || $hold < 0} {
    error "eco_electrical: setup [sta::format_time $setup 1] ps, hold [sta::format_time $hold 1] ps after the swap"
}
puts "eco_electrical: $swapped drivers swapped"
write_db $results/6_4_electrical.odb
file copy -force $results/6_3_eco.spef $results/6_4_electrical.spef
