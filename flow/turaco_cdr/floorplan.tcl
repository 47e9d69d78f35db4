source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_verilog $results/1_synth.v
link_design turaco_cdr
choose_cells
read_sdc $::env(SDC_FILE)

# OUTLINE
# West to east: a column of rows for the ADC and clock port buffers, the
# lanes, and the strip with the shared logic. Lanes stack from north to
# south with plain channels between them. All steps are multiples of 0.432
# and 2.16 um, so the lanes' sites and tracks line up with the top's. The
# margins north and south keep the die near four to one (3.62).
set lane_master [[ord::get_db] findMaster cdr_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set lane_count 8
set margin_x 0.432
set margin_y 4.32
set column 4.32
set strip 28.08
set channel 10.8

set lane_x [expr {$margin_x + $column}]
set lane_east [expr {$lane_x + $lane_width}]
set die_width [expr {$lane_east + $strip + $margin_x}]
set die_height [expr {2 * $margin_y + $lane_count * $lane_height + ($lane_count - 1) * $channel}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

set report [open $reports/floorplan_size.txt w]
puts $report [format "lane %.3f x %.3f um" $lane_width $lane_height]
puts $report [format "die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_height / $die_width}]]
close $report

# LANES
proc lane_y {index} {
    upvar lane_height lane_height channel channel die_height die_height margin_y margin_y
    return [expr {$die_height - $margin_y - ($index + 1) * $lane_height - $index * $channel}]
}
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "cdr_lane"} {
        lappend lanes [$inst getName]
    }
}
if {[llength $lanes] != $lane_count} {
    error "floorplan: [llength $lanes] lanes found, not $lane_count"
}
for {set index 0} {$index < $lane_count} {incr index} {
    place_macro -macro_name u_lane$index -location [list $lane_x [lane_y $index]] -orientation R0 -exact
}

# CHANNELS
# The channels carry routing and power only, so their rows are cut and a
# placement blockage covers each of them.
set block [ord::get_db_block]
for {set index 0} {$index < $lane_count - 1} {incr index} {
    set north_bottom [lane_y $index]
    set south_top [expr {[lane_y [expr {$index + 1}]] + $lane_height}]
    odb::dbBlockage_create $block \
        [ord::microns_to_dbu $lane_x] [ord::microns_to_dbu $south_top] \
        [ord::microns_to_dbu $lane_east] [ord::microns_to_dbu $north_bottom]
}

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 0 \
    -halo_width_y [expr {$channel / 2}]

# WEST PORTS
# Each ADC port faces the pin of its lane across the west column, so its
# buffer sits on a straight run.
proc lane_pin_y {pin_name} {
    set mterm [[[ord::get_db] findMaster cdr_lane] findMTerm $pin_name]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    error "floorplan: lane pin $pin_name has no shape"
}
# Pins are placed by their centre, so a 0.192 um pin stands 0.096 um in from
# the west edge to stay inside the die.
set pin_x 0.096
for {set index 0} {$index < $lane_count} {incr index} {
    set base [lane_y $index]
    for {set bit 0} {$bit < 48} {incr bit} {
        place_pin -pin_name "adc_data\[[expr {48 * $index + $bit}]\]" -layer M4 \
            -location [list $pin_x [expr {$base + [lane_pin_y "adc_data\[$bit\]"]}]] -pin_size {0.192 0.024}
    }
    place_pin -pin_name "adc_valid\[$index\]" -layer M4 \
        -location [list $pin_x [expr {$base + [lane_pin_y adc_valid]}]] -pin_size {0.192 0.024}
}

# The clock enters at mid-height, in the channel between lanes 3 and 4.
set clock_y [expr {[lane_y 3] - $channel / 2}]
place_pin -pin_name clk -layer M4 -location [list $pin_x $clock_y] -pin_size {0.192 0.024}

# EAST PORTS
# Each lane's outputs leave beside that lane, the trigger at mid-height.
for {set index 0} {$index < $lane_count} {incr index} {
    set names {}
    foreach {bus width} {rx_dec 16 rx_err 16 rx_phase 8} {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend names "$bus\[[expr {$width * $index + $bit}]\]"
        }
    }
    lappend names "rx_valid\[$index\]" "rx_lock\[$index\]"
    set low [expr {[lane_y $index] + 1.0}]
    set high [expr {[lane_y $index] + $lane_height - 1.0}]
    set_io_pin_constraint -region right:$low-$high -pin_names $names
}
set_io_pin_constraint -region right:[expr {$clock_y - 5.0}]-[expr {$clock_y + 5.0}] -pin_names rx_trig

# SOUTH PORTS
# Register port, resets and scan leave under the east strip, beside the
# register port in the south-east corner.
set south {rst_n reg_clk reg_rst_n reg_req reg_we reg_ack scan_en test_mode}
foreach {bus width} {reg_addr 16 reg_wdata 32 reg_rdata 32 scan_in 37 scan_out 37} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend south "$bus\[$bit\]"
    }
}
set_io_pin_constraint -region bottom:$lane_east-[expr {$die_width - 1.0}] -pin_names $south
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.192

write_db $results/2_floorplan.odb
