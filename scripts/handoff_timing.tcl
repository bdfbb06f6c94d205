# Hand-off timing views of one level, mode and corner, read as sign-off reads them

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set root [file normalize [file dirname [info script]]/..]

proc fail { message } {
  puts "FAIL $::level $::mode $::corner: $message"
  exit 1
}

proc need_file { path what } {
  if { $path eq "" || ![file readable $path] } {
    fail "$what '$path' not found"
  }
}

set libraries $::env(LIBS)
set odb_file $::env(ODB)
set spef_file $::env(SPEF)
set sdc_file $::env(SDC)
foreach library $libraries {
  need_file $library Liberty
}
need_file $odb_file database
need_file $spef_file SPEF
need_file $sdc_file SDC

# Same inputs as sign-off
# Sign-off's session script for this mode and corner names its libraries,
# database and SPEF. A hand-off read from any other file would not be the
# one that sign-off judged, so a difference stops the run.
set record $::env(SIGNOFF_STA)
need_file $record "sign-off session"
set channel [open $record]
set text [read $channel]
close $channel
foreach {name ours} [list libs $libraries odb [list $odb_file] spef [list $spef_file]] {
  if { ![regexp -line "^set ::so::$name (.*)\$" $text -> value] } {
    fail "no ::so::$name in $record"
  }
  regsub {^\[list (.*)\]$} $value {\1} value
  set theirs [lmap path $value { file normalize $path }]
  set ours [lmap path $ours { file normalize $path }]
  if { $theirs ne $ours } {
    set only_ours [lmap path $ours { if { $path in $theirs } continue; set path }]
    set only_theirs [lmap path $theirs { if { $path in $ours } continue; set path }]
    if { [llength $only_ours] == 0 && [llength $only_theirs] == 0 } {
      fail "$name are read in another order than in $record"
    }
    fail "$name differ from sign-off's in $record: here [join $only_ours {, }], there [join $only_theirs {, }]"
  }
}

# Libraries and layout
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $odb_file

# Parasitics go in ahead of the SDC, whose port budgets measure the clock
# tree. Sign-off's SPEF divides names with '|', because the flat names hold
# slashes, so the divider is taken from the file.
proc read_parasitics { spef_file } {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
  read_spef $spef_file
  sta::set_path_divider /
}
read_parasitics $spef_file

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# Sign-off's own overrides
# A clock latency on a pin is a target for the tree builder and is dropped.
# A load on a supply port crashes the timer, so supply ports are skipped.
rename ::sta::set_clock_latency_cmd ::sta::handoff_clock_latency_cmd
proc ::sta::set_clock_latency_cmd { clock pin args } {
  if { $pin eq "NULL" } {
    handoff_clock_latency_cmd $clock $pin {*}$args
  }
}
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::handoff_$command
  proc ::sta::set_$command { port args } [format {
    if { [port_direction $port] ni {power ground} } {
      handoff_%s $port {*}$args
    }
  } $command]
}

# Mode constraints
# Every file that the mode sources from the project's constraints is noted
# for the copy.
set role [dict get {slow slow typ typical fast fast} [lindex [split $corner _] 0]]
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}

set constraints_root [file normalize $root/constraints]
set sourced {}
proc note_source { command operation } {
  set path [file normalize [lindex $command end]]
  if { [string first $::constraints_root/ $path] == 0 && $path ni $::sourced } {
    lappend ::sourced $path
  }
}
trace add execution ::source enter note_source

set here [pwd]
cd $root
source $sdc_file
cd $here
trace remove execution ::source enter note_source

foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's arrival queries leave each net's reduced model in place, and a
# later set_load would not reach it, so the SPEF is read again.
read_parasitics $spef_file
report_parasitic_annotation

# Views
# The SDC goes out first, as sign-off holds it. The model is written
# without the generated clocks that leave through output ports: with one
# in place, write_timing_model times such a pin from itself (a rising_edge
# arc with related_pin the pin), so the view would not say how the
# forwarded clock follows its source. Without it the pin is timed from its
# source clock; scripts/handoff_liberty.py then makes that one arc.
file mkdir [file dirname $::env(OUT_SDC)]
write_sdc -no_timestamp -digits 6 $::env(OUT_SDC)
puts "sdc $::env(OUT_SDC)"

if { [info exists ::env(MODEL)] && $::env(MODEL) ne "" } {
  foreach clock [all_clocks] {
    if { ![get_property $clock is_generated] } {
      continue
    }
    set sources [get_property $clock sources]
    set outputs [lmap source $sources {
      if { [llength [get_ports -quiet [get_full_name $source]]] == 1
           && [get_property $source direction] eq "output" } { set source } else continue
    }]
    if { [llength $outputs] > 0 && [llength $outputs] == [llength $sources] } {
      puts "model: generated clock [get_name $clock] on output [join [lmap source $sources { get_full_name $source }]] left out"
      delete_generated_clock $clock
    }
  }
  file mkdir [file dirname $::env(MODEL)]
  write_timing_model -library_name $::env(LIBRARY) -cell_name $level $::env(MODEL)
  puts "model $::env(MODEL)"
}

if { [llength $sourced] == 0 } {
  fail "no project SDC file was sourced"
}
if { [info exists ::env(SOURCES)] && $::env(SOURCES) ne "" } {
  file mkdir $::env(SOURCES)
  foreach path $sourced {
    file copy -force $path $::env(SOURCES)
    puts "sdc source [file tail $path]"
  }
}
