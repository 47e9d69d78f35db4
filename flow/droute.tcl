set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/6_1_groute.odb
choose_cells
read_sdc $::env(SDC_FILE)

# DETAILED ROUTE
# The top's last few violations stayed put through the router's
# stubborn-tile iterations, so the top bounds the iterations and reroutes
# the nets that the violations touch.
source $::env(FLOW_DIR)/reroute.tcl
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $reports/droute_drc.rpt \
    -droute_end_iter [route_end_iter] -verbose 1
reroute_marked_nets $reports/droute_drc

# ANTENNAS
# A repair after detailed routing adds diodes and reroutes their nets.
if {[check_antennas -report_file $reports/droute_antenna.txt] > 0} {
    repair_antennas -iterations 3 -ratio_margin 10
    detailed_route -output_drc $reports/droute_drc_antenna.rpt \
        -droute_end_iter [route_end_iter] -verbose 1
    check_antennas -report_file $reports/droute_antenna_final.txt
}

# FILL
# Each threshold flavour has its own implant, so gaps beside RVT and SLVT
# cells take fill of their own flavour.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
write_db $results/6_2_route.odb
