# Sourced by every OpenROAD stage. CORNER is SS, TT or FF (default SS).
set platform $::env(PLATFORM_DIR)
set corner SS
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corner $::env(CORNER)
}

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# TIMING VIEWS
# CORNERS names several corners for the repair stages, which then read each
# library set under its own corner. Other stages read CORNER alone.
suppress_message STA 1212
set lib_dir $platform/lib/NLDM
set corners $corner
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    set corners $::env(CORNERS)
    define_corners {*}$corners
}
foreach lib_corner $corners {
    set corner_flag {}
    if {[llength $corners] > 1} {
        set corner_flag [list -corner $lib_corner]
    }
    # The kit has two dates of some fast libraries. The older one matches
    # the slow and typical sets.
    foreach vt {LVT RVT SLVT} {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            set files [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${lib_corner}_nldm_2*.lib]]
            read_liberty {*}$corner_flag [lindex $files 0]
        }
    }
    foreach lib $::env(MACRO_LIBS) {
        read_liberty {*}$corner_flag [string map [list @CORNER@ $lib_corner] $lib]
    }
}

# CELL CHOICE
# RVT is read for the clock gate wrapper alone. SLVT stays out until timing
# needs it. Each stage calls this once the design is linked.
proc choose_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_R}
    if {!([info exists ::env(ALLOW_SLVT)] && $::env(ALLOW_SLVT))} {
        set_dont_use {*_SL}
    }
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# REPAIR_DESIGN_MARGIN (percent) tightens the slew and capacitance limits that
# repair_design works to, so that later detours of the route stay within them.
proc design_repair {} {
    set margin 0
    if {[info exists ::env(REPAIR_DESIGN_MARGIN)] && $::env(REPAIR_DESIGN_MARGIN) ne ""} {
        set margin $::env(REPAIR_DESIGN_MARGIN)
    }
    repair_design -slew_margin $margin -cap_margin $margin
}

