# Hold slack at FF of every endpoint of a top or lane database, one line an
# endpoint (the sta "end" format), as a stage of the flow sees it.
# Usage, with a level's route settings in the environment (as make sets them):
#   DB=<odb> OUT=<report> [SPEF=<spef>] openroad -no_init -exit scripts/hold_slack.tcl
# Without SPEF the parasitics are the placement estimate of the tree stage
# (clock wires on M5); with it, the extracted ones, read before the
# constraints as the ECO and sign-off do.
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    choose_cells
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_checks -path_delay min -corner FF -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $::env(OUT)
