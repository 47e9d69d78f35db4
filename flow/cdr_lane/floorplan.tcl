source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_verilog $results/1_synth.v
link_design cdr_lane
choose_cells
read_sdc $::env(SDC_FILE)

# CORE SIZE
# The core is sized for the routed lane at the target utilization of 53%,
# which counts cells, taps and macros. Scan, repair, hold buffers and the
# clock tree added 6.3% to the synthesized cell area in the seventh pass
# (4,047 to about 4,300 um2), and the core allows for 6.5%.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The height holds 39 rows of 2.16 um, so that eight lanes and their
# channels give the top its four to one, and the width follows from the
# area. Die sides are multiples of 0.432 um and 2.16 um, so that sites, rows
# and the M3 to M5 tracks of every lane copy line up with the top's.
set row_height 0.27
set margin 0.54
set growth 1.065
set die_height 84.24
set core_height [expr {$die_height - 2 * $margin}]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] * $row_height}]
set core_width [expr {($growth * $cell_area + $macro_area) / 0.53 / $core_height}]
set tap_estimate [expr {(95.0 / $row_height) * (ceil($core_width / 25.0) + 2) * $tap_area}]
set core_area [expr {($growth * $cell_area + $tap_estimate + $macro_area) / 0.53}]
set die_width [expr {ceil(($core_area / $core_height + 2 * $margin) / 0.432) * 0.432}]
set core_width [expr {$die_width - 2 * $margin}]

# Macro row, west to east: sample pair, channel, pattern pair, channel, log,
# and an east channel for the log pins and the register interface.
set ram_width 16.72
set channel 9.0

# The M5 straps of the grid (pairs at 0.84 + 5.4k um, 0.312 um wide) must not
# cross a RAM's pin edge. There the grid's VIA45 onto the RAM's supply bar
# ends 39 nm from the router's M4 pin wires (M4.S.2). The row starts at the
# first position east of 60 um, on the 48 nm M5 grid, that keeps every pin
# edge 1 um clear of a strap pair.
proc strap_clearance {x} {
    set pitch 5.4
    set low [expr {$x - 0.78 - floor(($x - 0.78) / $pitch) * $pitch}]
    if {$low <= 0.312} {
        return 0.0
    }
    return [expr {min($low - 0.312, $pitch - $low)}]
}
set macro_west ""
for {set step 0} {$step < 120} {incr step} {
    set west [expr {60.0 + $step * 0.048}]
    set edges [list $west [expr {$west + 2 * $ram_width}] [expr {$west + 2 * $ram_width + $channel}] \
        [expr {$west + 4 * $ram_width + $channel}] [expr {$west + 5 * $ram_width + 2 * $channel}]]
    if {[tcl::mathfunc::min {*}[lmap edge $edges {strap_clearance $edge}]] >= 1.0} {
        set macro_west $west
        break
    }
}
if {$macro_west eq ""} {
    error "floorplan: no macro row position clears the M5 straps"
}
set macro_east [expr {$macro_west + 5 * $ram_width + 2 * $channel}]
if {$macro_east + 6.0 > $margin + $core_width} {
    error "floorplan: the macro row needs [expr {$macro_east + 6.0}] um"
}

set report [open $reports/floorplan_size.txt w]
puts $report [format "synthesized cell area %.1f um2" $cell_area]
puts $report [format "macro area %.1f um2" $macro_area]
puts $report [format "tap estimate %.1f um2" $tap_estimate]
puts $report [format "core needed %.1f um2" $core_area]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts $report [format "macro row from x = %.3f um" $macro_west]
close $report

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Pins of both RAM masters sit on their west edge, so R0 faces west and MY
# faces east. Each pair stands back to back with its pins facing out.
proc ram_instance {master_name path} {
    foreach inst [[ord::get_db_block] getInsts] {
        # Names flattened by synthesis keep their separators escaped.
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master_name && [string match $path $name]} {
            return [$inst getName]
        }
    }
    error "floorplan: no $master_name instance matches $path"
}

# Origins sit on the 48 nm M4 grid, below the core edge, so the RAM pins
# land on tracks.
proc on_track {value} {
    return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}
set macro_top [expr {$margin + $core_height}]
set ram_y [on_track [expr {$macro_top - 42.0}]]
set log_y [on_track [expr {$macro_top - 21.6}]]
set x $macro_west
foreach unit {u_capture u_pattern} {
    place_macro -macro_name [ram_instance fakeram_256x64 $unit/*bank0*] \
        -location [list $x $ram_y] -orientation R0
    set x [expr {$x + $ram_width}]
    place_macro -macro_name [ram_instance fakeram_256x64 $unit/*bank1*] \
        -location [list $x $ram_y] -orientation MY
    set x [expr {$x + $ram_width + $channel}]
}

# The log faces east, towards the register interface that reads it.
place_macro -macro_name [ram_instance fakeram7_128x64 u_log/*] \
    -location [list $x $log_y] -orientation MY

# ROWS AND TAPS
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 \
    -halo_width_y 1.0

# PINS
# ADC samples enter on the west face. Everything else meets the top's east
# strip on the east face.
set_io_pin_constraint -region left:* -pin_names {adc_data[*] adc_valid}
set_io_pin_constraint -region right:* -pin_names {clk rst_n rx_dec[*] rx_err[*] rx_valid rx_lock rx_phase[*]
    cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*] trig_in scan_en test_mode scan_in[*] scan_out[*]}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

write_db $results/2_floorplan.odb
