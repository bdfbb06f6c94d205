# Scan chain order of one level, traced cell by cell (LEVEL, NETLIST, ORDER; LANE_ORDER, LANE_ABSTRACT at the chip)

set level $::env(LEVEL)
set netlist $::env(NETLIST)
set order_file $::env(ORDER)
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set root [file normalize [file dirname [info script]]/..]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set lane_abstract [expr { [info exists ::env(LANE_ABSTRACT)] ? $::env(LANE_ABSTRACT) : "$root/build/ingoda_lane/abstract" }]
set chains 8

set failures 0
proc fail { message } {
  incr ::failures
  if { $::failures <= 30 } {
    puts "FAIL $message"
  }
}

# Views
if { ![file exists $netlist] } {
  puts "FAIL no netlist $netlist"
  exit 1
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

proc name_of { object } {
  string map {\\ ""} [$object getName]
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  expr { $iterm == "NULL" ? "NULL" : [$iterm getNet] }
}

# Cell kinds
set kinds [dict create]
proc kind_of { master } {
  set name [$master getName]
  if { [dict exists $::kinds $name] } {
    return [dict get $::kinds $name]
  }
  set kind other
  if { $name == "ingoda_lane" } {
    set kind lane
  } elseif { [$master isPad] || [string match sg13g2_IOPad* $name] } {
    set kind pad
  } elseif { [string match sg13g2_mux2_* $name] } {
    set kind mux
  } elseif { [$master findMTerm SCD] != "NULL" } {
    set kind flop
  } else {
    set cells [get_lib_cells -quiet */$name]
    if { [llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer] } {
      set kind buffer
    }
  }
  dict set ::kinds $name $kind
  return $kind
}

# The port on a pad's bond side
proc pad_port { pad } {
  set net [output_net $pad pad]
  if { $net == "NULL" } {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [name_of $bterm]
  }
  return ""
}

# Scan enable at the level's boundary
if { $level == "ingoda_lane" } {
  set enable [[$block findBTerm scan_en] getNet]
} else {
  set enable_pad [$block findInst u_pad_s03_scan_en]
  set enable [expr { $enable_pad == "NULL" ? "NULL" : [output_net $enable_pad p2c] }]
}
if { $enable == "NULL" } {
  puts "FAIL no scan_en net in $netlist"
  exit 1
}

# A net reaches scan_en when only buffers lie between them
proc from_enable { net } {
  while { $net != "NULL" && $net != $::enable } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [kind_of [[$iterm getInst] getMaster]] == "buffer" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return 0
    }
    set net [output_net $driver A]
  }
  expr { $net == $::enable }
}

# Next elements of a chain on one net. Buffers are passed, and so is a mux
# entered on A1 whose select is scan_en, which holds A1 in shift. Flops also
# drive functional ports and pads, so a chain leaves the lane only on a
# scan_out port and the chip only on a pad behind such a mux.
proc successors { net {behind_mux 0} } {
  set found {}
  if { $net == "NULL" } {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [name_of $bterm]] } {
      lappend found [list port [name_of $bterm]]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [kind_of [$inst getMaster]] {
      flop {
        if { $pin == "SCD" } {
          lappend found [list flop $inst]
        }
      }
      lane {
        if { [string match scan_in* $pin] } {
          lappend found [list lane $inst $pin]
        }
      }
      pad {
        if { $behind_mux } {
          lappend found [list pad $inst]
        }
      }
      buffer {
        set found [concat $found [successors [output_net $inst X] $behind_mux]]
      }
      mux {
        if { $pin == "A1" && [from_enable [output_net $inst S]] } {
          set found [concat $found [successors [output_net $inst X] 1]]
        }
      }
    }
  }
  return $found
}

# Lane chains, from the lane's own run
set lane_chains [dict create]
set lane_netlist ""
if { $level == "ingoda_chip" } {
  set lane_file [expr { [info exists ::env(LANE_ORDER)] ? $::env(LANE_ORDER) : "$root/build/checks/scan_order/ingoda_lane.order" }]
  if { ![file exists $lane_file] } {
    puts "FAIL no lane chain order $lane_file: run the lane first"
    exit 1
  }
  set channel [open $lane_file]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^# netlist (\S+)} $line -> path] } {
      set lane_netlist $path
    } elseif { [regexp {^chain (\d+) length (\d+) cycles (\d+) in (\S+) out (\S+)$} $line -> k length cycles in out] } {
      dict set lane_chains $in [dict create out $out length $length cells {}]
      set lane_in($k) $in
    } elseif { [regexp {^(\d+) (\d+) (rise|fall) (\S+)$} $line -> k position edge cell] } {
      dict with lane_chains $lane_in($k) {
        lappend cells [list $edge $cell]
      }
    }
  }
  close $channel
  foreach in [dict keys $lane_chains] {
    if { [dict get $lane_chains $in length] != [llength [dict get $lane_chains $in cells]] } {
      fail "the lane's chain from $in lists [llength [dict get $lane_chains $in cells]] cells for length [dict get $lane_chains $in length]"
    }
  }
}

# Clock edges in shift mode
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

