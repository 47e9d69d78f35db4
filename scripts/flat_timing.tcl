# Run as: CORNER=SS|FF SIGNOFF_MODE=func|shift sta -no_init -no_splash -exit scripts/flat_timing.tcl
# Paths may be moved with LANE_OUT, TOP_OUT, PLATFORM_DIR, SDC_FILE and WORK_DIR.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [setting CORNER ""]
set mode [setting SIGNOFF_MODE ""]
set lane_out [setting LANE_OUT build/signoff/cdr_lane]
set top_out [setting TOP_OUT build/signoff/turaco_cdr]
set platform [setting PLATFORM_DIR build/platform]
set sdc_file [setting SDC_FILE constraints/turaco_cdr.sdc]
set work [setting WORK_DIR /var/cache/turaco-cdr/checks/flat_timing]
set path_count [setting PATH_COUNT 5]
set lane_count 8
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "flat_timing: FAIL $message"
}

proc verdict {} {
    if {[llength $::failures] > 0} {
        puts "flat_timing: FAIL $::mode $::corner, [llength $::failures] failures"
        exit 1
    }
    puts "flat_timing: PASS $::mode $::corner"
    exit 0
}

if {$corner ni {SS FF}} {
    fail "CORNER must be SS or FF, not '$corner'"
    verdict
}
if {$mode ni {func shift}} {
    fail "SIGNOFF_MODE must be func or shift, not '$mode'"
    verdict
}

# INPUTS
set lane_netlist $lane_out/layout/final.v
set top_netlist $top_out/layout/final.v
set lane_spef $lane_out/parasitics/$corner.spef
set top_spef $top_out/parasitics/$corner.spef
foreach file [list $lane_netlist $top_netlist $lane_spef $top_spef $sdc_file] {
    if {![file isfile $file]} {
        fail "missing $file"
    }
}

set lib_dir $platform/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib]
    if {[llength $found] == 0} {
        fail "no $vt Liberty at $corner under $lib_dir"
    }
    lappend libraries {*}[lsort $found]
}

# The RAMs have a typical view only, which serves both corners.
foreach ram {fakeram_256x64 fakeram7_128x64} {
    if {![file isfile $lib_dir/$ram.lib]} {
        fail "missing $lib_dir/$ram.lib"
    }
    lappend libraries $lib_dir/$ram.lib
}
if {[llength $failures] > 0} {
    verdict
}

# CLOCK GATE VIEW
# In shift mode SE holds the ICG open, and the condition on its falling arc then
# disables the default arc, so OpenSTA passes no rising edge and every gated
# register goes untimed. Time against a run-time copy without that condition.
file mkdir $work/liberty
set timing_libraries {}
foreach lib $libraries {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
        lappend timing_libraries $lib
        continue
    }
    set copy $work/liberty/[file tail $lib]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    lappend timing_libraries $copy
}

# DESIGN
foreach lib $timing_libraries {
    read_liberty $lib
}
read_verilog $lane_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes turaco_cdr} message] || [catch {get_cells -quiet *}]} {
    fail "turaco_cdr did not link, each cell and module must have a definition"
    verdict
}

for {set index 0} {$index < $lane_count} {incr index} {
    set lane [get_cells -quiet u_lane$index]
    if {[llength $lane] != 1 || [get_property $lane ref_name] ne "cdr_lane"} {
        fail "u_lane$index is not an instance of cdr_lane"
    }
}
set lane_total [llength [get_cells -quiet -filter "ref_name == cdr_lane" *]]
if {$lane_total != $lane_count} {
    fail "$lane_total lane instances, not $lane_count"
}
if {[llength $failures] > 0} {
    verdict
}

# PARASITICS
# A layout with slashes in its flat names is written with another divider,
# which the reader must be told.
proc read_parasitics {} {
    foreach {spef path} [list $::top_spef ""] {
        read_one $spef $path
    }
    for {set index 0} {$index < $::lane_count} {incr index} {
        read_one $::lane_spef u_lane$index
    }
}

proc read_one {spef path} {
    set divider /
    set handle [open $spef]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $handle
    sta::set_path_divider $divider
    if {$path eq ""} {
        set status [catch {read_spef $spef} message]
    } else {
        set status [catch {read_spef -path $path $spef} message]
    }
    sta::set_path_divider /
    if {$status} {
        fail "read_spef $spef $path: $message"
    }
}

read_parasitics

# CONSTRAINTS
# The SDC sets port loads after the first read of the parasitics, so they are
# read again once it is in. Note that its port budgets count from the mean
# clock arrival over every register of the flat design, lanes included, and
# not over the top's own registers as in the top's sign-off run.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {[catch {source $sdc_file} message]} {
    fail "SDC $sdc_file: $message"
    verdict
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
read_parasitics

# ANNOTATION
# A driver whose net has no load has no wire to extract, so it is counted apart.
proc has_load {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] > 0} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {[llength $net] == 0 || $net eq "NULL"} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $loads] + [llength $outputs] > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $work/annotation_${mode}_$corner.txt w]
puts $handle $annotation
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
    fail "report_parasitic_annotation gave no driver counts"
}
set section ""
set missing {}
set unloaded 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
        set section [expr {$partial eq "" ? "unannotated" : "partial"}]
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
        continue
    }
    if {$section eq "unannotated" && ![has_load $name]} {
        incr unloaded
        continue
    }
    lappend missing "$section $name"
}
puts "flat_timing: $unloaded drivers without a load have no parasitics, as expected"
if {[llength $missing] > 0} {
    fail "[llength $missing] loaded drivers are unannotated or partly annotated, listed in $work/annotation_${mode}_$corner.txt"
    puts [join [lrange $missing 0 19] "\n"]
}

# ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
    fail "unconstrained endpoints"
    puts [join [lrange [split $unconstrained "\n"] 0 20] "\n"]
}

# SLACK
set unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    if {$worst > 1e29} {
        fail "no $check path was timed"
        continue
    }
    puts [format "flat_timing: %s %s %s WNS %s %s TNS %s %s" $mode $corner $check \
        [sta::format_time $worst 1] $unit [sta::format_time $total 1] $unit]
    if {$worst < 0} {
        fail "$check slack [sta::format_time $worst 1] $unit"
    }
}

puts "\nWORST SETUP PATHS ($mode, $corner)"
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded -digits 1
puts "\nWORST HOLD PATHS ($mode, $corner)"
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded -digits 1

verdict
