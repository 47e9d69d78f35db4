# Rows, database and parasitics shared by scripts/check_targets.tcl and
# scripts/clock_gate_slew.tcl.
set rows [open $::env(ROWS) w]

proc row {name value {note ""}} {
    puts $::rows "$name\t$value\t$note"
    flush $::rows
}

if {![file isfile $::env(ODB)]} {
    row error "missing $::env(ODB)"
    close $rows
    exit 1
}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(ODB)

# PARASITICS
# PARASITICS is a SPEF file or "placement". Sign-off's SPEF may use another
# hierarchy divider than the netlist's, so the reader takes the file's own.
proc read_level_parasitics {parasitics} {
    if {$parasitics eq "placement"} {
        source $::platform/setRC.tcl
        estimate_parasitics -placement
        return "placement estimate"
    }
    if {![file isfile $parasitics]} {
        row error "missing parasitics $parasitics"
        close $::rows
        exit 1
    }
    set divider /
    set handle [open $parasitics]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $handle
    sta::set_path_divider $divider
    read_spef $parasitics
    sta::set_path_divider /
    return "extracted, [file tail $parasitics]"
}