# Chain starts: input ports, or input pads at the chip, that reach a scan input
set starts {}
if { $level == "ingoda_lane" } {
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] == "INPUT" && [llength [successors [$bterm getNet]]] > 0 } {
      lappend starts [list [name_of $bterm] "" [$bterm getNet]]
    }
  }
} else {
  foreach inst [$block getInsts] {
    if { [kind_of [$inst getMaster]] == "pad" && [$inst findITerm p2c] != "NULL" } {
      set net [output_net $inst p2c]
      if { $net != "NULL" && $net != $enable && [llength [successors $net]] > 0 } {
        lappend starts [list [pad_port $inst] [name_of $inst] $net]
      }
    }
  }
}
set starts [lsort -dictionary -index 0 $starts]
if { [llength $starts] != $chains } {
  fail "[llength $starts] chain starts ([join [lmap start $starts {lindex $start 0}] {, }]), not $chains"
}

# Trace
set owner [dict create]
set report {}
for { set k 0 } { $k < [llength $starts] } { incr k } {
  lassign [lindex $starts $k] in_port in_pad net
  set cells {}
  set ended 0
  set where "its start"
  while { !$ended } {
    set next [successors $net]
    if { [llength $next] == 0 } {
      fail "chain $k is broken after $where"
      break
    }
    if { [llength $next] > 1 } {
      fail "chain $k forks after $where"
      break
    }
    lassign [lindex $next 0] type item pin
    switch $type {
      flop {
        if { [dict exists $owner [$item getId]] } {
          fail "chain $k reaches [name_of $item] again, first reached in chain [dict get $owner [$item getId]]"
          break
        }
        dict set owner [$item getId] $k
        if { ![from_enable [output_net $item SCE]] } {
          fail "[name_of $item] in chain $k has its SCE off scan_en"
        }
        set edge [expr { [dict exists $falling [$item getId]] ? "fall" : "rise" }]
        lappend cells [list $edge [name_of $item]]
        set net [output_net $item Q]
        set where [name_of $item]
      }
      lane {
        if { ![dict exists $lane_chains $pin] } {
          fail "chain $k enters [name_of $item] on $pin, where the lane's run found no chain"
          break
        }
        if { [dict exists $owner "[$item getId] $pin"] } {
          fail "chain $k enters [name_of $item] on $pin again"
          break
        }
        dict set owner "[$item getId] $pin" $k
        foreach cell [dict get $lane_chains $pin cells] {
          lappend cells [list [lindex $cell 0] "[name_of $item]/[lindex $cell 1]"]
        }
        set net [output_net $item [dict get $lane_chains $pin out]]
        set where "[name_of $item]/[dict get $lane_chains $pin out]"
      }
      pad {
        set out_port [pad_port $item]
        set out_pad [name_of $item]
        set ended 1
      }
      port {
        set out_port $item
        set out_pad ""
        set ended 1
      }
    }
  }
  if { !$ended } {
    continue
  }

  # A falling-edge flop right behind a rising-edge one takes that flop's bit
  # in the same cycle, so it adds no shift cycle.
  set cycles 0
  set last_edge none
  foreach cell $cells {
    set edge [lindex $cell 0]
    if { !($edge == "fall" && $last_edge == "rise") } {
      incr cycles
    }
    set last_edge $edge
  }
  set line "chain $k length [llength $cells] cycles $cycles in [string trim "$in_port $in_pad"] out [string trim "$out_port $out_pad"]"
  lappend report $line
  set position 0
  foreach cell $cells {
    lappend report "$k [incr position] [lindex $cell 0] [lindex $cell 1]"
  }
  puts "$line"
}

# Every scan flop of the level in one chain
set missing {}
set flops 0
foreach inst [$block getInsts] {
  if { [kind_of [$inst getMaster]] == "flop" } {
    incr flops
    if { ![dict exists $owner [$inst getId]] } {
      lappend missing [name_of $inst]
    }
  }
}
if { [llength $missing] > 0 } {
  fail "[llength $missing] scan flops in no chain, first [join [lrange $missing 0 4] {, }]"
}
puts "$level: $flops scan flops, [dict size $falling] on the falling edge in shift"

if { $failures > 0 } {
  puts "scan_order $level: $failures failures"
  exit 1
}
file mkdir [file dirname $order_file]
set channel [open $order_file w]
puts $channel "# $level scan chain order"
puts $channel "# netlist $netlist"
if { $level == "ingoda_chip" } {
  puts $channel "# lanes $lane_netlist"
}
puts $channel "#"
puts $channel "# Shift with test_mode = 1 and scan_en = 1 on $scan_clock. Each chain line gives"
puts $channel "# the chain's length in flops, its shift cycles, and its scan-in and scan-out"
if { $level == "ingoda_chip" } {
  puts $channel "# ports with their pads. Its cells follow from scan-in to scan-out, one a line:"
} else {
  puts $channel "# ports. Its cells follow from scan-in to scan-out, one a line:"
}
puts $channel "# chain, position, clock edge in shift, instance. A falling-edge flop right"
puts $channel "# behind a rising-edge one takes that flop's bit in the same cycle, so it"
puts $channel "# adds a flop but no cycle."
if { $level == "ingoda_chip" } {
  puts $channel "# Cells inside a lane are named <lane instance>/<cell in the lane's netlist>."
}
puts $channel [join $report "\n"]
close $channel
puts "scan_order $level: wrote $order_file"
