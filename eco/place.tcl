# Functional ECO on the released routed chip: patch, placement, clock, scan and hold

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_release.odb 5_0_release.sdc
package require json

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $channel]]
close $channel
set prefix "[dict get $patch instance]/"
set summary [open $::env(REPORTS_DIR)/5_1_eco_place.txt w]

proc note {text} {
  puts "eco: $text"
  puts $::summary $text
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# A gate is dead when none of its outputs reaches a pin or a port
proc is_dead {inst} {
  set outputs [output_iterms $inst]
  if {![llength $outputs] || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
    return 0
  }
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

# Start state
set start [dict create]
set dead_at_start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  if {[is_dead $inst]} {
    lappend dead_at_start [$inst getName]
  }
}
note "start: [dict size $start] instances, [llength $dead_at_start] without loads already"

remove_fillers

# The register block, found by name in the routed database
set regs {}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] == 0} {
    lappend regs $inst
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {![llength $regs]} {
  error "eco: no instance under $prefix"
}
set block_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set block_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
note [format "register block: %d instances, centre (%.1f, %.1f) um, box (%.1f, %.1f) to (%.1f, %.1f) um" \
  [llength $regs] [expr {double($block_x) / $dbu}] [expr {double($block_y) / $dbu}] \
  [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu}] [expr {double([tcl::mathfunc::min {*}$ys]) / $dbu}] \
  [expr {double([tcl::mathfunc::max {*}$xs]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$ys]) / $dbu}]]

# Nets of the patch
proc patch_net {ref} {
  if {[dict exists $ref new]} {
    set name [dict get $ref new]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
      $net setSigType SIGNAL
    }
    return $net
  }
  foreach pin [dict get $ref pins] {
    lassign $pin inst_name pin_name
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL"} {
      return [block_copy $net]
    }
  }
  error "eco: no net in the release for [dict get $ref pins]"
}

# A signal that reaches the register block through buffers is taken from
# the buffered copy that the block's own gates read, so that the new loads
# stay off the root net, which can be a pad register's path to its pad.
proc block_copy {root} {
  set best $root
  set best_count [block_loads $root]
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set copy [[[$iterm getInst] findITerm X] getNet]
      if {$copy eq "NULL"} {
        continue
      }
      lappend nets $copy
      set count [block_loads $copy]
      if {$count > $best_count} {
        set best $copy
        set best_count $count
      }
    }
  }
  return $best
}

proc block_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string first $::prefix [[$iterm getInst] getName]] == 0} {
      incr count
    }
  }
  return $count
}

# Cells of the copied cones
set added {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin ref} [dict get $cell pins] {
    [$inst findITerm $pin] connect [patch_net $ref]
  }
  lappend added $inst
}

# Far inputs
# A gate of the patch that reads a net whose driver lies far from the block
# reads it through a buffer beside that driver, so that the new wire does
# not load the driver's own path (the memory test's bist_fail register, for
# one, also drives its pad).
set isolate_distance [expr {$::env(ECO_ISOLATE_DISTANCE) * $dbu}]
set far_loads [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match "${prefix}eco_*" [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    if {abs($dx - $block_x) + abs($dy - $block_y) > $isolate_distance} {
      dict lappend far_loads [$net getName] $iterm
    }
  }
}
set isolate_master [$db findMaster sg13g2_buf_2]
set isolated 0
dict for {net_name iterms} $far_loads {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  set buffer [odb::dbInst_create $block $isolate_master "${prefix}eco_isolate_$isolated"]
  set out [odb::dbNet_create $block "${prefix}eco_isolate_net_$isolated"]
  $out setSigType SIGNAL
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  incr isolated
}
note "far inputs: $isolated buffers beside their drivers"

# New registers, as the kit's scan flip-flop
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set new_registers {}
foreach register [dict get $patch registers] {
  set inst [odb::dbInst_create $block $scan_master [dict get $register name]]
  [$inst findITerm D] connect [patch_net [dict get $register d]]
  [$inst findITerm Q] connect [patch_net [dict create new [dict get $register q]]]
  lappend new_registers [list $inst [dict get $register reset]]
  lappend added $inst
}

