# Functional mode with core_clk cut from 8.51 ns to 2 ns

source [file dirname [file normalize [info script]]]/../../../constraints/ingoda_chip/func.sdc
create_clock -name core_clk -period 2.0 [get_ports core_clk]
