# Flat timing of the chip with every lane as its full netlist, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set figures [open $out/figures.txt w]

proc figure { name value } {
  puts $::figures "$name $value"
  flush $::figures
}

proc fail { message } {
  puts "FAIL $::mode $::corner: $message"
  close $::figures
  exit 1
}

proc need_file { path what } {
  if { $path eq "" || ![file readable $path] } {
    fail "$what '$path' not found"
  }
}

proc write_report { name text } {
  set channel [open $::out/$name w]
  puts -nonewline $channel $text
  close $channel
}

figure mode $mode
figure corner $corner

# Libraries of cells, pads and SRAMs
foreach library $::env(FLAT_LIBS) {
  need_file $library Liberty
  read_liberty $library
}

# Netlists
# The lane's abstract Liberty is not read, so every lane instance in the
# chip's netlist links to the lane's own netlist.
set lane_netlist $::env(FLAT_LANE_NETLIST)
set chip_netlist $::env(FLAT_CHIP_NETLIST)
need_file $lane_netlist "lane netlist"
need_file $chip_netlist "chip netlist"
read_verilog $lane_netlist
read_verilog $chip_netlist
if { [catch { link_design ingoda_chip } message] } {
  fail "link_design: $message"
}

# Unlinked instances
# Bond pads, pad corners and pad fillers have no Liberty view and carry no
# timing, so they are the only black boxes allowed.
set physical_only {bondpad_* sg13g2_Corner sg13g2_Filler*}
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne "NULL" } {
    continue
  }
  set master [get_property $inst ref_name]
  set allowed 0
  foreach pattern $physical_only {
    if { [string match $pattern $master] } {
      set allowed 1
    }
  }
  if { !$allowed } {
    lappend unlinked "[get_full_name $inst] ($master)"
  }
}
figure unlinked [llength $unlinked]
if { [llength $unlinked] > 0 } {
  fail "[llength $unlinked] unlinked instances, first [lindex $unlinked 0]"
}

set lanes [get_cells -hierarchical -filter "ref_name == ingoda_lane" *]
figure lanes [llength $lanes]
if { [llength $lanes] == 0 } {
  fail "no instance of ingoda_lane in $chip_netlist"
}

# Constraints
# The SDC comes ahead of the parasitics, because OpenSTA times a set_load
# given after read_spef wrongly until the SPEF is read again, and reading
# a SPEF twice without a timing update in between doubles its capacitance.
set sdc $::env(FLAT_SDC)
need_file $sdc SDC
figure sdc $sdc
# Routed levels have their trees, which an SDC learns from clock_tree_built.
if { $::env(FLAT_CLOCKS) eq "propagated" } {
  set ::clock_tree_built 1
}
if { [catch { source $sdc } message] } {
  fail "SDC $sdc: $message"
}
if { $::env(FLAT_CLOCKS) eq "propagated" } {
  set_propagated_clock [all_clocks]
}
figure clocks $::env(FLAT_CLOCKS)
# Scan data inputs in the capture modes
# In func and bist, scan_en is held at 0, so every scan flop takes D and
# its SCD cannot change its state. The cells' SCD setup arcs carry no
# condition, so the timer still checks them, and in_data into the first
# flop of each lane segment would fail. The check is set false once the
# timer shows every SCE pin at a constant 0.
if { $mode in {func bist} } {
  set scan_data [get_pins -quiet -hierarchical */SCD]
  set free_enables {}
  foreach pin $scan_data {
    set enable [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == SCE"]
    if { [llength $enable] != 1 || [sta::pin_sim_logic_value $enable] ne "0" } {
      lappend free_enables [get_full_name $pin]
    }
  }
  figure scan_data_pins [llength $scan_data]
  figure scan_enables_not_held [llength $free_enables]
  if { [llength $scan_data] == 0 } {
    fail "no scan flop in the netlist"
  }
  if { [llength $free_enables] > 0 } {
    fail "[llength $free_enables] scan flops have SCE not held at 0 in $mode, first [lindex $free_enables 0]"
  }
  set_false_path -setup -to $scan_data
}

set core_period [get_property [get_clocks core_clk] period]
figure core_clk_period_ns [format %.3f $core_period]
puts "core_clk period [format %.3f $core_period] ns"

# Parasitics, the chip's and each lane's under its instance
set chip_spef $::env(FLAT_CHIP_SPEF)
set lane_spef $::env(FLAT_LANE_SPEF)
need_file $chip_spef "chip SPEF"
need_file $lane_spef "lane SPEF"
figure chip_spef $chip_spef
figure lane_spef $lane_spef
if { [catch { read_spef $chip_spef } message] } {
  fail "read_spef $chip_spef: $message"
}
foreach lane $lanes {
  if { [catch { read_spef -path [get_full_name $lane] $lane_spef } message] } {
    fail "read_spef -path [get_full_name $lane]: $message"
  }
}

# Annotation
# report_parasitic_annotation also lists drivers that load nothing, such as
# the outputs of clock-tree dummy loads and of unused SRAM read ports. They
# need no parasitics, so only loaded drivers count as missing. The total
# is every leaf output pin and every input port.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
write_report annotation.rpt $annotation
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  fail "report_parasitic_annotation gave no counts"
}
set missing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 } {
    set net [get_nets -quiet $name]
  } elseif { [set net [$pin net]] eq "NULL" } {
    continue
  }
  if { [llength $net] == 0 } {
    fail "report_parasitic_annotation names $name, which is neither a pin nor a port"
  }
  if { [llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0 } {
    incr missing
  }
}
set drivers [llength [all_inputs]]
foreach pin [get_pins -hierarchical -filter "direction == output || direction == bidirect" *] {
  if { ![get_property $pin is_hierarchical] } {
    incr drivers
  }
}
set annotated_pct [expr { 100.0 * ($drivers - $missing) / $drivers }]
figure drivers $drivers
figure unannotated $unannotated
figure partially_annotated $partial
figure loaded_without_parasitics $missing
figure annotated_pct [format %.2f $annotated_pct]
set annotation_min $::env(FLAT_ANNOTATION_MIN)
if { $annotated_pct < $annotation_min } {
  fail "parasitics annotate [format %.2f $annotated_pct]% of $drivers drivers, below $annotation_min%"
}

