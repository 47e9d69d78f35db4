# WIDE BRANCHES
# Far buffers moved to the nearest branch of their level can pile onto one
# net: on the seventh pass one BUFx12 in the strip drove 36 buffers over
# 130 um, with 178 ps of slew at its far end, and its registers came 50 ps
# after those of the other branches. A branch net that reaches farther than
# SPAN gets one buffer for each group of its loads within SPAN / 2 of each
# other, so every load keeps the same depth below the branch.
proc split_wide_branches {span} {
    set block [ord::get_db_block]
    set wide {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $driver in $::hand_built} {
            continue
        }
        set loads {}
        set branch 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "POWER"} {
                continue
            }
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set branch 0
                break
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $y $x $iterm]
        }
        if {!$branch || [llength $loads] < 4} {
            continue
        }
        set ys [lmap load $loads {lindex $load 0}]
        set xs [lmap load $loads {lindex $load 1}]
        set reach [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]
            + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        if {$reach > $span} {
            lappend wide [list $net $loads $reach]
        }
    }

    set added 0
    foreach entry $wide {
        lassign $entry net loads reach
        set groups {}
        set group {}
        foreach load [lsort -integer -index 0 $loads] {
            if {[llength $group] && [lindex $load 0] - [lindex $group 0 0] > $span / 2} {
                lappend groups $group
                set group {}
            }
            lappend group $load
        }
        lappend groups $group
        foreach group $groups {
            set x 0
            set y 0
            foreach load $group {
                incr y [lindex $load 0]
                incr x [lindex $load 1]
            }
            set name clock_branch_[incr added]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
            set output [odb::dbNet_create $block ${name}_out]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            $buffer setSourceType TIMING
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $output
            }
        }
        puts "cts: [$net getName] reached [format %.0f [ord::dbu_to_microns $reach]] um, [llength $loads] loads in [llength $groups] branches"
    }
    return $added
}
