# Run as: yosys -c flow/synth.tcl, with the settings that make exports.
yosys -import

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# LIBRARIES
set lib_dir $platform/lib/NLDM
set map_libs [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The clock gate wrapper instantiates the RVT ICG cell by name.
set cell_libs [concat $map_libs [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]]
foreach lib $cell_libs {
    read_liberty -lib -overwrite $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty -lib -overwrite $lib
}

# Flops map to DFFHQN, the only plain flop with a scan twin (SDFH).
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
    lappend dont_use -dont_use $pattern
}

# SOURCES
foreach file $::env(RTL_FILES) {
    read_verilog -defer -sv $file
}
hierarchy -check -top $design

# A hardened partition stands in the netlist as a black box.
foreach module $::env(SYNTH_BLACKBOXES) {
    blackbox $module
}
hierarchy -check -top $design

# COARSE SYNTHESIS
scratchpad -set flatten.separator /
# Units above the size threshold keep their own module, so ABC maps each of
# them against the full period.
synth -top $design -run :fine
if {$::env(SYNTH_KEEP_MIN_COST) > 0} {
    # The size estimate needs a cost on every library cell, so each gets its
    # area in NAND2 equivalents. A RAM counts nothing, so that its wrapper
    # is flattened into the unit that uses it.
    set nand_area [rtlil::get_attr -mod -string NAND2xp33_ASAP7_75t_L area]
    foreach cell [tee -q -s result.string select -list-mod =A:area] {
        set area [rtlil::get_attr -mod -string $cell area]
        set cost [expr {int($area / $nand_area)}]
        if {[string match fakeram* $cell]} {
            set cost 0
        }
        rtlil::set_attr -mod -uint $cell gate_cost_equivalent $cost
    }
    keep_hierarchy -min_cost $::env(SYNTH_KEEP_MIN_COST)
}
synth -top $design -flatten -noabc -run coarse:fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -run fine:

chformal -remove
delete t:\$print
renames -wire
opt -purge

# FLOPS AND LOGIC
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

set constraints $results/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set abc_libs {}
foreach lib $map_libs {
    lappend abc_libs -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs {*}$dont_use \
    -constr $constraints -D $::env(CLOCK_PERIOD)

# CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# REPORTS
tee -o $reports/synth_check.txt check
set stat_libs {}
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
    lappend stat_libs -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
