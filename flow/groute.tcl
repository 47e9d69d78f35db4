set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_cts.odb
choose_cells
source $platform/setRC.tcl

# LAYERS
# M1 carries the rails and cell pins only. Clock nets stay on M4 and above,
# where the wires are wider.
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_global_routing_layer_adjustment M2 0.45

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt -verbose

# REPAIR ON ROUTED ESTIMATES
# The constraints follow the routes, so that the port budgets count from the
# mean clock arrival with the routed wires, as in the ECO stage.
# HOLD_REPAIR=0 leaves hold misses for a later pass.
set hold_repair [expr {![info exists ::env(HOLD_REPAIR)] || $::env(HOLD_REPAIR)}]
# TREE_HOLD_MARGIN (ps, 15 unless set) is the hold margin of the repair on
# estimated parasitics; the ECO repairs what remains on the extracted ones.
set tree_hold_margin 15
if {[info exists ::env(TREE_HOLD_MARGIN)] && $::env(TREE_HOLD_MARGIN) ne ""} {
    set tree_hold_margin $::env(TREE_HOLD_MARGIN)
}
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
design_repair
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
if {$hold_repair} {
    repair_timing -hold -hold_margin $tree_hold_margin -allow_setup_violations
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_timing.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
write_db $results/6_1_groute.odb

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/groute_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/groute_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
set block [ord::get_db_block]
set handle [open $reports/groute_summary.txt w]
puts $handle "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $handle "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $handle "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $handle "instances [llength [$block getInsts]]"
close $handle
