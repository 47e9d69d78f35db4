set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/6_1_groute.odb
choose_cells
read_sdc $::env(SDC_FILE)

# DETAILED ROUTE
# DROUTE_END_ITER bounds the router's own iterations. The top's last few
# violations stayed put through its stubborn-tile iterations, so the top
# stops early and reroutes the nets that they touch.
set top_layer $::env(TOP_ROUTING_LAYER)
set end_iter 64
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
    set end_iter $::env(DROUTE_END_ITER)
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $reports/droute_drc.rpt \
    -droute_end_iter $end_iter -verbose 1

# LEFT VIOLATIONS
# Each round takes the wires off every signal net that a marker names and
# routes them again from their guides.
proc marker_nets {} {
    set block [ord::get_db_block]
    set net_type [[lindex [$block getNets] 0] getObjectType]
    set category [$block findMarkerCategory DRC]
    set nets {}
    if {$category eq "NULL"} {
        return $nets
    }
    foreach marker [$category getAllMarkers] {
        foreach source [$marker getSources] {
            if {[$source getObjectType] == $net_type && ![$source isSpecial]} {
                dict set nets [$source getName] $source
            }
        }
    }
    return [dict values $nets]
}

proc marker_count {} {
    set category [[ord::get_db_block] findMarkerCategory DRC]
    if {$category eq "NULL"} {
        return 0
    }
    return [llength [$category getAllMarkers]]
}

set round 0
set rounds [expr {[info exists ::env(DROUTE_REROUTE_ROUNDS)] ? $::env(DROUTE_REROUTE_ROUNDS) : 0}]
while {$round < $rounds && [marker_count] > 0} {
    incr round
    set nets [marker_nets]
    puts "droute: round $round, [marker_count] markers, rerouting [llength $nets] nets"
    if {[llength $nets] == 0} {
        break
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -output_drc $reports/droute_drc_round$round.rpt \
        -droute_end_iter $end_iter -verbose 1
}
puts "droute: [marker_count] markers left"

# ANTENNAS
# A repair after detailed routing adds diodes and reroutes their nets.
if {[check_antennas -report_file $reports/droute_antenna.txt] > 0} {
    repair_antennas -iterations 3 -ratio_margin 10
    detailed_route -output_drc $reports/droute_drc_antenna.rpt \
        -droute_end_iter $end_iter -verbose 1
    check_antennas -report_file $reports/droute_antenna_final.txt
}

# FILL
# Each threshold flavour has its own implant, so gaps beside RVT and SLVT
# cells take fill of their own flavour.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
write_db $results/6_2_route.odb