# Changed registers take their new next state
# Where the release drives a D pin through a chain of buffers or delay
# cells (the pad registers' wire buffers, hold cells), the new logic feeds
# the head of the chain, which stays.
proc chain_head {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $iterm
    }
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1 || [llength [$net getBTerms]]} {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

set chained 0
foreach register [dict get $patch rewired] {
  set inst [$block findInst [dict get $register name]]
  if {$inst eq "NULL"} {
    error "eco: register [dict get $register name] is not in the release"
  }
  set iterm [chain_head [$inst findITerm D]]
  if {[$iterm getInst] ne $inst} {
    incr chained
  }
  $iterm disconnect
  $iterm connect [patch_net [dict get $register d]]
}
note "rewired: $chained registers keep the buffer chain ahead of their D pin"
note "patch: [llength [dict get $patch cells]] gates and [llength $new_registers] registers added,\
  [llength [dict get $patch rewired]] registers rewired"

# Sweep of the gates left without loads
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || $name in $dead_at_start || ![is_dead $inst]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$iterm getNet]
      }
    }
    lappend removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    set sweeping 1
  }
}
note "sweep: [llength $removed] gates removed"
set removed_file [open $::env(RESULTS_DIR)/eco_removed.txt w]
foreach item $removed {
  puts $removed_file [join $item " "]
}
close $removed_file

# First places
# A new cell starts at the mean of the placed pins on its nets, taken again
# as its neighbours get places; the legalizer then moves it to free sites.
proc placed_xy {inst} {
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
    return [$inst getLocation]
  }
  return {}
}

