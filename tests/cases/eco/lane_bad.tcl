# Routed lane with misses: two buffer trees taken out with their drivers at the
# smallest size, routed again

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/lane_bad.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/lane_bad.spef
}

proc buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend found $inst {*}[tree_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Trees
# The two largest trees under a logic driver whose setup slack is over 1 ns
# and hold slack over 0.1 ns, so that the repair is judged apart from timing.
set trees {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL" || [buffer [$driver getInst]]} {
    continue
  }
  set buffers [tree_buffers $net]
  if {[llength $buffers] < 8} {
    continue
  }
  set pin [get_pins [pin_name $driver]]
  if {[get_property $pin slack_max] > 1.0 && [get_property $pin slack_min] > 0.1} {
    lappend trees [list $net [llength $buffers] $buffers]
  }
}
set trees [lrange [lsort -integer -decreasing -index 1 $trees] 0 1]

remove_fillers

set touched {}
foreach tree $trees {
  lassign $tree net count buffers
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  foreach inst $buffers {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![buffer [$iterm getInst]]} {
        lappend loads [pin_name $iterm]
      }
    }
  }
  remove_buffers {*}[lmap inst $buffers {$inst getName}]
  if {[regexp {^(sg13g2_(buf|inv))_\d+$} [[$driver getMaster] getName] -> stem]} {
    replace_cell [$driver getName] ${stem}_1
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  lappend touched $net
  puts "lane bad: [$net getName] from [$driver getName] ([[$driver getMaster] getName]), $count buffers out, [llength $loads] loads"
}

# The global router fails to merge routes on a routed database (GRT-0703),
# so the edits come first, and a load pin taken off and put back again
# marks each changed net for the incremental route. The detailed router
# can't work around wires that it did not lay in this session, so every
# signal wire goes, as in route_eco.tcl.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach net $touched {
  set iterm [lindex [$net getITerms] end]
  $iterm disconnect
  $iterm connect $net
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/lane_bad_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
