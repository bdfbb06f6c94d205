# Hand-off Liberty read back, and each level's corners told apart by their delays

set handoff $::env(HANDOFF)
set failures 0

proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}

# All six views go into one session, which also proves their library names
# unique: the timer refuses a second library of one name.
foreach level {ingoda_lane ingoda_chip} {
  foreach corner {slow typ fast} {
    set library ${level}_$corner
    set path $handoff/$level/lib/$library.lib
    if { ![file readable $path] } {
      fail "no $path"
      continue
    }
    read_liberty $path
    set cell [get_lib_cells -quiet $library/$level]
    if { [llength $cell] != 1 } {
      fail "$path holds no cell $level in a library $library"
      continue
    }

    # Clock-to-output delay, summed over the outputs at no load
    set outputs 0
    set delay 0.0
    foreach pin [get_lib_pins $library/$level/*] {
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      incr outputs
      set delay [expr { $delay + [get_property $pin intrinsic_delay] }]
    }
    set total($level,$corner) $delay
    puts [format "%-17s output delay %8.3f ns over %d output pins" $library $delay $outputs]
  }

  if { [info exists total($level,slow)] && [info exists total($level,fast)] } {
    if { $total($level,fast) >= $total($level,slow) } {
      fail "$level: the fast view's output delay ($total($level,fast) ns) is not below the slow view's ($total($level,slow) ns)"
    }
  }
}

if { $failures } {
  exit 1
}
puts "every Liberty view reads back, fast below slow at each level"