proc neighbour_mean {inst} {
  set sx 0
  set sy 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr sx $x
      incr sy $y
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

set unplaced $added
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
  set waiting {}
  set places {}
  foreach inst $unplaced {
    set xy [neighbour_mean $inst]
    if {$xy eq {}} {
      lappend waiting $inst
    } else {
      lappend places [list $inst $xy]
    }
  }
  foreach item $places {
    lassign $item inst xy
    $inst setLocation {*}$xy
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
foreach inst $unplaced {
  $inst setLocation $block_x $block_y
  $inst setPlacementStatus PLACED
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return $loads
}

set limit $::env(ECO_MAX_FANOUT)

# Timing view of the routed release: the flow's SDC after the tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source $::env(INGODA_SDC)
estimate_parasitics -placement

# Rising core_clk at the slow corner, or nothing where core_clk does not
# reach the pin upright, or where another clock reaches it as well: the
# flow's SDC leaves test_mode free, so core_clk also reaches the SPI
# domain's tree through its clock mux, and with arrivals alone a leaf of
# that tree can pass for one of core_clk's.
proc slow_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  set clocks [dict keys [::clock_arrival::at_vertex $vertex rise 0]]
  if {![dict exists $times core_clk slow] || $clocks ne {core_clk}} {
    return {}
  }
  return [sta::time_sta_ui [dict get $times core_clk slow]]
}

# Clock leaves
# New registers take core_clk from a leaf of the plain tree whose arrival
# lies within CLOCK_WINDOW of the block's mean and which drives fewer than
# the tree's cluster size. The pad registers' early leaves are left out by
# name, and the leaves of other clocks' trees, the SPI domain's among them,
# by the clocks that reach them (slow_arrival).
set early_patterns {u_core/u_regs/irq$* u_core/u_bist/bist_done$* u_core/u_bist/bist_fail$* u_core/u_span_fifo/in_afull$*}
set window $::env(ECO_CLOCK_WINDOW)
set cluster $::env(CTS_CLUSTER_SIZE)
# The mean is taken over the whole block, or with ECO_CLOCK_PEERS = rewired
# over the rewired registers alone, for a block such as the output FIFO that
# also holds registers of another clock and the macros' pin registers.
set peers $regs
if {$::env(ECO_CLOCK_PEERS) eq "rewired"} {
  set peers [lmap register [dict get $patch rewired] {$block findInst [dict get $register name]}]
}
set arrivals {}
set leaf_nets [dict create]
foreach inst $peers {
  if {![[$inst getMaster] isSequential] || [lsearch -exact $added $inst] >= 0 || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set early 0
  foreach pattern $early_patterns {
    if {[string match $pattern [$inst getName]]} {
      set early 1
    }
  }
  if {$early} {
    continue
  }
  set arrival [slow_arrival "[$inst getName]/CLK"]
  if {$arrival ne {}} {
    lappend arrivals $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
note [format "register block clock: mean arrival %.3f ns at the slow corner over %d registers (%s)" $mean \
  [llength $arrivals] $::env(ECO_CLOCK_PEERS)]

set reach [expr {$::env(ECO_CLOCK_REACH) * $dbu}]
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] dx dy
  if {abs($dx - $block_x) + abs($dy - $block_y) > $reach} {
    continue
  }
  set sinks {}
  set skip 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} {
      set skip 1
      break
    }
    foreach pattern $early_patterns {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    lappend sinks $iterm
  }
  if {$skip || ![llength $sinks] || [llength $sinks] >= $cluster} {
    continue
  }
  set sink [lindex $sinks 0]
  set arrival [slow_arrival "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
  if {$arrival eq {} || abs($arrival - $mean) > $window} {
    continue
  }
  lassign [iterm_xy $sink] x y
  lappend candidates [list $net [llength $sinks] $arrival $x $y]
}
note "clock leaves: [llength $candidates] leaves of core_clk within [expr {$window * 1000}] ps of the mean with room"

# Scan chains: a chip-level register whose output feeds the next register's scan input
set links {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [lsearch -exact $added $inst] >= 0} {
    continue
  }
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    continue
  }
  foreach load [[$q getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "SCD" && [[[$load getInst] getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      lassign [$inst getLocation] x y
      lappend links [list $inst $load $x $y]
    }
  }
}

# Reset nets: the whole buffer tree of the block's rst_n, from its root
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set reset_nets {}
set reset_ref [lindex [lindex $new_registers 0] 1]
set first [lindex [dict get $reset_ref pins] 0]
set pending [list [tree_root [[[$block findInst [lindex $first 0]] findITerm [lindex $first 1]] getNet]]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] rx ry
    lappend reset_nets [list $net $rx $ry]
  }
  foreach iterm [signal_loads $net] {
    if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
note "reset: [llength $reset_nets] nets in the tree of rst_n"

# Each new register: nearest leaf, scan link and reset net with room
set used [dict create]
foreach item $new_registers {
  set inst [lindex $item 0]
  lassign [$inst getLocation] x y

  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate net count arrival cx cy
    set taken [expr {[dict exists $used [$net getName]] ? [dict get $used [$net getName]] : 0}]
    if {$count + $taken >= $cluster} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf with room for [$inst getName]"
  }
  set leaf [lindex $best 0]
  dict incr used [$leaf getName]
  [$inst findITerm CLK] connect $leaf

  set best ""
  foreach link $links {
    lassign $link from load lx ly
    if {[llength [signal_loads [[$from findITerm Q] getNet]]] >= $limit} {
      continue
    }
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $link
      set best_distance $distance
    }
  }
  lassign $best from load
  set q_net [[$from findITerm Q] getNet]
  set scan_enable [[$from findITerm SCE] getNet]
  if {[llength [signal_loads $scan_enable]] >= $limit} {
    set scan_enable ""
    foreach link $links {
      lassign $link other other_load lx ly
      set net [[$other findITerm SCE] getNet]
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {[llength [signal_loads $net]] < $limit && ($scan_enable eq "" || $distance < $enable_distance)} {
        set scan_enable $net
        set enable_distance $distance
      }
    }
  }
  $load disconnect
  $load connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $q_net
  [$inst findITerm SCE] connect $scan_enable
  set links [lmap link $links {expr {[lindex $link 1] eq $load ? [list $inst $load $x $y] : $link}}]
  if {$scan_enable eq ""} {
    error "eco: no scan enable net with room for [$inst getName]"
  }

  set best ""
  foreach item $reset_nets {
    lassign $item net rx ry
    if {[llength [signal_loads $net]] >= $limit} {
      continue
    }
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no reset net with room for [$inst getName]"
  }
  [$inst findITerm RESET_B] connect $best

  note [format "register %s: clock %s (%.3f ns), scan after %s, reset %s" [$inst getName] [$leaf getName] \
    [lindex [lsearch -inline -index 0 $candidates $leaf] 2] [$from getName] [$best getName]]
}
global_connect

