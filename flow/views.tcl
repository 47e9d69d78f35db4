source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set design $::env(DESIGN)
set views $results/views
file mkdir $views
read_db $results/6_final.odb
choose_cells

# The views are written without the driving cell, because the timing model
# would count it into every arc (WRITE_VIEWS=1).
set ::env(WRITE_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# ABSTRACT, NETLIST, PARASITICS AND CONSTRAINTS
# Written once, from the slow session. The layout is the same in all three.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
    file copy -force $results/6_final.spef $views/$design.spef
    file copy -force $results/6_final.gds $views/$design.gds
    write_sdc -no_timestamp $views/$design.sdc
}
