source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set views $results/views
file mkdir $views
read_db $results/4_place.odb
choose_cells

set ::env(WRITE_VIEWS) 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# TIMING MODEL
write_timing_model -library_name cdr_lane_$corner $views/cdr_lane_$corner.lib

# ABSTRACT
# Written once, from the slow session; the layout is the same in all three.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/cdr_lane.lef
    write_verilog $views/cdr_lane_place.v
}