# Fanout
# A net that the patch gives more than ECO_MAX_FANOUT loads (antenna diodes
# aside) keeps its old loads, and the new ones go behind buffers, one per
# group of loads near each other.
set fanout_master [$db findMaster sg13g2_buf_2]
set fanout_count 0
set touched_nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set loads [signal_loads $net]
  if {[llength $loads] <= $limit} {
    continue
  }
  set driver [$net getFirstOutput]
  set new_driver [expr {$driver ne "NULL" && [lsearch -exact $added [$driver getInst]] >= 0}]
  set movable {}
  foreach iterm $loads {
    if {$new_driver || [lsearch -exact $added [$iterm getInst]] >= 0} {
      lassign [[$iterm getInst] getLocation] x y
      lappend movable [list $iterm $x $y]
    }
  }
  set kept [expr {[llength $loads] - [llength $movable]}]
  set groups [expr {([llength $movable] + $limit - 2) / ($limit - 1)}]
  # A full net of a buffer tree takes the buffers on the first net up the
  # tree with room
  set source $net
  set free [expr {$limit - $kept}]
  set source_driver $driver
  while {$free < $groups} {
    if {$source_driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$source_driver getInst] getMaster] getName]]} {
      error "eco: $name keeps $kept loads and needs $groups buffers, over the fanout limit"
    }
    set source [[[$source_driver getInst] findITerm A] getNet]
    set source_driver [$source getFirstOutput]
    set free [expr {$limit - [llength [signal_loads $source]]}]
  }
  set movable [lsort -integer -index 1 $movable]
  set size [expr {([llength $movable] + $groups - 1) / $groups}]
  for {set offset 0} {$offset < [llength $movable]} {incr offset $size} {
    set group [lrange $movable $offset [expr {$offset + $size - 1}]]
    set buffer [odb::dbInst_create $block $fanout_master "${prefix}eco_fanout_$fanout_count"]
    set out [odb::dbNet_create $block "${prefix}eco_fanout_net_$fanout_count"]
    $out setSigType SIGNAL
    incr fanout_count
    set sx 0
    set sy 0
    foreach item $group {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $out
      incr sx $x
      incr sy $y
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $out
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
  }
}
note "fanout: $fanout_count buffers"

# Legal places: only new cells move
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize
estimate_parasitics -placement

# Hold on the new paths
# A delay cell goes in front of a new or rewired pin that misses its hold
# margin at either corner: HOLD_SLACK_MARGIN on data pins, SCAN_HOLD_MARGIN
# on scan inputs, while the pin keeps positive setup slack.
set touched_pins {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCE}} {
      lappend touched_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach register [dict get $patch rewired] {
  lappend touched_pins "[dict get $register name]/D"
}
foreach item $new_registers {
  set q [[[lindex $item 0] findITerm Q] getNet]
  foreach load [$q getITerms] {
    if {[[$load getMTerm] getName] eq "SCD"} {
      lappend touched_pins "[[$load getInst] getName]/SCD"
    }
  }
}

set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set delay_count 0
for {set round 0} {$round < 4} {incr round} {
  set misses 0
  foreach pin_name $touched_pins {
    set pin [get_pins $pin_name]
    set margin [expr {[string match */SCD $pin_name] ? $::env(SCAN_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
    if {[get_property $pin slack_min] >= $margin} {
      continue
    }
    if {[get_property $pin slack_max] < 0.5} {
      note "hold: $pin_name [get_property $pin slack_min] ns, setup [get_property $pin slack_max] ns, left"
      continue
    }
    incr misses
    incr delay_count
    set iterm [sta::sta_to_db_pin $pin]
    lassign [iterm_xy $iterm] x y
    set delay [insert_buffer -buffer_cell [lindex $delay_cells end] -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold -net_name eco_hold_net]
    lappend added [sta::sta_to_db_inst $delay]
  }
  if {!$misses} {
    break
  }
  legalize
  estimate_parasitics -placement
}
note "hold: $delay_count delay cells"

# Slack of the new paths at both corners
foreach pin_name $touched_pins {
  set pin [get_pins $pin_name]
  puts $summary [format "slack %-60s setup %7.3f hold %7.3f" $pin_name [get_property $pin slack_max] [get_property $pin slack_min]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
check_placement -verbose

# Moved start cells
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
note "cells added [llength $added], removed [llength $removed], start cells moved $moved"
close $summary
if {$moved} {
  error "eco: $moved start cells moved"
}

orfs_write_db $::env(RESULTS_DIR)/5_1_eco_place.odb
file copy -force $::env(RESULTS_DIR)/5_0_release.sdc $::env(RESULTS_DIR)/5_1_eco_place.sdc
