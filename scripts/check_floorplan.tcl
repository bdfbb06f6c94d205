# Floorplan rules on a placed level (LEVEL; ODB, SETTINGS and EDIT optional)

set level $::env(LEVEL)
set root [file normalize [file dirname [info script]]/..]
set results $root/build/$level/results/ihp-sg13g2/$level/base
set odb_file [expr { [info exists ::env(ODB)] ? $::env(ODB) : "$results/3_place.odb" }]
set settings_file [expr { [info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$root/flow/$level/config.mk" }]

# Targets
set keepout_target 20.0
set start_utilization_target 56.0
set start_utilization_tolerance 1.5
set routing_layers_target {Metal2 Metal5}
set lane_supply_layer TopMetal1
set pad_counts_target {s 17 w 18 n 19 e 18}
set core_pairs_target {s 2 w 1 n 1 e 1}
set io_pairs_target {s 1 w 1 n 2 e 2}
set pad_signals_target {
  s {core_clk rst_n spi_sclk spi_cs_n spi_mosi spi_miso test_mode scan_en bist_done bist_fail irq}
  w {in_clk in_valid in_afull in_data0 in_data1 in_data2 in_data3 in_data4 in_data5 in_data6
     in_data7 in_data8 in_data9 in_data10}
  n {in_data11 in_data12 in_data13 in_data14 in_data15 out_data8 out_data9 out_data10 out_data11
     out_data12 out_data13 out_data14 out_data15}
  e {out_clk out_clk_fwd out_valid out_pause out_data0 out_data1 out_data2 out_data3 out_data4
     out_data5 out_data6 out_data7}
}

set failures 0
proc fail { message } {
  incr ::failures
  puts "FAIL $message"
}
proc pass { message } {
  puts "ok   $message"
}
proc um { value } {
  ord::dbu_to_microns $value
}

# Settings
set settings [dict create]
set channel [open $settings_file]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $channel
proc setting { name } {
  if { ![dict exists $::settings $name] } {
    fail "setting $name is missing from $::settings_file"
    return ""
  }
  dict get $::settings $name
}

if { ![file exists $odb_file] } {
  fail "no placed database $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if { [info exists ::env(EDIT)] } {
  source $::env(EDIT)
}
set core [$block getCoreArea]
set die [$block getDieArea]

# Routing layers
set routing_layers [list [setting MIN_ROUTING_LAYER] [setting MAX_ROUTING_LAYER]]
if { $routing_layers != $routing_layers_target } {
  fail "routing layers $routing_layers, target $routing_layers_target"
} else {
  pass "routing layers $routing_layers"
}

# Keep-outs
# No standard cell may come closer to a macro or lane than the keep-out,
# except across the core edge, where there are no rows anyway.
set keepout [setting MACRO_KEEPOUT]
if { $keepout == "" || $keepout < $keepout_target } {
  fail "macro keep-out '$keepout' um, target $keepout_target um"
}
proc macros_of { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return $found
}
set macros [macros_of *]
set margin [ord::microns_to_dbu $keepout_target]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set zone [$macro getBBox]
    if { [$box xMax] > [$zone xMin] - $margin && [$box xMin] < [$zone xMax] + $margin &&
         [$box yMax] > [$zone yMin] - $margin && [$box yMin] < [$zone yMax] + $margin } {
      incr intruders
      if { $intruders <= 5 } {
        fail "cell [$inst getName] lies within $keepout_target um of [$macro getName]"
      }
    }
  }
}
if { $intruders == 0 } {
  pass "no cell within $keepout_target um of [llength $macros] macros"
} elseif { $intruders > 5 } {
  fail "[expr { $intruders - 5 }] more cells inside keep-outs"
}

# Macros legal: inside the die, on the manufacturing grid, apart
set grid [$tech getManufacturingGrid]
set illegal 0
foreach macro $macros {
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
       [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fail "macro [$macro getName] is not inside the die"
    incr illegal
  }
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro [$macro getName] at ([um $x], [um $y]) is not on the manufacturing grid"
    incr illegal
  }
  foreach other $macros {
    if { $other == $macro || [$other getName] < [$macro getName] } {
      continue
    }
    set zone [$other getBBox]
    if { [$box xMax] > [$zone xMin] && [$box xMin] < [$zone xMax] &&
         [$box yMax] > [$zone yMin] && [$box yMin] < [$zone yMax] } {
      fail "macros [$macro getName] and [$other getName] overlap"
      incr illegal
    }
  }
}
if { $illegal == 0 } {
  pass "[llength $macros] macros inside the die, on the grid and apart"
}

