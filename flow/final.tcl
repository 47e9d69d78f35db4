source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/6_4_electrical.odb
write_db $results/6_final.odb
file copy -force $results/6_4_electrical.spef $results/6_final.spef
write_def $results/6_final.def
# The netlist leaves out taps, fill and decaps, which carry no signal.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/6_final.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $results/6_final_pg.v

# REPORTS
report_design_area > $reports/final_area.txt
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        continue
    }
    set flavour LVT
    if {[string match *_R $master]} {
        set flavour RVT
    } elseif {[string match *_SL $master]} {
        set flavour SLVT
    } elseif {[[$inst getMaster] isBlock]} {
        set flavour macro
    }
    dict incr counts $flavour
}
set handle [open $reports/final_cells.txt w]
dict for {flavour count} $counts {
    puts $handle "$flavour $count"
}
close $handle
