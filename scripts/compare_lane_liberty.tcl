# Run as: CORNER=SS|TT|FF VIEWS_DIR=... PLATFORM_DIR=... WORK_DIR=...
#   sta -no_init -no_splash -exit scripts/compare_lane_liberty.tcl
# Writes WORK_DIR/flat_CORNER.tsv: derate, kind, port, value in ps, far end.
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set work $::env(WORK_DIR)

# DESIGN
suppress_msg 1212
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib]] 0]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_verilog $views/cdr_lane.v
link_design -no_black_boxes cdr_lane

# CONSTRAINTS
# The timing model was written from the functional SDC without its driving
# cells, so the copy read here drops them too.
file mkdir $work
set handle [open $views/cdr_lane_func.sdc]
set text [read $handle]
close $handle
set copy $work/cdr_lane_func_undriven.sdc
set handle [open $copy w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        puts $handle $line
    }
}
close $handle
read_sdc $copy
read_spef $views/cdr_lane.spef

# MEASURES
# Each value is put in the terms of the timing model's arc: setup is the data
# delay from the port less the capture clock latency plus the setup time,
# hold is the capture clock latency less the data delay plus the hold time,
# and clock to output is the arrival at the port after the clock edge.
set inputs {}
foreach port [all_inputs -no_clocks] {
    lappend inputs [get_full_name $port]
}
set outputs {}
foreach port [all_outputs] {
    lappend outputs [get_full_name $port]
}

proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

proc worst_check {paths} {
    foreach path_end $paths {
        if {[$path_end is_check]} {
            return $path_end
        }
    }
    return ""
}

proc measure {derate handle} {
    foreach name $::inputs {
        set port [get_ports $name]
        foreach {kind side} {setup max hold min} {
            set path_end [worst_check [find_timing_paths -from $port -path_delay $side -group_path_count 20 -sort_by_slack]]
            if {$path_end eq ""} {
                continue
            }
            set start [expr {[get_property [lindex [get_property $path_end points] 0] arrival] * 1e-12}]
            set delay [expr {[$path_end data_arrival_time] - $start}]
            set latency [$path_end target_clk_delay]
            set margin [$path_end margin]
            if {$kind eq "setup"} {
                set value [expr {$delay - $latency + $margin}]
            } else {
                set value [expr {$latency - $delay + $margin}]
            }
            puts $handle [join [list $derate $kind $name [ps $value] [get_full_name [$path_end pin]]] "\t"]
        }
    }
    foreach name $::outputs {
        set port [get_ports $name]
        foreach {kind side} {clock_to_output_max max clock_to_output_min min} {
            set path_end [lindex [find_timing_paths -to $port -path_delay $side] 0]
            if {$path_end eq "" || ![$path_end is_output_delay]} {
                continue
            }
            puts $handle [join [list $derate $kind $name [ps [$path_end data_arrival_time]] \
                [get_full_name [get_property $path_end startpoint]]] "\t"]
        }
    }

    # The latency report puts the earliest register clock pin in its first
    # column and the latest in its second.
    sta::redirect_string_begin
    report_clock_latency -clock clk
    set report [sta::redirect_string_end]
    set latency_file [open $::work/latency_${derate}_$::corner.txt w]
    puts $latency_file $report
    close $latency_file
    regexp {rise -> rise(.*?)fall -> fall} $report -> rise
    foreach line [split $rise "\n"] {
        if {[regexp {^(\s*)([-0-9.]+)\s+network latency (\S+)\s*$} $line -> indent value pin]} {
            set kind [expr {[string length $indent] < 6 ? "clock_tree_min" : "clock_tree_max"}]
            puts $handle [join [list $derate $kind clk $value $pin] "\t"]
        }
    }
}

set handle [open $work/flat_$corner.tsv w]
measure sdc $handle

# The timing model is built with the derates set aside, so the same paths
# are measured again without them.
unset_timing_derate
measure none $handle
close $handle
puts "compare_lane_liberty: wrote $work/flat_$corner.tsv"
