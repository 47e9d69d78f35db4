# Clock tree stage, second session: cell mirroring, the placement check and
# the stage's reports, on the database that flow/cts.tcl wrote after its
# repairs. optimize_mirroring runs here, in a session of its own, because in
# the repair session its result depended on state that the database does not
# carry: the same database in gave a different HPWL from run to run, while
# read in a fresh session from one folder it gave the same result every time.
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_2_repair.odb
choose_cells

# MIRRORING
# CTS_MIRROR=0 leaves it out. At the top the result still moved with the
# folder that the flow ran from: the same database in gave 284,024.6 um of
# HPWL in two runs from a scratch folder and 284,025.0 um from a clean
# checkout elsewhere. The cause inside the tool was not traced. The lane's
# gave the same database from each of the three folders that built it.
if {![info exists ::env(CTS_MIRROR)] || $::env(CTS_MIRROR)} {
    optimize_mirroring
}
check_placement -verbose
global_connect
write_db $results/5_cts.odb

# REPORTS
# The parasitics come before the constraints, as in the repair session, so
# that the port budgets count from the same register.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
set handle [open $reports/cts_summary.txt w]
puts $handle "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $handle "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $handle "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $handle "instances [llength [$block getInsts]]"
close $handle
