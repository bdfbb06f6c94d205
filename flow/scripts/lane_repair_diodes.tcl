# After the lane's global route and its repairs: diodes beside the gates that
# the repairs put on the lane's input nets, hold cells for the most part,
# and beside any SRAM input left without one, then stronger drivers for the
# SRAM inputs whose slew came near the SRAM's limit (input_diodes.tcl),
# routed globally in increments; the guides are written again
source [file join [file dirname [info script]] input_diodes.tcl]
global_route -start_incremental
input_diodes::port_gates
input_diodes::macros RM_IHPSG13_*
set resized [input_diodes::strengthen RM_IHPSG13_* 0.45]
input_diodes::finish a $resized
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_input_diodes.rpt
write_guides $::env(RESULTS_DIR)/route.guide
