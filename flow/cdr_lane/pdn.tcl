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

# CORE GRID
# Rails on M1 and M2, upright M5 straps, and M6 straps that the top meets
# from M7, so the lane pins are on M6.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# RAM GRID
# The RAM supply pins are M4 bars across the whole macro. The core M5 straps
# pass over them and drop a via at each crossing.
define_pdn_grid -name rams -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/3_pdn.odb
