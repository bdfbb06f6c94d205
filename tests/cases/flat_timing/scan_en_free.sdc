# Functional mode with scan_en left free

source [file dirname [file normalize [info script]]]/../../../constraints/ingoda_chip/func.sdc
unset_case_analysis [get_ports scan_en]
