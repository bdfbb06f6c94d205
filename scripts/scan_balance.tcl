# Scan chains of one level, traced flop by flop (LEVEL, NETLIST, SYNTH_NETLIST, OUT; LANE_CHAINS, LANE_ABSTRACT, EDIT optional)

set level $::env(LEVEL)
set netlist $::env(NETLIST)
set synth_netlist $::env(SYNTH_NETLIST)
set out_dir $::env(OUT)
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set root [file normalize [file dirname [info script]]/..]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set lane_abstract [expr { [info exists ::env(LANE_ABSTRACT)] ? $::env(LANE_ABSTRACT) : "$root/build/ingoda_lane/abstract" }]
set chains 8
set balance_limit 0.05

set failures 0
proc fail { message } {
  incr ::failures
  if { $::failures <= 30 } {
    puts "FAIL $message"
  }
}

# Views
foreach file [list $netlist $synth_netlist] {
  if { ![file exists $file] } {
    puts "FAIL no netlist $file"
    exit 1
  }
}
set liberty_files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
  lappend liberty_files $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
if { $level == "ingoda_chip" } {
  lappend liberty_files $lane_abstract/ingoda_lane_slow.lib
}
foreach file $liberty_files {
  read_liberty $file
}
if { [file extension $netlist] == ".odb" } {
  read_db $netlist
} else {
  read_lef $flow_home/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
  read_lef $flow_home/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  if { $level == "ingoda_chip" } {
    read_lef $lane_abstract/ingoda_lane.lef
  }
  read_verilog $netlist
  link_design $level
}
set block [ord::get_db_block]

# Synchronizer first stages
# The synthesized netlist keeps one module for every sync_bit and reset_sync
# instance, named after its path. Its first flop is stage1 there and in the
# flat netlist.
proc plain_name { name } {
  string map {\\ "" . /} $name
}
proc name_of { object } {
  string map {\\ ""} [$object getName]
}
set sync_paths {}
set channel [open $synth_netlist]
while { [gets $channel line] >= 0 } {
  if { [regexp "^module \\\\?(sync_bit|reset_sync)\\$${level}\\.(\\S+) " $line -> kind path] } {
    lappend sync_paths [plain_name $path]
  }
}
close $channel
if { $level == "ingoda_chip" && [llength $sync_paths] == 0 } {
  fail "no sync_bit or reset_sync module in $synth_netlist"
}

# Cell kinds from Liberty
set kinds [dict create]
proc kind_of { master } {
  set name [$master getName]
  if { [dict exists $::kinds $name] } {
    return [dict get $::kinds $name]
  }
  set kind other
  if { $name == "ingoda_lane" } {
    set kind lane
  }
  set cells [get_lib_cells -quiet */$name]
  if { $kind == "other" && [llength $cells] > 0 } {
    set functions {}
    foreach pin [get_lib_pins -quiet */$name/*] {
      if { [get_property $pin direction] == "output" } {
        lappend functions [[get_lib_pins */$name/[get_property $pin name]] function]
      }
    }
    if { [get_property [lindex $cells 0] is_buffer] } {
      set kind buffer
    } elseif { [lsearch -regexp $functions {^IQN?$}] >= 0 &&
               [llength [get_lib_pins -quiet */$name/CLK]] > 0 } {
      set kind register
    }
  }
  dict set ::kinds $name $kind
  return $kind
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  expr { $iterm == "NULL" ? "NULL" : [$iterm getNet] }
}

proc driver_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [kind_of [[$iterm getInst] getMaster]] == "buffer" } {
      return [output_net [$iterm getInst] A]
    }
  }
  return ""
}

