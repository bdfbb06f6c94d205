# Release 1.2's placement: the shared step, then two changes for a patch whose cones chain many new gates

source [file join [file dirname [info script]] place.tcl]
set summary [open $::env(REPORTS_DIR)/5_1_eco_place.txt a]

# Far-input buffers on the block's own gates
# The buffer keeps new loads off another block's net, such as a pad
# register's path. A driver inside the patched block is one of the
# release's gates of the changed logic, and a buffer there only adds a
# stage and a second long wire.
set kept {}
set unbuffered 0
foreach inst $added {
  if {![string match "${prefix}eco_isolate_*" [$inst getName]]} {
    lappend kept $inst
    continue
  }
  set in [[$inst findITerm A] getNet]
  set driver [$in getFirstOutput]
  if {$driver eq "NULL" || [string first $prefix [[$driver getInst] getName]] != 0} {
    lappend kept $inst
    continue
  }
  set touched_pins [lsearch -all -inline -not -glob $touched_pins "[$inst getName]/*"]
  set out [[$inst findITerm X] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $in
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  if {[llength [signal_loads $in]] > $limit} {
    error "eco: [$in getName] has [llength [signal_loads $in]] loads without its far-input buffer"
  }
  incr unbuffered
}
set added $kept
note "far inputs: $unbuffered buffers on the block's own gates taken out"

# Spread along the paths
# The first places put each new gate at the mean of its neighbours that
# were already placed, so a chain of new gates gathers at its first placed
# end. Ten passes move every new gate and fanout buffer to the mean of all
# its neighbours, new ones included. Registers and hold delay cells stay.
set movable {}
foreach inst $added {
  set master [$inst getMaster]
  if {![$master isSequential] && ![string match sg13g2_dlygate* [$master getName]]} {
    lappend movable $inst
  }
}
for {set pass 0} {$pass < 10} {incr pass} {
  foreach inst $movable {
    set xy [neighbour_mean $inst]
    if {$xy ne {}} {
      $inst setLocation {*}$xy
    }
  }
}
legalize
estimate_parasitics -placement
note "spread: [llength $movable] gates and buffers moved in 10 passes"

# Hold again on the same pins, as the shared step checks them
set relax_delays 0
for {set round 0} {$round < 4} {incr round} {
  set misses 0
  foreach pin_name $touched_pins {
    set pin [get_pins $pin_name]
    set margin [expr {[string match */SCD $pin_name] ? $::env(SCAN_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
    if {[get_property $pin slack_min] >= $margin || [get_property $pin slack_max] < 0.5} {
      continue
    }
    incr misses
    incr relax_delays
    set iterm [sta::sta_to_db_pin $pin]
    lassign [iterm_xy $iterm] x y
    set delay [insert_buffer -buffer_cell [lindex $delay_cells end] -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_spread -net_name eco_hold_spread_net]
    lappend added [sta::sta_to_db_inst $delay]
  }
  if {!$misses} {
    break
  }
  legalize
  estimate_parasitics -placement
}
note "hold after spreading: $relax_delays delay cells"

foreach pin_name $touched_pins {
  set pin [get_pins $pin_name]
  puts $summary [format "slack %-60s setup %7.3f hold %7.3f" $pin_name [get_property $pin slack_max] [get_property $pin slack_min]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
note "after spreading: cells added [llength $added], removed [llength $removed], start cells moved $moved"
close $summary
if {$moved} {
  error "eco: $moved start cells moved"
}

orfs_write_db $::env(RESULTS_DIR)/5_1_eco_place.odb
