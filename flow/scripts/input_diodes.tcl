# Antenna diodes beside gates whose nets the router does not see whole
#
# The kit's antenna rule, read strictly, counts a diode or a driver only
# from the layer whose metal joins it to the gate. The router's own check
# can't see two kinds of metal: the chip's wire on a lane input, which the
# lane's router never sees, and the SRAMs' own wire behind their pins, of
# which their LEF gives only part. Such a gate is safe only with a diode
# right beside it, joined by the lowest metal; a diode that the legalizer
# puts tens of um away is joined through upper metal, whose wire then adds
# to the gate's ratio before the diode is joined. The procedures below put
# an sg13g2_antennanp:
#   port_gates  beside each gate that an input port's net drives;
#   macros      beside each signal input of every instance of a macro whose
#               master matches a pattern, unless a tie cell drives it (the
#               tie cell's own diffusion sits beside the pin).
# A gate that already has a diode of its net within 10 um, and a macro pin
# given one by an earlier round in the same session, are passed over, so a
# second round after the repairs of global routing adds diodes only for the
# gates that those repairs put on the nets (lane_route_diodes.tcl, lane_repair_diodes.tcl,
# chip_route_diodes.tcl). A diode takes the site next to its gate: in the
# gate's row, or the row above or below, or for a macro pin the rows within
# 45 um of the pin. Where the site is taken, the cells between it
# and the nearest free space in that row are pushed along the row by the
# diode's width, never more, so no cell moves more than 1.44 um for one
# diode; the place with the least distance and push wins. A diode that finds
# no place is left on its target for detailed_placement, and counted.
# Hooks are sourced inside a procedure, so the shared state lives in this
# namespace.

namespace eval input_diodes {
  variable block [ord::get_db_block]
  variable master [[ord::get_db] findMaster sg13g2_antennanp]
  variable width [$master getWidth]
  variable dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  variable window 45
  variable near 10
  variable count 0
  variable report {}
  variable fallbacks 0
  variable pushed
  array set pushed {}
  # Macro pins given a diode in an earlier round of this session
  variable served
  if {![array exists served]} {
    array set served {}
  }
  # Rows: box and cells of each, and the rows that start at each y
  variable row_box
  variable row_cells
  variable rows_at_y
  array set row_box {}
  array set row_cells {}
  array set rows_at_y {}
}

proc input_diodes::build_rows {} {
  variable block
  variable row_box
  variable row_cells
  variable rows_at_y
  variable pushed
  # a second round in the same session starts from the rows as they are now
  array unset row_box
  array unset row_cells
  array unset rows_at_y
  array unset pushed
  set id 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box($id) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
      [[$row getSite] getWidth]]
    set row_cells($id) {}
    lappend rows_at_y([$box yMin]) $id
    incr id
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || ![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    set box [$inst getBBox]
    set fixed [expr {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}}]
    if {![info exists rows_at_y([$box yMin])]} {
      add_to_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst $fixed
      continue
    }
    foreach id $rows_at_y([$box yMin]) {
      lassign $row_box($id) rx1 ry1 rx2 ry2
      if {[$box xMin] < $rx2 && [$box xMax] > $rx1} {
        lappend row_cells($id) [list [$box xMin] [$box xMax] $inst $fixed]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    add_to_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax] "" 1
  }
  foreach id [array names row_cells] {
    set row_cells($id) [lsort -integer -index 0 $row_cells($id)]
  }
}

# A cell or wall {xmin xmax inst fixed} in every row that it overlaps
proc input_diodes::add_to_rows {x1 y1 x2 y2 inst fixed} {
  variable row_box
  variable row_cells
  foreach id [array names row_box] {
    lassign $row_box($id) rx1 ry1 rx2 ry2
    if {$y1 < $ry2 && $y2 > $ry1 && $x1 < $rx2 && $x2 > $rx1} {
      lappend row_cells($id) [list $x1 $x2 $inst $fixed]
    }
  }
}

proc input_diodes::row_of {inst} {
  variable rows_at_y
  variable row_box
  set box [$inst getBBox]
  if {![info exists rows_at_y([$box yMin])]} {
    return ""
  }
  foreach id $rows_at_y([$box yMin]) {
    lassign $row_box($id) rx1 ry1 rx2
    if {[$box xMin] >= $rx1 && [$box xMax] <= $rx2} {
      return $id
    }
  }
  return ""
}

