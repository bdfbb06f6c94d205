# After the lane's global route and its repairs: setup repaired again to a
# wider margin, then diodes beside the gates that the repairs put on the
# lane's input nets, hold cells for the most part, and beside any SRAM input
# left without one, then stronger drivers for the SRAM inputs whose slew
# came near the SRAM's limit (input_diodes.tcl), routed globally in
# increments; the guides are written again.
# With the diodes, sign-off read the lane's input paths up to 0.17 ns below
# the flow's final report (0.16 ns in the flow, -0.003 ns at sign-off, on
# snap_objects[47] to u_attr/pin_addr[2], where the net to the register
# read 44 fF against 27 fF without the diodes), beyond the stage's margin
# of SETUP_SLACK_MARGIN (0.15 ns); the repair here asks for 0.3 ns.
source [file join [file dirname [info script]] input_diodes.tcl]
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.3
detailed_placement
input_diodes::build_rows
input_diodes::port_gates
input_diodes::macros RM_IHPSG13_*
set resized [input_diodes::strengthen RM_IHPSG13_* 0.45]
input_diodes::finish a $resized
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_input_diodes.rpt
write_guides $::env(RESULTS_DIR)/route.guide
