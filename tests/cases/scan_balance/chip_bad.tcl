# Stitched chip with a synchronizer's first stage moved to the end of chain
# 0's top segment, right ahead of the first lane
proc scan_pin { item } {
  lassign $item type inst index
  switch $type {
    flop { return [$inst findITerm SCD] }
    lane { return [$inst findITerm "scan_in\[$index\]"] }
  }
  return "NULL"
}

proc move_pin { pin net } {
  $pin disconnect
  $pin connect $net
}

# A first stage whose chain goes on to a flop
set stage ""
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if { [$inst findITerm SCD] == "NULL" } {
    continue
  }
  foreach path $sync_paths {
    if { [string first "$path/stage1" $name] == 0 } {
      set next [successors [output_net $inst Q] 0]
      if { [llength $next] == 1 && [lindex $next 0 0] == "flop" } {
        set stage $inst
        set stage_next [lindex $next 0]
      }
    }
  }
  if { $stage != "" } {
    break
  }
}

# Take it out of its chain
move_pin [scan_pin $stage_next] [[$stage findITerm SCD] getNet]

# and put it between chain 0's top segment and the first lane
set net [start_net 0]
while { 1 } {
  set next [lindex [successors $net 0] 0]
  if { [lindex $next 0] == "lane" } {
    break
  }
  set net [output_net [lindex $next 1] Q]
}
set lane_pin [scan_pin $next]
set tail_net [$lane_pin getNet]
move_pin $lane_pin [output_net $stage Q]
move_pin [$stage findITerm SCD] $tail_net
