# No logic on the SRAM macros' functional pins (LEVEL, NETLIST; EDIT optional)

set level $::env(LEVEL)
set netlist $::env(NETLIST)
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set root [file normalize [file dirname [info script]]/..]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set lane_abstract $root/build/ingoda_lane/abstract

set failures 0
proc fail { message } {
  incr ::failures
  if { $::failures <= 20 } {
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
if { [info exists ::env(EDIT)] } {
  source $::env(EDIT)
}

# Cell kinds from Liberty
# A register is a flop (an output with function IQ or IQN and a CLK pin),
# a tie drives the constant of its function, and a buffer or delay cell is
# what Liberty calls a buffer.
set kinds [dict create]
proc kind_of { master } {
  set name [$master getName]
  if { [dict exists $::kinds $name] } {
    return [dict get $::kinds $name]
  }
  set kind other
  set cells [get_lib_cells -quiet */$name]
  if { [llength $cells] > 0 } {
    set cell [lindex $cells 0]
    set functions {}
    foreach pin [get_lib_pins -quiet */$name/*] {
      if { [get_property $pin direction] == "output" } {
        lappend functions [[get_lib_pins */$name/[get_property $pin name]] function]
      }
    }
    if { [get_property $cell is_buffer] } {
      set kind buffer
    } elseif { [lsearch -regexp $functions {^IQN?$}] >= 0 &&
               [llength [get_lib_pins -quiet */$name/CLK]] > 0 } {
      set kind register
    } elseif { $functions == {1} } {
      set kind tie_high
    } elseif { $functions == {0} } {
      set kind tie_low
    }
  }
  dict set ::kinds $name $kind
  return $kind
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Driver of a macro input, through buffers: register, tie_high, tie_low,
# or a description of what else drives it
proc source_of { net } {
  for { set steps 0 } { $steps < 50 } { incr steps } {
    if { $net == "NULL" } {
      return "no net"
    }
    if { [llength [$net getBTerms]] > 0 } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] == "INPUT" } {
          return "port [$bterm getName]"
        }
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return "no driver on net [$net getName]"
    }
    set kind [kind_of [[$driver getInst] getMaster]]
    if { $kind != "buffer" } {
      if { $kind == "other" } {
        return "[[[$driver getInst] getMaster] getName] [pin_name $driver]"
      }
      return $kind
    }
    set net ""
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return "a chain of 50 buffers"
}

# Loads of a macro output, through buffers: each one a register's D pin
proc bad_loads { net } {
  set bad {}
  if { $net == "NULL" } {
    return $bad
  }
  foreach bterm [$net getBTerms] {
    lappend bad "port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set kind [kind_of [$inst getMaster]]
    if { $kind == "buffer" } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          set bad [concat $bad [bad_loads [$output getNet]]]
        }
      }
    } elseif { $kind != "register" || [[$iterm getMTerm] getName] != "D" } {
      lappend bad "[[$inst getMaster] getName] [pin_name $iterm]"
    }
  }
  return $bad
}

proc loads_of { net } {
  if { $net == "NULL" } {
    return 0
  }
  expr { [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 }
}

# Pins of every macro
set macros 0
set registered_inputs 0
set tied_inputs 0
set registered_outputs 0
set open_outputs 0
set tied_high 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match RM_IHPSG13_* $master] } {
    continue
  }
  incr macros
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }

  dict for {pin net} $nets {
    if { [regexp {^[AB]_(ADDR|DIN|MEN|WEN|REN)(\[\d+\])?$} $pin] } {
      set source [source_of $net]
      if { $source == "register" } {
        incr registered_inputs
      } elseif { $source == "tie_high" || $source == "tie_low" } {
        incr tied_inputs
      } else {
        fail "[$inst getName]/$pin is driven by $source, not by a register"
      }
    } elseif { [regexp {^[AB]_DOUT(\[\d+\])?$} $pin] } {
      set bad [bad_loads $net]
      if { [llength $bad] > 0 } {
        fail "[$inst getName]/$pin feeds [join $bad {, }]"
      } elseif { [loads_of $net] > 0 } {
        incr registered_outputs
      } else {
        incr open_outputs
      }
    } elseif { [regexp {^[AB]_(BIST_)?(BM|DLY)(\[\d+\])?$} $pin] } {
      set source [source_of $net]
      if { $source != "tie_high" } {
        fail "[$inst getName]/$pin is driven by $source, not tied high"
      } else {
        incr tied_high
      }
    } elseif { [regexp {^([AB])_BIST_CLK$} $pin -> port] } {
      set clock [dict get $nets ${port}_CLK]
      if { $net == "NULL" || $net != $clock } {
        fail "[$inst getName]/$pin is not on the net of ${port}_CLK"
      }
    }
  }
}

if { $macros == 0 } {
  fail "no SRAM macro in $netlist"
}
puts "$level: $macros macros, $registered_inputs functional inputs from registers,\
  $tied_inputs tied off, $registered_outputs read-data pins into registers,\
  $open_outputs unused, $tied_high mask and delay pins tied high"
if { $failures > 0 } {
  puts "macro_pins $level: $failures failures"
  exit 1
}
puts "macro_pins $level: pass"