# The pushes that free the diode's width at P in row ID, towards DIR
# (right: the diode takes [P, P+w); left: [P-w, P)). Returns {push moves}
# with moves as {index new_xmin}, or {} where the row has no room.
proc input_diodes::plan {id p dir} {
  variable row_box
  variable row_cells
  variable width
  lassign $row_box($id) rx1 ry1 rx2
  set cells $row_cells($id)
  set moves {}
  set push 0
  if {$dir eq "right"} {
    if {$p < $rx1} {
      return {}
    }
    set cursor [expr {$p + $width}]
    for {set i 0} {$i < [llength $cells]} {incr i} {
      lassign [lindex $cells $i] x1 x2 inst fixed
      if {$x2 <= $p} {
        continue
      }
      if {$x1 < $p} {
        return {}
      }
      if {$x1 >= $cursor} {
        break
      }
      if {$fixed} {
        return {}
      }
      lappend moves [list $i $cursor]
      incr push [expr {$cursor - $x1}]
      set cursor [expr {$cursor + $x2 - $x1}]
    }
    if {$cursor > $rx2} {
      return {}
    }
  } else {
    if {$p > $rx2} {
      return {}
    }
    set cursor [expr {$p - $width}]
    for {set i [expr {[llength $cells] - 1}]} {$i >= 0} {incr i -1} {
      lassign [lindex $cells $i] x1 x2 inst fixed
      if {$x1 >= $p} {
        continue
      }
      if {$x2 > $p} {
        return {}
      }
      if {$x2 <= $cursor} {
        break
      }
      if {$fixed} {
        return {}
      }
      set x [expr {$cursor - ($x2 - $x1)}]
      lappend moves [list $i $x]
      incr push [expr {$x1 - $x}]
      set cursor $x
    }
    if {$cursor < $rx1} {
      return {}
    }
  }
  return [list $push $moves]
}

# Candidate places for a diode near X in row ID: at the edges of the cell
# under X, or at X itself where X falls in free space
proc input_diodes::candidates {id x} {
  variable row_box
  variable row_cells
  lassign $row_box($id) rx1 ry1 rx2 ry2 orient site
  set x [expr {$rx1 + round(double($x - $rx1) / $site) * $site}]
  foreach cell $row_cells($id) {
    lassign $cell x1 x2
    if {$x1 < $x && $x2 > $x} {
      return [list [list $x1 left] [list $x2 right]]
    }
  }
  return [list [list $x right] [list $x left]]
}

# Best place near (X, Y) in the rows ROWS, with the diode's centre distance
# and half the push as its cost; EDGES lists places {p dir} in TARGET_ROW
# that are tried first at no distance (the sides of the gate itself)
proc input_diodes::best {rows x y {target_row ""} {edges {}}} {
  variable row_box
  variable width
  set best {}
  set best_cost 1e18
  foreach id $rows {
    lassign $row_box($id) rx1 ry1 rx2 ry2
    set places [expr {$id eq $target_row && [llength $edges] ? $edges : [candidates $id $x]}]
    foreach place $places {
      lassign $place p dir
      set plan [plan $id $p $dir]
      if {![llength $plan]} {
        continue
      }
      set left [expr {$dir eq "right" ? $p : $p - $width}]
      set distance [expr {abs($left + $width / 2 - $x) + abs(($ry1 + $ry2) / 2 - $y)}]
      if {$id eq $target_row && [llength $edges]} {
        set distance 0
      }
      set cost [expr {$distance + [lindex $plan 0] / 2.0}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $id $left $plan $distance]
      }
    }
  }
  return $best
}

# Creates the diode on NET at the best place, pushing its neighbours
proc input_diodes::put {net prefix target x y rows {target_row ""} {edges {}}} {
  variable block
  variable master
  variable count
  variable report
  variable fallbacks
  variable row_box
  variable row_cells
  variable pushed
  variable dbu
  set name "${prefix}_$count"
  while {[$block findInst $name] ne "NULL"} {
    incr count
    set name "${prefix}_$count"
  }
  incr count
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net
  set choice [best $rows $x $y $target_row $edges]
  if {![llength $choice]} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr fallbacks
    lappend report [list $name [$net getName] $target "no room: left for detailed_placement"]
    return
  }
  lassign $choice id left plan distance
  lassign $row_box($id) rx1 ry1 rx2 ry2 orient
  set cells $row_cells($id)
  foreach move [lindex $plan 1] {
    lassign $move i x1
    lassign [lindex $cells $i] old_x1 old_x2 cell
    $cell setLocation $x1 [lindex [$cell getLocation] 1]
    set pushed([$cell getName]) 1
    lset cells $i [list $x1 [expr {$x1 + $old_x2 - $old_x1}] $cell 0]
  }
  $inst setOrient $orient
  $inst setLocation $left $ry1
  $inst setPlacementStatus PLACED
  lappend cells [list $left [expr {$left + [$master getWidth]}] $inst 0]
  set row_cells($id) [lsort -integer -index 0 $cells]
  lappend report [list $name [$net getName] $target \
    [format "%.2f um away, %d cells pushed" [expr {double($distance) / $dbu}] [llength [lindex $plan 1]]]]
}

proc input_diodes::is_diode {iterm} {
  variable master
  return [expr {[[$iterm getInst] getMaster] eq $master}]
}

