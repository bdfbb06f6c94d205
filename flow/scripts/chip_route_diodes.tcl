# After the chip's global route and its repairs: antenna diodes beside the
# FIFO SRAMs' inputs, then stronger drivers for the SRAM inputs whose slew
# came near the SRAMs' limit (input_diodes.tcl), routed globally in
# increments; the guides are written again. The lanes' edges have their
# diodes from the chip's step before global routing (lane_diodes.tcl).
source [file join [file dirname [info script]] input_diodes.tcl]
global_route -start_incremental
input_diodes::macros RM_IHPSG13_*
set resized [input_diodes::strengthen RM_IHPSG13_* 0.45]
input_diodes::finish w $resized
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_input_diodes.rpt
write_guides $::env(RESULTS_DIR)/route.guide
