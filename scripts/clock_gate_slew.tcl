# Run as: LEVEL=cdr_lane|turaco_cdr ODB=FILE ROWS=FILE PARASITICS=FILE CORNER=TT
#         openroad -exit scripts/clock_gate_slew.tcl
# Sign-off reads the clock slew at register clock pins. The clock gates' own
# clock pins are held to the same limit here.
source scripts/targets_common.tcl
set parasitics_note [read_level_parasitics $::env(PARASITICS)]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# CLOCK GATES
set worst -1
set worst_pin ""
set count 0
set over 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set slew [expr {[get_property $pin slew_max] * 1.0}]
    incr count
    if {$slew > 60.0} {
        incr over
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
if {$count == 0} {
    row error "no clock gate in $::env(ODB)"
} else {
    row clock_gate_slew_ps [format %.1f $worst] \
        [format "%s, worst of %d clock gate clock pins, %d over 60 ps, %s, %s" $worst_pin $count $over $corner $parasitics_note]
}
close $rows
