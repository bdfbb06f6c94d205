# Routes of the patched chip, with the release's router settings

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_eco_place.odb 5_1_eco_place.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Every signal wire goes and the router lays them all again
# A routed database read from disk cannot be routed in part: the router
# does not read back its own wires at the SRAM and port pins, which lie off
# its grid (DRT-1010), and stops with DRT-0206 when only the changed nets
# are taken out (runs/route_eco_trial.rst). The clock tree's cells and
# places stay; its wires are routed again like the rest.
set wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco route: $wires wires removed"

# Global route
source $::env(FASTROUTE_TCL)
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
global_route -congestion_report_file $::env(REPORTS_DIR)/5_2_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Detailed route and antenna rounds, as in the release
set all_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_route_drc.rpt -verbose 1]
append_env_var all_args dbProcessNode -db_process_node 1
append_env_var all_args OR_SEED -or_seed 1
append_env_var all_args OR_K -or_k 1
append_env_var all_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var all_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var all_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var all_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var all_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$all_args

if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set rounds 1
  if {[repair_antennas]} {
    detailed_route {*}$all_args
  }
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$all_args
    incr rounds
  }
}
source $::env(POST_DETAIL_ROUTE_TCL)
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log
if {![design_is_routed]} {
  error "eco route: nets left unrouted"
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "eco route: the router left $violations violations"
}

# Fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_eco_place.sdc $::env(RESULTS_DIR)/5_route.sdc
