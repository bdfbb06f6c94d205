# No signal or clock routing above Metal5, bond pad ports aside (LEVEL, ODB and EDIT optional)

set level [expr { [info exists ::env(LEVEL)] ? $::env(LEVEL) : "ingoda_chip" }]
set root [file normalize [file dirname [info script]]/..]
set odb_file [expr { [info exists ::env(ODB)] ? $::env(ODB) \
                       : "$root/build/$level/results/ihp-sg13g2/$level/base/6_final.odb" }]
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top_layer Metal5
set bond_master bondpad_70x70

set failures 0
proc fail { message } {
  incr ::failures
  if { $::failures <= 30 } {
    puts "FAIL $message"
  }
}

proc um { value } {
  format %.2f [ord::dbu_to_microns $value]
}

proc at_box { box } {
  return "([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]]) um"
}

# Database
# A DEF needs the views that the level's flow config reads.
if { ![file exists $odb_file] } {
  puts "FAIL no database $odb_file"
  exit 1
}
if { [file extension $odb_file] == ".def" } {
  read_lef $flow_home/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $flow_home/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
  if { $level == "ingoda_chip" } {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
    read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
    read_lef $flow_home/platforms/ihp-sg13g2/lef/$bond_master.lef
    read_lef $root/build/ingoda_lane/abstract/ingoda_lane.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  }
  read_def $odb_file
} else {
  read_db $odb_file
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "FAIL no block in $odb_file"
  exit 1
}
set limit [[[ord::get_db] getTech] findLayer $top_layer]
if { $limit == "NULL" } {
  puts "FAIL no layer $top_layer in the technology of $odb_file"
  exit 1
}
set top_level [$limit getRoutingLevel]
if { [info exists ::env(EDIT)] } {
  source $::env(EDIT)
}

proc above { layer } {
  expr { [$layer getRoutingLevel] > $::top_level }
}

proc supply { net } {
  expr { [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0 }
}

# Routed wires
# The wire is decoded opcode by opcode, because dbWireShapeItr has no Tcl
# binding and dbWirePathItr skips the router's patches (RECT). A patch's
# offsets from the last point are not reachable from Tcl either, so a patch
# is reported at that point.
set decoder [odb::dbWireDecoder]
proc check_wire { net } {
  set name [$net getName]
  set shapes 0
  set x 0
  set y 0
  set on_path 0
  $::decoder begin [$net getWire]
  while { 1 } {
    set opcode [$::decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                          $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      set on_path 0
    } elseif { $opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
      lassign [$::decoder getPoint] next_x next_y
      if { $on_path } {
        incr shapes
        set layer [$::decoder getLayer]
        if { [above $layer] } {
          fail "net $name: segment on [$layer getName] from ([um $x], [um $y]) to\
            ([um $next_x], [um $next_y]) um"
        }
      }
      set x $next_x
      set y $next_y
      set on_path 1
    } elseif { $opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] } {
      incr shapes
      set via [expr { $opcode == $odb::dbWireDecoder_VIA ? [$::decoder getVia] : [$::decoder getTechVia] }]
      if { [above [$via getTopLayer]] } {
        fail "net $name: via [$via getName] from [[$via getBottomLayer] getName] to\
          [[$via getTopLayer] getName] at ([um $x], [um $y]) um"
      }
    } elseif { $opcode == $odb::dbWireDecoder_RECT } {
      incr shapes
      set layer [$::decoder getLayer]
      if { [above $layer] } {
        fail "net $name: patch on [$layer getName] at ([um $x], [um $y]) um"
      }
    }
  }
  return $shapes
}

set nets 0
set wire_shapes 0
foreach net [$block getNets] {
  if { [supply $net] } {
    continue
  }
  incr nets
  if { [$net getWire] != "NULL" } {
    incr wire_shapes [check_wire $net]
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr wire_shapes
      if { [$box isVia] } {
        set via [expr { [$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if { [above $layer] } {
        fail "net [$net getName]: special wire on [$layer getName] at [at_box $box]"
      }
    }
  }
}

# Ports
# A port above Metal5 must lie wholly on a bond pad that abuts a pad cell
# whose pad pin is on the port's net. Supply ports belong to the grid and
# ring, which use the top metals, so only signal and clock ports count.
# Instance pins are the cells' own drawn metal and are not checked.
proc holds { outer inner } {
  expr { [$outer xMin] <= [$inner xMin] && [$outer yMin] <= [$inner yMin] &&
         [$outer xMax] >= [$inner xMax] && [$outer yMax] >= [$inner yMax] }
}

proc touches { first second } {
  expr { [$first xMin] <= [$second xMax] && [$second xMin] <= [$first xMax] &&
         [$first yMin] <= [$second yMax] && [$second yMin] <= [$first yMax] }
}

set bond_pads {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $bond_master } {
    lappend bond_pads $inst
  }
}

proc bond_pad_under { box } {
  foreach bond_pad $::bond_pads {
    if { [holds [$bond_pad getBBox] $box] } {
      return $bond_pad
    }
  }
  return ""
}

proc serves { bond_pad net } {
  foreach iterm [$net getITerms] {
    set pad [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "pad" && [[$pad getMaster] getName] != $::bond_master &&
         [touches [$bond_pad getBBox] [$pad getBBox]] } {
      return 1
    }
  }
  return 0
}

set ports 0
set supply_ports 0
set bond_terminals 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net != "NULL" && [supply $net] } {
    incr supply_ports
    continue
  }
  incr ports
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { $layer == "NULL" || ![above $layer] } {
        continue
      }
      set where "port [$bterm getName]: pin on [$layer getName] at [at_box $box]"
      if { $net == "NULL" } {
        fail "$where has no net"
        continue
      }
      set bond_pad [bond_pad_under $box]
      if { $bond_pad == "" } {
        fail "$where is not wholly on a bond pad"
      } elseif { ![serves $bond_pad $net] } {
        fail "$where lies on [$bond_pad getName], which serves no pad on net [$net getName]"
      } else {
        incr bond_terminals
      }
    }
  }
}

puts "$level: [$block getName] from $odb_file"
puts "$level: $nets signal and clock nets, $wire_shapes wire shapes, $ports signal and clock ports,\
  $supply_ports supply ports not judged"
if { $nets == 0 || $wire_shapes == 0 } {
  puts "FAIL top_layer $level: no routed signal or clock net in $odb_file"
  exit 1
}
if { $failures > 0 } {
  puts "FAIL top_layer $level: $failures shapes or pins above $top_layer,\
    $bond_terminals port pins on bond pads"
  exit 1
}
puts "PASS top_layer $level: $nets nets, $wire_shapes wire shapes, $bond_terminals port pins on bond pads,\
  nothing above $top_layer"