# Slack of every path group
foreach {check delay} {setup max hold min} {
  with_output_to_variable text [list report_worst_slack -$delay -digits 3]
  if { ![regexp "worst slack $delay (\\S+)" $text -> worst] || ![string is double -strict $worst] } {
    fail "no $check slack in '[string trim $text]'"
  }
  with_output_to_variable text [list report_tns -$delay -digits 3]
  if { ![regexp "tns $delay (\\S+)" $text -> total] || ![string is double -strict $total] } {
    fail "no $check TNS in '[string trim $text]'"
  }
  figure ${check}_wns_ns $worst
  figure ${check}_tns_ns $total
  with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3]
  write_report worst_$check.rpt $text
}

# Paths across the lane boundary
# The lane clock is left out, since it carries no data.
set into_lanes {}
set out_of_lanes {}
foreach lane $lanes {
  foreach pin [get_pins -of_objects $lane] {
    if { [get_property $pin lib_pin_name] eq "clk" } {
      continue
    }
    if { [get_property $pin direction] eq "input" } {
      lappend into_lanes $pin
    } else {
      lappend out_of_lanes $pin
    }
  }
}
set boundary ""
foreach {check delay} {setup max hold min} {
  set worst ""
  foreach {direction pins} [list into $into_lanes "out of" $out_of_lanes] {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    foreach path_end $ends {
      set slack [get_property $path_end slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
    with_output_to_variable ends_text [list report_checks -through $pins -path_delay $delay \
      -group_path_count 10 -endpoint_path_count 1 -format end -digits 3]
    with_output_to_variable worst_text [list report_checks -through $pins -path_delay $delay \
      -group_path_count 1 -format full_clock_expanded -digits 3]
    append boundary "$check, paths $direction the lanes\n$ends_text\n$worst_text\n"
  }
  if { $worst eq "" } {
    fail "no $check path crosses a lane boundary"
  }
  figure boundary_${check}_ns [format %.3f $worst]
}
write_report boundary.rpt $boundary

# Clock arrival at lane and chip flops
# With ideal clocks the timer still puts the unbuffered net's delay on a
# clock pin, so there is no latency to compare.
if { $::env(FLAT_CLOCKS) eq "ideal" } {
  figure lane_skew_ns ideal
} else {
  # The smaller of the rise and fall arrivals at a clock pin is the latency
  # from the rising source edge, also behind an inverted branch, as long as
  # the latency stays under half a period. SRAM clock pins are clocked early
  # on purpose and are listed apart.
  set latencies [dict create]
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if { ![string is double -strict $rise] || ![string is double -strict $fall] } {
      continue
    }
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set group chip
    foreach lane $lanes {
      if { [string first "[get_full_name $lane]/" $name] == 0 } {
        set group [get_full_name $lane]
      }
    }
    if { [string match RM_* $master] } {
      set group "$group SRAM"
    }
    dict lappend latencies $group [expr { min($rise, $fall) }]
  }
  if { ![dict exists $latencies chip] } {
    fail "no chip flop on core_clk"
  }

  set skew_text [format "%-28s %6s %8s %8s %8s\n" group sinks min_ns mean_ns max_ns]
  set means [dict create]
  foreach group [lsort [dict keys $latencies]] {
    set values [dict get $latencies $group]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    dict set means $group $mean
    append skew_text [format "%-28s %6d %8.3f %8.3f %8.3f\n" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  write_report skew.rpt $skew_text
  puts -nonewline $skew_text

  set lane_skew ""
  foreach lane $lanes {
    set name [get_full_name $lane]
    if { ![dict exists $means $name] } {
      fail "no flop of $name on core_clk"
    }
    set skew [expr { [dict get $means $name] - [dict get $means chip] }]
    if { $lane_skew eq "" || abs($skew) > abs($lane_skew) } {
      set lane_skew $skew
    }
  }
  figure lane_skew_ns [format %.3f $lane_skew]
}

figure complete 1
close $figures