# Chain ends: ports at the lane, pads at the chip
proc pad_of { port } {
  set bterm [$::block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    return "NULL"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] || [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
proc start_net { k } {
  if { $::level == "ingoda_lane" } {
    set bterm [$::block findBTerm "scan_in\[$k\]"]
    return [expr { $bterm == "NULL" ? "NULL" : [$bterm getNet] }]
  }
  set pad [pad_of "in_data\[$k\]"]
  expr { $pad == "NULL" ? "NULL" : [output_net $pad p2c] }
}
proc enable_net {} {
  if { $::level == "ingoda_lane" } {
    return [[$::block findBTerm scan_en] getNet]
  }
  output_net [pad_of scan_en] p2c
}
proc is_end_port { bterm k } {
  expr { $::level == "ingoda_lane" && [$bterm getName] == "scan_out\[$k\]" }
}
proc is_end_pin { iterm k } {
  if { $::level != "ingoda_chip" } {
    return 0
  }
  set pad [pad_of "out_data\[$k\]"]
  expr { $pad != "NULL" && [$iterm getInst] == $pad && [[$iterm getMTerm] getName] == "c2p" }
}

# Next elements of a chain on one net, through buffers and the scan-out mux
proc successors { net k } {
  set found {}
  if { $net == "NULL" } {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if { [is_end_port $bterm $k] } {
      lappend found [list end [$bterm getName]]
    } elseif { [string match scan_out* [$bterm getName]] } {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set kind [kind_of [$inst getMaster]]
    if { [is_end_pin $iterm $k] } {
      lappend found [list end [$inst getName]]
    } elseif { $kind == "register" && $pin == "SCD" } {
      lappend found [list flop $inst]
    } elseif { $kind == "lane" && [regexp {^scan_in\[(\d+)\]$} $pin -> index] } {
      lappend found [list lane $inst $index]
    } elseif { $kind == "buffer" } {
      set found [concat $found [successors [output_net $inst X] $k]]
    } elseif { $pin == "A1" && [string match *scan_out_mux* [$inst getName]] } {
      set found [concat $found [successors [output_net $inst X] $k]]
    }
  }
  return $found
}

# Lane segments, from the lane's own run
set lane_segments [dict create]
if { $level == "ingoda_chip" } {
  set lane_file [expr { [info exists ::env(LANE_CHAINS)] ? $::env(LANE_CHAINS) : "$out_dir/ingoda_lane.chains" }]
  if { ![file exists $lane_file] } {
    puts "FAIL no lane chains $lane_file: run the lane first"
    exit 1
  }
  set channel [open $lane_file]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^chain (\d+) length (\d+) cycles (\d+) first (\w+) last (\w+):} $line -> k length cycles first last] } {
      dict set lane_segments $k [list $length $cycles $first $last]
    }
  }
  close $channel
}

if { [info exists ::env(EDIT)] } {
  source $::env(EDIT)
}

# Falling-edge registers in shift mode
set scan_clock [expr { $level == "ingoda_lane" ? "clk" : "core_clk" }]
if { [llength [get_ports -quiet $scan_clock]] == 0 } {
  puts "FAIL no clock port $scan_clock in $netlist"
  exit 1
}
create_clock -name scan -period 40 [get_ports $scan_clock]
foreach port {test_mode scan_en} {
  if { [llength [get_ports -quiet $port]] > 0 } {
    set_case_analysis 1 [get_ports $port]
  }
}
set falling [dict create]
foreach cell [all_registers -fall_clock scan -cells] {
  dict set falling [[sta::sta_to_db_inst $cell] getId] 1
}

# Every register of the level, and the synchronizers' first stages
set registers {}
set first_stages [dict create]
set found_paths [dict create]
foreach inst [$block getInsts] {
  if { [kind_of [$inst getMaster]] != "register" } {
    continue
  }
  lappend registers $inst
  set name [plain_name [$inst getName]]
  foreach path $sync_paths {
    if { [string first "$path/stage1" $name] == 0 } {
      dict set first_stages [$inst getId] 1
      dict set found_paths $path 1
    }
  }
}
foreach path $sync_paths {
  if { ![dict exists $found_paths $path] } {
    fail "no first stage of synchronizer $path in $netlist"
  }
}
set owner [dict create]

