# Supply pads and power straps against the DC current limits (LEVEL, ODB, SDC, OUT; EDIT optional)

set level $::env(LEVEL)
set odb_file $::env(ODB)
set sdc_file $::env(SDC)
set out_dir $::env(OUT)
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set root [file normalize [file dirname [info script]]/..]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $flow_home/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Full load
# The fast corner has the highest supply, so it draws the most current for a
# given activity. Every net but the clocks toggles in half the core_clk
# cycles, as random data does at a register output. This is set on every net
# rather than carried from the inputs, because OpenSTA's propagation through
# the blend multipliers' XOR trees gives single gates dozens of toggles a
# cycle. Pads are left out, since their drivers draw on IOVDD.
set supply_volts 1.32
set activity 0.5

set failures 0
proc fail { message } {
  incr ::failures
  puts "FAIL $message"
}
proc um { value } {
  ord::dbu_to_microns $value
}

foreach file [list $odb_file $sdc_file $tech_lef] {
  if { ![file exists $file] } {
    puts "FAIL no $file"
    exit 1
  }
}

# Limits of the routing layers in mA per um of width, and their sheet
# resistance
set limits [dict create]
set sheet [dict create]
set channel [open $tech_lef]
set layer ""
while { [gets $channel line] >= 0 } {
  if { [regexp {^LAYER\s+(\S+)} $line -> name] } {
    set layer $name
  } elseif { [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)} $line -> value] && $layer != "" } {
    dict set limits $layer $value
  } elseif { [regexp {^\s*RESISTANCE\s+RPERSQ\s+([\d.]+)} $line -> value] && $layer != "" } {
    dict set sheet $layer $value
  }
}
close $channel

