# Before the lane's global route: antenna diodes beside the gates of the
# lane's inputs and beside its SRAM's inputs (input_diodes.tcl), so that the
# repairs of global routing see their load and the cells they pushed
source [file join [file dirname [info script]] input_diodes.tcl]
input_diodes::port_gates
input_diodes::macros RM_IHPSG13_*
input_diodes::finish w