# Trace
set enable [enable_net]
set lengths {}
set shift_cycles {}
set report {}
set notes {}
for { set k 0 } { $k < $chains } { incr k } {
  set net [start_net $k]
  if { $net == "NULL" } {
    fail "chain $k has no start"
    continue
  }
  set segments {}
  set segment_length 0
  set segment_cycles 0
  set last_flop ""
  set first_edge none
  set last_edge none
  set total 0
  set cycles 0
  set ended 0
  while { !$ended } {
    set next [successors $net $k]
    if { [llength $next] == 0 } {
      set where [expr { $last_flop == "" ? "its start" : [name_of $last_flop] }]
      fail "chain $k is broken after $where"
      break
    }
    if { [llength $next] > 1 } {
      set names [lmap item $next { expr { [lindex $item 0] in {flop lane} ? [name_of [lindex $item 1]] : [lindex $item 1] } }]
      fail "chain $k forks after [expr { $last_flop == "" ? "its start" : [name_of $last_flop] }] to [join $names {, }]"
      break
    }
    lassign [lindex $next 0] type item index
    switch $type {
      flop {
        if { [dict exists $owner [$item getId]] } {
          set other [dict get $owner [$item getId]]
          if { $other == $k } {
            fail "chain $k loops back to [name_of $item]"
          } else {
            fail "[name_of $item] is in chain $other and chain $k"
          }
          break
        }
        dict set owner [$item getId] $k
        set enable_source [$item findITerm SCE]
        set sce [$enable_source getNet]
        while { $sce != "NULL" && $sce != $enable && [driver_net $sce] != "" } {
          set sce [driver_net $sce]
        }
        if { $sce != $enable } {
          fail "[name_of $item] in chain $k has its SCE off the scan enable"
        }
        # A falling-edge flop right behind a rising-edge one takes that
        # flop's bit in the same cycle, so it adds a flop but no shift cycle.
        set edge [expr { [dict exists $falling [$item getId]] ? "fall" : "rise" }]
        if { $edge == "fall" && $last_edge == "rise" } {
          lappend notes "chain $k: [name_of $item] is on the falling edge behind a rising-edge flop, no cycle of its own"
        } else {
          incr segment_cycles
          incr cycles
        }
        if { $first_edge == "none" } {
          set first_edge $edge
        }
        set last_edge $edge
        set last_flop $item
        incr segment_length
        incr total
        set net [output_net $item Q]
      }
      lane {
        if { $index != $k } {
          fail "chain $k enters [name_of $item] on scan_in\[$index\]"
        }
        if { $segment_length > 0 } {
          lappend segments [list top $segment_length $segment_cycles $last_flop]
        }
        if { ![dict exists $lane_segments $k] } {
          fail "the lane's run has no chain $k with its cycles and edges"
          break
        }
        lassign [dict get $lane_segments $k] length lane_cycles lane_first lane_last
        if { $lane_first == "fall" && $last_edge == "rise" } {
          lappend notes "chain $k: [name_of $item] starts on a falling-edge flop behind a rising-edge flop, one cycle less"
          incr lane_cycles -1
        }
        if { $first_edge == "none" } {
          set first_edge $lane_first
        }
        if { $lane_last != "none" } {
          set last_edge $lane_last
        }
        lappend segments [list [name_of $item] $length $lane_cycles ""]
        incr total $length
        incr cycles $lane_cycles
        set segment_length 0
        set segment_cycles 0
        set last_flop ""
        set net [[$item findITerm "scan_out\[$k\]"] getNet]
      }
      end {
        if { $segment_length > 0 } {
          lappend segments [list [expr { $level == "ingoda_lane" ? "lane" : "top" }] $segment_length $segment_cycles $last_flop]
        }
        set ended 1
      }
      port {
        fail "chain $k leaves on port $item"
        break
      }
    }
  }

  # A segment must not end on a synchronizer's first stage
  foreach segment $segments {
    set flop [lindex $segment 3]
    if { $flop != "" && [dict exists $first_stages [$flop getId]] } {
      fail "a segment of chain $k ends on [name_of $flop], the first stage of a synchronizer"
    }
  }
  if { !$ended } {
    lappend report "chain $k broken after $total flops"
    continue
  }
  lappend lengths $total
  lappend shift_cycles $cycles
  set parts {}
  foreach segment $segments {
    lassign $segment name length segment_cycles
    if { $segment_cycles == $length } {
      lappend parts "$name $length"
    } else {
      lappend parts "$name $length in $segment_cycles cycles"
    }
  }
  lappend report "chain $k length $total cycles $cycles first $first_edge last $last_edge: [join $parts {, }]"
}

# Registers in no chain
set orphans {}
foreach inst $registers {
  if { ![dict exists $owner [$inst getId]] } {
    lappend orphans [name_of $inst]
  }
}
if { [llength $orphans] > 0 } {
  fail "[llength $orphans] registers in no chain, first [join [lrange $orphans 0 4] {, }]"
}

# Balance of the complete chains, on their flop counts
foreach line [concat $report $notes] {
  puts $line
}
puts "$level: [llength $registers] registers, [dict size $falling] on the falling edge,\
  [dict size $first_stages] synchronizer first stages, [llength $lengths] complete chains"
if { [llength $lengths] > 0 } {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "$level: $shortest to $longest flops a chain, shifted in [tcl::mathfunc::min {*}$shift_cycles]\
    to [tcl::mathfunc::max {*}$shift_cycles] cycles"
  if { $longest > (1.0 + $balance_limit) * $shortest } {
    fail [format "longest chain %d exceeds the shortest %d by more than %.0f%%" $longest $shortest \
      [expr { 100 * $balance_limit }]]
  }
}

if { $failures > 0 } {
  puts "scan_balance $level: $failures failures"
  exit 1
}
file mkdir $out_dir
set channel [open $out_dir/$level.chains w]
puts $channel "# $level scan chains traced in $netlist"
puts $channel "# length counts the flops of a chain and cycles its shift cycles, one a"
puts $channel "# flop except for a falling-edge flop right behind a rising-edge one."
puts $channel "# first and last give the clock edge of the chain's first and last flop."
if { $level == "ingoda_chip" } {
  puts $channel "# Each lane segment takes the length, cycles and edges that the lane's run"
  puts $channel "# traced in the lane's own netlist, read from $lane_file."
  puts $channel "# It takes one cycle less when it starts on the falling edge behind a rising-edge flop."
}
foreach note $notes {
  puts $channel "# $note"
}
puts $channel [join $report "\n"]
close $channel
puts "scan_balance $level: pass"