# Design and power
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
if { $level == "ingoda_chip" } {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
  read_liberty $root/build/ingoda_lane/abstract/ingoda_lane_fast.lib
} else {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
}
read_db $odb_file
read_sdc $sdc_file
set spef_file [file rootname $odb_file].spef
if { [file exists $spef_file] } {
  read_spef $spef_file
} else {
  source $flow_home/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# The clocks are reported before the activity is set. Without that, every
# power at the chip came out as NaN.
report_clock_properties
set_power_activity -global -activity $activity -clock [get_clocks core_clk]
report_power
set block [ord::get_db_block]
if { [info exists ::env(EDIT)] } {
  source $::env(EDIT)
}

# The lane's current comes from its own run, since its timing model has no
# power tables.
set lane_current 0.0
if { $level == "ingoda_chip" } {
  set lane_file $out_dir/ingoda_lane.current
  if { ![file exists $lane_file] } {
    puts "FAIL no lane current $lane_file: run the lane first"
    exit 1
  }
  set channel [open $lane_file]
  set lane_current [string trim [read $channel]]
  close $channel
}

# Current of every placed instance in mA, with its box in um
set scene [sta::cmd_scene]
set loads {}
set total 0.0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if { ![$inst isPlaced] || [$master isPad] } {
    continue
  }
  if { [$master getName] == "ingoda_lane" } {
    set current $lane_current
  } else {
    set power [lindex [sta::instance_power $cell $scene] 3]
    if { [string match -nocase *nan* $power] } {
      puts "FAIL no power figure for [$inst getName]"
      exit 1
    }
    set current [expr { 1000.0 * $power / $supply_volts }]
  }
  if { $current <= 0.0 } {
    continue
  }
  set box [$inst getBBox]
  lappend loads [list $inst $current [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set total [expr { $total + $current }]
}
puts [format "%s: %.1f mA at %.2f V, activity %.2f" $level $total $supply_volts $activity]
if { $level == "ingoda_lane" } {
  file mkdir $out_dir
  set channel [open $out_dir/ingoda_lane.current w]
  puts $channel [format "%.3f" $total]
  close $channel
}

# Shapes of one supply net, by layer, width and kind
proc net_shapes { net } {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set dx [um [$box getDX]]
      set dy [um [$box getDY]]
      set width [expr { min($dx, $dy) }]
      set direction [expr { $dx >= $dy ? "H" : "V" }]
      lappend shapes [list $layer $width $direction [$box getWireShapeType] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return $shapes
}

# Straps of one group as lines: position, along-start, along-end. Pieces at
# one position that touch are one strap.
proc strap_lines { shapes } {
  set pieces [dict create]
  foreach shape $shapes {
    lassign $shape layer width direction kind x0 y0 x1 y1
    if { $direction == "V" } {
      dict lappend pieces [format %.3f [expr { ($x0 + $x1) / 2 }]] [list $y0 $y1]
    } else {
      dict lappend pieces [format %.3f [expr { ($y0 + $y1) / 2 }]] [list $x0 $x1]
    }
  }
  set lines {}
  foreach position [lsort -real [dict keys $pieces]] {
    set current ""
    foreach piece [lsort -real -index 0 [dict get $pieces $position]] {
      lassign $piece start end
      if { $current != "" && $start <= [lindex $current 2] } {
        lset current 2 [expr { max($end, [lindex $current 2]) }]
      } else {
        if { $current != "" } {
          lappend lines $current
        }
        set current [list $position $start $end]
      }
    }
    lappend lines $current
  }
  return $lines
}

# Current that each strap of a group must carry. A load goes to the nearest
# strap within one pitch that runs past it, and a load wider than a pitch is
# shared by the straps over it. Each strap is taken to carry its whole share
# from one end, which overstates straps that are fed along their length.
proc strap_currents { lines direction } {
  set count [llength $lines]
  set positions [lsort -real -unique [lmap line $lines { lindex $line 0 }]]
  set pitch 1e9
  for { set i 1 } { $i < [llength $positions] } { incr i } {
    set pitch [expr { min($pitch, [lindex $positions $i] - [lindex $positions [expr { $i - 1 }]]) }]
  }
  set currents [lrepeat $count 0.0]
  foreach load $::loads {
    lassign $load inst current x0 y0 x1 y1
    if { $direction == "V" } {
      set low $x0
      set high $x1
      set along [expr { ($y0 + $y1) / 2 }]
    } else {
      set low $y0
      set high $y1
      set along [expr { ($x0 + $x1) / 2 }]
    }
    set centre [expr { ($low + $high) / 2 }]
    set over {}
    set nearest -1
    set distance 1e9
    for { set i 0 } { $i < $count } { incr i } {
      lassign [lindex $lines $i] position start end
      if { $along < $start || $along > $end } {
        continue
      }
      if { $position >= $low && $position <= $high } {
        lappend over $i
      }
      if { abs($position - $centre) < $distance } {
        set distance [expr { abs($position - $centre) }]
        set nearest $i
      }
    }
    if { [llength $over] > 0 } {
      set share [expr { $current / [llength $over] }]
      foreach i $over {
        lset currents $i [expr { [lindex $currents $i] + $share }]
      }
    } elseif { $nearest >= 0 && $distance <= $pitch } {
      lset currents $nearest [expr { [lindex $currents $nearest] + $current }]
    }
  }
  return $currents
}

proc report_line { net name count current capacity } {
  set ratio [expr { $current / $capacity }]
  set line [format "%-4s %-36s %5d  %8.2f mA  limit %8.2f mA  %5.1f%%" \
    $net $name $count $current $capacity [expr { 100 * $ratio }]]
  if { $ratio > 1.0 } {
    fail $line
  } else {
    puts "ok   $line"
  }
}

proc report_group { net name width layer current count } {
  report_line $net $name $count $current [expr { $width * [dict get $::limits $layer] }]
}

proc overlaps { shape box } {
  lassign $shape layer width direction kind x0 y0 x1 y1
  expr { $x1 >= [um [$box xMin]] && $x0 <= [um [$box xMax]] && $y1 >= [um [$box yMin]] && $y0 <= [um [$box yMax]] }
}

proc centre_distance { box_a box_b } {
  set dx [expr { ([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2.0 }]
  set dy [expr { ([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2.0 }]
  um [expr { round(hypot($dx, $dy)) }]
}

# Pad cells of the ring, supply pads among them
set pad_cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isPad] } {
    lappend pad_cells $inst
  }
}

foreach {net_name pad_master pad_pin pin_name} {
  VDD sg13g2_IOPadVdd vdd VDD
  VSS sg13g2_IOPadVss vss VSS
} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    fail "no supply net $net_name"
    continue
  }

  # Straps that reach into the pad row join the ring to the pads' supply
  # bus. The rest form the grid.
  set groups [dict create]
  set connections [dict create]
  foreach shape [net_shapes $net] {
    set pad ""
    if { [lindex $shape 3] == "STRIPE" } {
      foreach cell $pad_cells {
        if { [overlaps $shape [$cell getBBox]] } {
          set pad $cell
          break
        }
      }
    }
    if { $pad != "" } {
      dict lappend connections $pad $shape
    } else {
      dict lappend groups [lrange $shape 0 3] $shape
    }
  }

  # Straps of the grid
  set vertical_lines {}
  dict for {key members} $groups {
    lassign $key layer width direction kind
    if { $kind == "STRIPE" } {
      set lines [strap_lines $members]
      set currents [strap_currents $lines $direction]
      report_group $net_name "$layer $width um straps" $width $layer \
        [tcl::mathfunc::max {*}$currents] [llength $lines]
      if { $direction == "V" && $layer == "TopMetal1" } {
        set vertical_lines [concat $vertical_lines $lines]
      }
    }
  }

  # Metal1 rails
  # A rail segment between two straps that feed it splits each cell's
  # current between its two ends in proportion to the distance, as a
  # uniform wire between two fixed potentials does. A segment past the last
  # strap is fed from one end only.
  dict for {key members} $groups {
    lassign $key layer width direction kind
    if { $kind != "FOLLOWPIN" } {
      continue
    }
    # Each rail is fed where a TopMetal1 strap crosses it
    set rails [dict create]
    foreach shape $members {
      set y [expr { ([lindex $shape 5] + [lindex $shape 7]) / 2 }]
      set feeds {}
      foreach line $vertical_lines {
        lassign $line position start end
        if { $y >= $start && $y <= $end } {
          lappend feeds $position
        }
      }
      dict set rails [format %.2f $y] [lsort -real -unique $feeds]
    }
    set ends [dict create]
    foreach load $loads {
      set inst [lindex $load 0]
      set iterm [$inst findITerm $pin_name]
      if { $iterm == "NULL" || ![[$inst getMaster] isCore] } {
        continue
      }

      # The rail is the cell edge nearer to the supply pin
      set box [$iterm getBBox]
      set pin_y [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2 }]
      set cell_box [$inst getBBox]
      set bottom [um [$cell_box yMin]]
      set top [um [$cell_box yMax]]
      set y [format %.2f [expr { abs($pin_y - $top) < abs($pin_y - $bottom) ? $top : $bottom }]]
      if { ![dict exists $rails $y] } {
        continue
      }
      set feeds [dict get $rails $y]
      if { [llength $feeds] == 0 } {
        fail "$net_name rail at y $y has no TopMetal1 strap to feed it"
        continue
      }
      set x [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2 }]
      set index 0
      foreach feed $feeds {
        if { $feed > $x } {
          break
        }
        incr index
      }
      set current [lindex $load 1]
      if { $index == 0 } {
        set shares [list 0 $current]
      } elseif { $index == [llength $feeds] } {
        set shares [list [expr { $index - 1 }] $current]
      } else {
        set left [lindex $feeds [expr { $index - 1 }]]
        set right [lindex $feeds $index]
        set to_left [expr { $current * ($right - $x) / ($right - $left) }]
        set shares [list [expr { $index - 1 }] $to_left $index [expr { $current - $to_left }]]
      }
      foreach {feed share} $shares {
        set end "$y $feed"
        set before [expr { [dict exists $ends $end] ? [dict get $ends $end] : 0.0 }]
        dict set ends $end [expr { $before + $share }]
      }
    }
    set worst 0.0
    dict for {end current} $ends {
      set worst [expr { max($worst, $current) }]
    }
    report_group $net_name "$layer $width um rail ends" $width $layer $worst [dict size $ends]
  }

  if { $level != "ingoda_chip" } {
    continue
  }

  # Supply pads, each feeding the loads nearest to it
  set pads [lmap cell $pad_cells { expr { [[$cell getMaster] getName] == $pad_master ? $cell : [continue] } }]
  if { [llength $pads] == 0 } {
    fail "no $pad_master pads"
    continue
  }
  set pad_currents [lrepeat [llength $pads] 0.0]
  foreach load $loads {
    lassign $load inst current
    set box [$inst getBBox]
    set nearest 0
    set distance 1e9
    for { set i 0 } { $i < [llength $pads] } { incr i } {
      set d [centre_distance $box [[lindex $pads $i] getBBox]]
      if { $d < $distance } {
        set distance $d
        set nearest $i
      }
    }
    lset pad_currents $nearest [expr { [lindex $pad_currents $nearest] + $current }]
  }

  # Pad row
  # The supply bars that run through every pad cell form a bus around the
  # die, and straps join it to the core ring at many pad cells. Each supply
  # pad puts its current into the bus, and the current reaches the ring
  # through the straps in proportion to their conductance along the bus.
  # The network is solved with the core ring held at one potential, so the
  # ring's own resistance is left out.
  set master [[ord::get_db] findMaster $pad_master]
  set bus_limit 0.0
  set bus_conductance 0.0
  foreach mpin [[$master findMTerm $pad_pin] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if { [$box getDX] == [$master getWidth] && [dict exists $limits $layer] } {
        set bus_limit [expr { $bus_limit + [um [$box getDY]] * [dict get $limits $layer] }]
        set bus_conductance [expr { $bus_conductance + [um [$box getDY]] / [dict get $sheet $layer] }]
      }
    }
  }
  if { $bus_conductance == 0.0 } {
    fail "$pad_master has no $pad_pin bar across its width"
    continue
  }
  if { [dict size $connections] == 0 } {
    fail "$net_name has no strap from the ring to the pads"
    continue
  }

  # Nodes at pad cells with a strap or a supply pad, in order around the die
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  set nodes {}
  foreach cell [lsort -unique [concat [dict keys $connections] $pads]] {
    set box [$cell getBBox]
    set x [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2 }]
    set y [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2 }]
    set west [expr { $x }]
    set east [expr { $width - $x }]
    set south [expr { $y }]
    set north [expr { $height - $y }]
    set side [lindex [lsort -real -index 1 [list [list s $south] [list e $east] [list n $north] [list w $west]]] 0 0]
    switch $side {
      s { set position $x }
      e { set position [expr { $width + $y }] }
      n { set position [expr { 2 * $width + $height - $x }] }
      w { set position [expr { 2 * $width + 2 * $height - $y }] }
    }
    set conductance 0.0
    set capacity 0.0
    if { [dict exists $connections $cell] } {
      foreach shape [dict get $connections $cell] {
        lassign $shape layer strap_width direction kind x0 y0 x1 y1
        set length [expr { max($x1 - $x0, $y1 - $y0) }]
        set conductance [expr { $conductance + $strap_width / ([dict get $sheet $layer] * $length) }]
        set capacity [expr { $capacity + $strap_width * [dict get $limits $layer] }]
      }
    }
    set injected 0.0
    set index [lsearch $pads $cell]
    if { $index >= 0 } {
      set injected [lindex $pad_currents $index]
    }
    lappend nodes [list $position $cell $conductance $capacity $injected]
  }
  set nodes [lsort -real -index 0 $nodes]
  set count [llength $nodes]
  set perimeter [expr { 2 * ($width + $height) }]
  set links {}
  for { set i 0 } { $i < $count } { incr i } {
    set next [expr { ($i + 1) % $count }]
    set gap [expr { fmod([lindex $nodes $next 0] - [lindex $nodes $i 0] + $perimeter, $perimeter) }]
    lappend links [expr { $bus_conductance / max($gap, 1.0) }]
  }

  # Over-relaxed Gauss-Seidel on the loop, potentials in mV
  set volts [lrepeat $count 0.0]
  for { set sweep 0 } { $sweep < 20000 } { incr sweep } {
    set change 0.0
    for { set i 0 } { $i < $count } { incr i } {
      set previous [expr { ($i + $count - 1) % $count }]
      set next [expr { ($i + 1) % $count }]
      set left [lindex $links $previous]
      set right [lindex $links $i]
      set value [expr { ([lindex $nodes $i 4] + $left * [lindex $volts $previous] + $right * [lindex $volts $next]) /
                        ([lindex $nodes $i 2] + $left + $right) }]
      set value [expr { [lindex $volts $i] + 1.8 * ($value - [lindex $volts $i]) }]
      set change [expr { max($change, abs($value - [lindex $volts $i])) }]
      lset volts $i $value
    }
    if { $change < 1e-9 } {
      break
    }
  }

  # Straps into the ring, and the bus between the pad cells
  set worst_strap {0.0 1.0 ""}
  set worst_bus 0.0
  set into_ring 0.0
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $nodes $i] position cell conductance capacity
    if { $capacity > 0.0 } {
      set current [expr { [lindex $volts $i] * $conductance }]
      set into_ring [expr { $into_ring + $current }]
      if { $current / $capacity > [lindex $worst_strap 0] / [lindex $worst_strap 1] } {
        set worst_strap [list $current $capacity [$cell getName]]
      }
    }
    set next [expr { ($i + 1) % $count }]
    set bus_current [expr { abs([lindex $volts $i] - [lindex $volts $next]) * [lindex $links $i] }]
    set worst_bus [expr { max($worst_bus, $bus_current) }]
  }
  set from_pads [expr [join $pad_currents +]]
  if { abs($into_ring - $from_pads) > 0.001 * $from_pads } {
    fail [format "%s pad-row network did not settle: %.2f mA in, %.2f mA out" $net_name $from_pads $into_ring]
  }
  foreach pad $pads current $pad_currents {
    report_line $net_name "pad [$pad getName]" 1 $current [expr { 2 * $bus_limit }]
  }
  report_line $net_name "pad-row bus" $count $worst_bus $bus_limit
  lassign $worst_strap current capacity cell
  report_line $net_name "straps to the ring (at $cell)" [dict size $connections] $current $capacity

  # The ring carries at most the current of one pad
  dict for {key members} $groups {
    lassign $key layer width direction kind
    if { $kind == "RING" } {
      report_group $net_name "$layer $width um ring $direction" $width $layer \
        [tcl::mathfunc::max {*}$pad_currents] [llength $members]
    }
  }
}

if { $failures > 0 } {
  puts "supply_current $level: $failures failures"
  exit 1
}
puts "supply_current $level: pass"