# Supply pins
# Every power and ground pin of every instance must be on a supply net.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr unconnected
      if { $unconnected <= 5 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { $unconnected == 0 } {
  pass "every supply pin on a supply net"
} elseif { $unconnected > 5 } {
  fail "[expr { $unconnected - 5 }] more supply pins unconnected"
}

# Area of standard cells and macros in one block
proc block_areas { block } {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } elseif { [$master isCore] && ![$master isFiller] } {
      set cells [expr { $cells + $area }]
    }
  }
  list $cells $macros
}

proc core_area_um2 { block } {
  set box [$block getCoreArea]
  expr { [um [$box dx]] * [um [$box dy]] }
}

proc check_orientation { inst target } {
  set orientation [$inst getOrient]
  if { $orientation != $target } {
    fail "[$inst getName] in $orientation, target $target"
  } else {
    pass "[$inst getName] in $orientation"
  }
}

proc check_flush { inst edges } {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set die [[ord::get_db_block] getDieArea]
  foreach edge $edges {
    switch $edge {
      west { set gap [expr { min([$box xMin] - [$core xMin], [$box xMin] - [$die xMin]) }] }
      east { set gap [expr { min([$core xMax] - [$box xMax], [$die xMax] - [$box xMax]) }] }
      north { set gap [expr { min([$core yMax] - [$box yMax], [$die yMax] - [$box yMax]) }] }
    }
    if { $gap > [ord::microns_to_dbu 0.48] } {
      fail "[$inst getName] stands [um $gap] um off the $edge edge"
    }
  }
}

