# Run as: LEVEL=... VIEWS_DIR=... PLATFORM_DIR=... MACRO_LEFS=... MACRO_LIBS=...
#   openroad -no_init -no_splash -exit scripts/readback_ports.tcl
set level $::env(LEVEL)
set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set failures 0

proc fail {message} {
    incr ::failures
    puts "readback_ports: FAIL $::level: $message"
}

proc verdict {} {
    if {$::failures > 0} {
        puts "readback_ports: FAIL $::level, $::failures failures"
        exit 1
    }
    puts "readback_ports: PASS $::level"
    exit 0
}

foreach file [list $views/$level.lef $views/$level.v] {
    if {![file isfile $file]} {
        fail "missing $file"
    }
}
foreach corner {SS TT FF} {
    if {![file isfile $views/${level}_$corner.lib]} {
        fail "missing $views/${level}_$corner.lib"
    }
}
if {$failures > 0} {
    verdict
}

# PHYSICAL VIEWS
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_lef $views/$level.lef

# NETLIST
# The netlist links against the slow cell libraries. The level's own Liberty
# is read after the link, so that its cell can't stand in for the module.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib]] 0]
    }
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty [string map {@CORNER@ SS} $lib]
}
read_verilog $views/$level.v
if {[catch {link_design $level} message]} {
    fail "$level did not link: $message"
    verdict
}

# PORTS
# Every signal port of the netlist must be a pin of the LEF macro and of the
# Liberty cell at each corner, in the same direction, and no more. The
# timing model lists the LEF's supply pins as plain inputs, so they are left
# out.
proc direction {name} {
    return [string tolower [string map {INOUT inout INPUT input OUTPUT output} $name]]
}

set netlist_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    dict set netlist_ports [$bterm getName] [direction [$bterm getIoType]]
}

set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $level]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    fail "the LEF view has no macro $level"
    verdict
}
if {![$master isBlock]} {
    fail "macro $level is of class [$master getType], not BLOCK"
}
set lef_ports {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
        continue
    }
    dict set lef_ports [$mterm getName] [direction [$mterm getIoType]]
}
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts [format "readback_ports: %s LEF macro %s, class %s, %.3f x %.3f um, %d signal pins" \
    $level [$master getName] [$master getType] [expr {[$master getWidth] / $microns}] \
    [expr {[$master getHeight] / $microns}] [dict size $lef_ports]]

proc compare {what ports} {
    set extra {}
    set missing {}
    set turned {}
    dict for {name dir} $::netlist_ports {
        if {![dict exists $ports $name]} {
            lappend missing $name
        } elseif {[dict get $ports $name] ne $dir} {
            lappend turned "$name ([dict get $ports $name], netlist $dir)"
        }
    }
    dict for {name dir} $ports {
        if {![dict exists $::netlist_ports $name]} {
            lappend extra $name
        }
    }
    if {[llength $missing] > 0} {
        fail "$what lacks [llength $missing] netlist ports: [lrange $missing 0 9]"
    }
    if {[llength $extra] > 0} {
        fail "$what has [llength $extra] pins the netlist lacks: [lrange $extra 0 9]"
    }
    if {[llength $turned] > 0} {
        fail "$what turns [llength $turned] ports around: [lrange $turned 0 9]"
    }
    if {[llength $missing] + [llength $extra] + [llength $turned] == 0} {
        puts "readback_ports: $::level $what matches the netlist's [dict size $::netlist_ports] ports"
    }
}

compare "LEF macro" $lef_ports

foreach corner {SS TT FF} {
    set library [read_liberty $views/${level}_$corner.lib]
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {[llength $cell] == 0} {
        fail "${level}_$corner.lib has no cell $level in library ${level}_$corner"
        continue
    }
    set lib_ports {}
    foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
        if {[$pin is_bus] || [get_property $pin name] in $supplies} {
            continue
        }
        dict set lib_ports [get_property $pin name] [get_property $pin direction]
    }
    compare "Liberty cell at $corner" $lib_ports
}

verdict
