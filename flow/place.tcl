source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/3_pdn.odb
choose_cells
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# SCAN FLOPS
source $::env(FLOW_DIR)/scan.tcl
scan_swap $::env(SCAN_EXCLUDE)

# GLOBAL PLACEMENT
# A first pass without pins gives the chain order. Then the pins follow their
# logic along the faces that the floorplan gave them, and the placement is
# redone with the port buffers.
# In the lane the density target follows the free core's utilization, so
# that the cells spread over the whole core instead of forming a dense mass
# in its middle. The top keeps a fixed target for its strip.
set block [ord::get_db_block]
set core [$block getCoreArea]
set free_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set free_area [expr {$free_area - $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[info exists ::env(PLACE_DENSITY_ADDON)]} {
    set density [expr {min(0.9, $cell_area / $free_area + $::env(PLACE_DENSITY_ADDON))}]
} else {
    set density $::env(PLACE_DENSITY)
}
puts [format "placement density %.3f for a free-core utilization of %.3f" $density [expr {$cell_area / $free_area}]]
global_placement -skip_io -density $density

# SCAN CHAINS
# SCAN_CHAINS lists each clock port with its first chain and chain count.
set chain_report [open $reports/scan_chains.txt w]
foreach {clock first count} $::env(SCAN_CHAINS) {
    scan_stitch $clock $first $count $chain_report
}
close $chain_report

# PORT BUFFERS
# Every switching port gets its own buffer beside the pin.
buffer_ports -inputs -outputs
place_pins -hor_layers $::env(PIN_HOR_LAYERS) -ver_layers $::env(PIN_VER_LAYERS) -min_distance 0.192
global_placement -timing_driven -routability_driven -density $density
write_db $results/4_1_global.odb

# ELECTRICAL REPAIR
estimate_parasitics -placement
design_repair

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers take their supplies from the rules that the grid stage saved.
global_connect
write_db $results/4_place.odb

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
report_design_area > $reports/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
set handle [open $reports/place_summary.txt w]
puts $handle "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $handle "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $handle "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
set block [ord::get_db_block]
puts $handle "instances [llength [$block getInsts]]"
close $handle