# Whether NET has a diode whose centre lies within LIMIT um of (X, Y)
proc input_diodes::has_diode {net x y limit} {
  variable dbu
  foreach iterm [$net getITerms] {
    if {![is_diode $iterm]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dx + $dy <= $limit * $dbu} {
      return 1
    }
  }
  return 0
}

# Beside each gate that an input port's net drives
proc input_diodes::port_gates {} {
  variable block
  variable row_box
  variable near
  set added 0
  set present 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isInputSignal] || [is_diode $iterm] || ![string match CORE* [[$gate getMaster] getType]]} {
        continue
      }
      set box [$gate getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[has_diode $net $x $y $near]} {
        incr present
        continue
      }
      set own [row_of $gate]
      set rows [expr {$own eq "" ? {} : [list $own]}]
      # the rows directly above and below, where they span the gate
      foreach id [array names row_box] {
        lassign $row_box($id) rx1 ry1 rx2 ry2
        if {($ry1 == [$box yMax] || $ry2 == [$box yMin]) && $rx1 <= $x && $rx2 >= $x} {
          lappend rows $id
        }
      }
      put $net gate_diode "[$gate getName]/[[$iterm getMTerm] getName]" $x $y $rows $own \
        [list [list [$box xMax] right] [list [$box xMin] left]]
      incr added
    }
  }
  puts "input_diodes: $added diodes beside the gates of the block's input ports, $present gates with one already"
  return $added
}

# Beside each signal input of every macro whose master matches PATTERN
proc input_diodes::macros {pattern} {
  variable block
  variable served
  variable row_box
  variable window
  variable dbu
  set added 0
  set tied 0
  set present 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set driven_by_tie 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match *tie* [[[$other getInst] getMaster] getName]]} {
          set driven_by_tie 1
        }
      }
      if {$driven_by_tie} {
        incr tied
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        error "input_diodes: [$inst getName]/[[$iterm getMTerm] getName] has no shape"
      }
      set key "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[info exists served($key)]} {
        incr present
        continue
      }
      set served($key) 1
      set rows {}
      foreach id [array names row_box] {
        lassign $row_box($id) rx1 ry1 rx2 ry2
        if {abs(($ry1 + $ry2) / 2 - $y) <= $window * $dbu && $rx1 <= $x && $rx2 >= $x} {
          lappend rows $id
        }
      }
      put $net macro_diode "[$inst getName]/[[$iterm getMTerm] getName]" $x $y $rows
      incr added
    }
  }
  puts "input_diodes: $added diodes beside the inputs of $pattern, $present with one already,\
    $tied driven by tie cells left out"
  return $added
}

# Stronger drivers for the macro inputs whose slew the diodes' load took
# near the macro's limit. On the lane's routed SRAM inputs sign-off read up
# to 31% above the macro's 0.595 ns, on a net that the routing stage's
# repair had let pass, while the placement estimate read it within 5% of
# the routed result; so the placement estimate is read here, and the driver
# of each input over LIMIT ns takes the smallest drive of its cell of at
# least four times its own, where there is one.
proc input_diodes::strengthen {pattern limit} {
  variable block
  variable report
  estimate_parasitics -placement
  set changed {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew <= $limit} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] getName] in $changed} {
        continue
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {![regexp {^(.*)_(\d+)$} $master -> stem size]} {
        continue
      }
      set best ""
      foreach candidate [get_lib_cells */${stem}_*] {
        set name [get_name $candidate]
        if {[regexp "^${stem}_(\\d+)\$" $name -> other] && $other >= 4 * $size &&
            ($best eq "" || $other < $best_size)} {
          set best $name
          set best_size $other
        }
      }
      if {$best eq ""} {
        continue
      }
      replace_cell [$cell getName] $best
      lappend changed [$cell getName]
      lappend report [list [$cell getName] [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]" \
        [format "driver %s to %s, slew %.3f ns against %.3f" $master $best $slew $limit]]
    }
  }
  puts "input_diodes: [llength $changed] drivers of $pattern inputs made stronger"
  return [llength $changed]
}

# Supply pins and legality, then the list of diodes in the reports folder,
# written anew (MODE w) or added to (MODE a)
proc input_diodes::finish {{mode w} {resized 0}} {
  variable report
  variable fallbacks
  variable pushed
  global_connect
  if {$fallbacks || $resized} {
    puts "input_diodes: $fallbacks diodes found no room beside their gates and $resized cells changed size;\
      detailed_placement legalizes them"
    detailed_placement
  }
  check_placement
  puts "input_diodes: [llength $report] diodes, [array size pushed] cells pushed along their rows"
  set channel [open $::env(REPORTS_DIR)/input_diodes.txt $mode]
  puts $channel "# diode | net | target | place"
  foreach item $report {
    puts $channel [join $item " | "]
  }
  close $channel
}

input_diodes::build_rows
