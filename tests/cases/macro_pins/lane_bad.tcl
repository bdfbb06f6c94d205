# Lane SRAM with a gate on an address pin and on a read-data pin, a mask bit
# tied low and its BIST clock on a buffered copy of the clock
set db [ord::get_db]
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_1P_* [[$inst getMaster] getName]] } {
    set sram $inst
  }
}

proc new_cell { master name } {
  odb::dbInst_create $::block [$::db findMaster $master] $name
}

proc move_pin { iterm name } {
  set net [odb::dbNet_create $::block $name]
  $iterm disconnect
  $iterm connect $net
  return $net
}

# address bit through a NAND gate
set address [$sram findITerm {A_ADDR[0]}]
set register_net [$address getNet]
set gate [new_cell sg13g2_nand2_1 bad_address_gate]
[$gate findITerm A] connect $register_net
[$gate findITerm B] connect $register_net
[$gate findITerm Y] connect [move_pin $address bad_address]

# read-data bit into an inverter as well as its register
set inverter [new_cell sg13g2_inv_1 bad_read_load]
[$inverter findITerm A] connect [[$sram findITerm {A_DOUT[1]}] getNet]

# mask bit tied low
set tie [new_cell sg13g2_tielo bad_mask_tie]
[$tie findITerm L_LO] connect [move_pin [$sram findITerm {A_BM[2]}] bad_mask]

# BIST clock behind its own buffer
set clock_buffer [new_cell sg13g2_buf_1 bad_bist_clock_buffer]
[$clock_buffer findITerm A] connect [[$sram findITerm A_CLK] getNet]
[$clock_buffer findITerm X] connect [move_pin [$sram findITerm A_BIST_CLK] bad_bist_clock]
