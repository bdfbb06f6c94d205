# After the lane's global route and its repairs: antenna diodes beside the
# gates of the lane's inputs and beside its SRAM's inputs (input_diodes.tcl),
# routed globally in increments; the guides are written again
source [file join [file dirname [info script]] input_diodes.tcl]
global_route -start_incremental
input_diodes::port_gates
input_diodes::macros RM_IHPSG13_*
input_diodes::finish
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_input_diodes.rpt
write_guides $::env(RESULTS_DIR)/route.guide
