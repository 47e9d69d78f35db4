source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
read_db $results/2_floorplan.odb
choose_cells
read_sdc $::env(SDC_FILE)

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 in the west column and the east strip, upright M7
# straps over everything, and dense M8 and M9 above them, since the top
# routes no signal there. Sign-off loads each lane pin at its midpoint, so
# an M7 pair straddles the lanes' centre line, read from the placed lanes:
# the offset puts the pair's midpoint on the line, rounded down to the
# 64 nm M7 track pitch (the offset is to the centre of the pair's first
# strap). M9 stands 6.4 um apart, so a 16 um bump pad always lands on two
# or three straps.
set m7_width 0.544
set m7_spacing 0.8
set m7_pitch 10.8
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cdr_lane"} {
        set bb [$inst getBBox]
        lappend centres [expr {([$bb xMin] + [$bb xMax]) / 2}]
    }
}
if {[llength $centres] != 8 || [llength [lsort -unique $centres]] != 1} {
    error "pdn: expected eight lanes on one centre line, found $centres"
}
set centre_um [expr {[lindex $centres 0] / double($dbu)}]
set core_x_um [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first [expr {$centre_um - ($m7_width + $m7_spacing) / 2.0 - $core_x_um}]
set first [expr {$first - floor($first / $m7_pitch) * $m7_pitch}]
set m7_offset [format %.3f [expr {floor($first / 0.064 + 1e-6) * 0.064}]]
puts "pdn: lanes' centre line x = $centre_um um, M7 offset $m7_offset um"
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.0

# Stacked V6 cuts stand 66 nm apart by default, which breaks the deck's
# 45 nm spacing. The 78 nm pitch leaves 46 nm.
# Each rail meets a strap through one cut a layer: seven cuts a layer made
# 0.5 um long M3 bars across the vertical M3 tracks under every strap, every
# 0.54 um, and the third pass's last routing violations and its ECO's pin
# without access point all lay beside them. A crossing carries the rail
# current of 10.8 um of one row, a few tens of microamperes.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 1
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
# The lanes' M6 pins meet the M7 straps at every crossing.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells cdr_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/3_pdn.odb