if { $level == "ingoda_lane" } {

  # Attribute SRAM in the north-west corner, pins facing the logic strip
  set srams [macros_of RM_IHPSG13_1P_*]
  if { [llength $srams] != 1 } {
    fail "[llength $srams] attribute SRAMs, target 1"
  }
  foreach sram $srams {
    check_orientation $sram R0
    check_flush $sram {west north}
  }

  # Signal pins on the east edge and the signal layers, supply pins on TopMetal1
  set top_routing_level [[$tech findLayer [lindex $routing_layers_target 1]] getRoutingLevel]
  set off_side 0
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if { [$bterm getSigType] in {POWER GROUND} } {
        foreach shape [$bpin getBoxes] {
          if { [[$shape getTechLayer] getName] != $lane_supply_layer } {
            fail "supply pin [$bterm getName] on [[$shape getTechLayer] getName], target $lane_supply_layer"
          }
        }
        continue
      }
      incr signal_pins
      foreach shape [$bpin getBoxes] {
        if { [[$shape getTechLayer] getRoutingLevel] > $top_routing_level } {
          fail "pin [$bterm getName] on [[$shape getTechLayer] getName], above the signal layers"
        }
      }
      if { [$box xMax] != [$die xMax] } {
        incr off_side
        if { $off_side <= 5 } {
          fail "pin [$bterm getName] at x [um [$box xMin]], not on the east edge"
        }
      }
    }
  }
  if { $off_side == 0 } {
    pass "$signal_pins signal pins on the east edge"
  }

  # Standard-cell utilization of the rows, at most the placement density
  lassign [block_areas $block] cell_area macro_area
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr { $row_area + [um [$box dx]] * [um [$box dy]] }]
  }
  set row_utilization [expr { $cell_area / $row_area }]
  set density [setting PLACE_DENSITY]
  if { $row_utilization > $density } {
    fail [format "cells fill %.1f%% of the rows, above the placement density %.2f" \
      [expr { 100 * $row_utilization }] $density]
  } else {
    pass [format "cells fill %.1f%% of the rows (density %.2f), %.1f%% of the core with the SRAM" \
      [expr { 100 * $row_utilization }] $density \
      [expr { 100 * ($cell_area + $macro_area) / [core_area_um2 $block] }]]
  }

} elseif { $level == "ingoda_chip" } {

  # Square die
  if { [$die dx] != [$die dy] } {
    fail "die [um [$die dx]] x [um [$die dy]] um is not square"
  } else {
    pass "die [um [$die dx]] um square"
  }

  # FIFO sandwiches: R0 above MX, in the top corners
  foreach {fifo edge} {u_span_fifo west u_out_fifo east} {
    set pair {}
    foreach inst [macros_of RM_IHPSG13_2P_*] {
      if { [string match *${fifo}* [$inst getName]] } {
        lappend pair [list [[$inst getBBox] yMin] $inst]
      }
    }
    set pair [lmap entry [lsort -integer -decreasing -index 0 $pair] { lindex $entry 1 }]
    if { [llength $pair] != 2 } {
      fail "[llength $pair] $fifo macros, target 2"
      continue
    }
    check_orientation [lindex $pair 0] R0
    check_orientation [lindex $pair 1] MX
    check_flush [lindex $pair 0] [list $edge north]
    check_flush [lindex $pair 1] [list $edge]
  }

  # Lanes flush with the west and east core edges, east copies mirrored
  set centre [expr { ([$core xMin] + [$core xMax]) / 2 }]
  set lanes [macros_of ingoda_lane]
  foreach lane $lanes {
    set box [$lane getBBox]
    if { [$box xMax] <= $centre } {
      check_orientation $lane R0
      check_flush $lane west
    } else {
      check_orientation $lane MY
      check_flush $lane east
    }
  }

  # Starting utilization
  # Standard cells of both levels as synthesized, with scan flops and
  # without ABC's buffers, every lane copy and every SRAM, over the core.
  set floorplans {}
  foreach name {ingoda_chip ingoda_lane} {
    set path $root/build/$name/results/ihp-sg13g2/$name/base/2_1_floorplan.odb
    if { ![file exists $path] } {
      fail "no $path for the starting utilization"
      continue
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    dict set floorplans $name [block_areas [[$db getChip] getBlock]]
  }
  if { [dict size $floorplans] == 2 } {
    set lane_count [llength $lanes]
    lassign [dict get $floorplans ingoda_chip] chip_cells chip_macros
    lassign [dict get $floorplans ingoda_lane] lane_cells lane_macros
    set lane_master [[ord::get_db] findMaster ingoda_lane]
    set lane_block_area [expr { [um [$lane_master getWidth]] * [um [$lane_master getHeight]] }]
    set fifo_area [expr { $chip_macros - $lane_count * $lane_block_area }]
    set used [expr { $chip_cells + $lane_count * ($lane_cells + $lane_macros) + $fifo_area }]
    set start [expr { 100.0 * $used / [core_area_um2 $block] }]
    set message [format "starting utilization %.1f%% (%.0f um2 of cells at the chip, %d lanes of %.0f um2, %.0f um2 of SRAM, core %.0f um2)" \
      $start $chip_cells $lane_count $lane_cells [expr { $fifo_area + $lane_count * $lane_macros }] [core_area_um2 $block]]
    if { abs($start - $start_utilization_target) > $start_utilization_tolerance } {
      fail "$message, target $start_utilization_target%"
    } else {
      pass $message
    }
  }

  # Pad ring: sides, counts, supply pairs and order
  set failures_before $failures
  set sides [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^u_pad_([swne])(\d\d)_(\w+)$} [$inst getName] -> side position signal] } {
      dict lappend sides $side [list $position $signal $inst]
    }
  }
  set die_centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
  foreach {side count} $pad_counts_target {
    set pads [expr { [dict exists $sides $side] ? [lsort -index 0 [dict get $sides $side]] : {} }]
    if { [llength $pads] != $count } {
      fail "$side side has [llength $pads] pads, target $count"
    }
    set signals {}
    foreach pad $pads {
      if { [lindex $pad 1] ni {vdd vss iovdd iovss} } {
        lappend signals [lindex $pad 1]
      }
    }
    set signals [lsort $signals]
    if { $signals != [lsort [dict get $pad_signals_target $side]] } {
      fail "$side side carries {$signals}, target {[lsort [dict get $pad_signals_target $side]]}"
    }
    foreach {supply target} [list vdd [dict get $core_pairs_target $side] vss [dict get $core_pairs_target $side] \
                               iovdd [dict get $io_pairs_target $side] iovss [dict get $io_pairs_target $side]] {
      set found [llength [lsearch -all -index 1 $pads $supply]]
      if { $found != $target } {
        fail "$side side has $found $supply pads, target $target"
      }
    }

    # Each pad must lie on its own side, in the order of its position number
    set previous ""
    foreach pad $pads {
      set inst [lindex $pad 2]
      set box [$inst getBBox]
      switch $side {
        s { set on_side [expr { [$box yMin] < [$core yMin] }]; set place [$box xMin] }
        n { set on_side [expr { [$box yMax] > [$core yMax] }]; set place [$box xMin] }
        w { set on_side [expr { [$box xMin] < [$core xMin] }]; set place [$box yMin] }
        e { set on_side [expr { [$box xMax] > [$core xMax] }]; set place [$box yMin] }
      }
      if { ![$inst isPlaced] || !$on_side } {
        fail "pad [$inst getName] is not on the $side side"
      } elseif { $previous != "" && $place <= $previous } {
        fail "pad [$inst getName] is out of order on the $side side"
      }
      set previous $place
    }
  }
  if { $failures == $failures_before } {
    pass "72 pads on their sides in order, with their supply pairs"
  }

} else {
  fail "unknown level $level"
}

if { $failures > 0 } {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: pass"
