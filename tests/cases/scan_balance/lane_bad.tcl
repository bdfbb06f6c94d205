# Stitched lane with chain 2 cut, 20 flops of chain 5 bypassed, chain 6
# joined onto chain 3, and one flop of chain 0 off the scan enable
proc chain_flops { k count } {
  set flops {}
  set net [start_net $k]
  while { [llength $flops] < $count } {
    set flop [lindex [successors $net $k] 0 1]
    lappend flops $flop
    set net [output_net $flop Q]
  }
  return $flops
}

proc scan_input { flop net } {
  set pin [$flop findITerm SCD]
  $pin disconnect
  if { $net != "NULL" } {
    $pin connect $net
  }
}

# chain 2 cut after its tenth flop
scan_input [lindex [chain_flops 2 11] 10] NULL

# chain 5 skips its flops 11 to 30
set chain [chain_flops 5 31]
scan_input [lindex $chain 10] NULL
scan_input [lindex $chain 30] [output_net [lindex $chain 9] Q]

# flop 20 of chain 6 fed from flop 10 of chain 3
set donor [lindex [chain_flops 3 10] 9]
scan_input [lindex [chain_flops 6 20] 19] [output_net $donor Q]

# flop 5 of chain 0 shifts only when a tie cell says so
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] bad_scan_enable_tie]
set tie_net [odb::dbNet_create $block bad_scan_enable]
[$tie findITerm L_LO] connect $tie_net
set enable_pin [[lindex [chain_flops 0 5] 4] findITerm SCE]
$enable_pin disconnect
$enable_pin connect $tie_net
