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
suppress_message STA 1212
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib] {
        read_liberty $lib
    }
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty [string map [list @CORNER@ $corner] $lib]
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
