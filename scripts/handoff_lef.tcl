# Chip abstract: the die outline and the bond pads as pins

set odb_file $::env(ODB)
set lef_file $::env(LEF)
set pin_layer TopMetal2

proc fail { message } {
  puts "FAIL ingoda_chip LEF: $message"
  exit 1
}

if { ![file readable $odb_file] } {
  fail "database '$odb_file' not found"
}
read_db $odb_file
set block [ord::get_db_block]
file mkdir [file dirname $lef_file]
write_abstract_lef -bloat_occupied_layers $lef_file

# Read back
# The abstract must come back as a block of the die's size, with one pin
# for every port of the database, each on the bond pads' layer.
read_lef $lef_file
set master [[ord::get_db] findMaster [$block getName]]
if { $master eq "NULL" } {
  fail "no macro [$block getName] in $lef_file"
}

set die [$block getDieArea]
set size "[ord::dbu_to_microns [$master getWidth]] by [ord::dbu_to_microns [$master getHeight]] um"
puts "size $size"
if { [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] } {
  fail "size $size, the die is [ord::dbu_to_microns [$die dx]] by [ord::dbu_to_microns [$die dy]] um"
}

set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
puts "pins [llength $pins] of [llength $ports] ports"
if { $pins ne $ports } {
  fail "pins differ from the ports: missing [lmap port $ports { if { $port in $pins } continue; set port }]"
}

foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if { $pin_layer ni $layers } {
    fail "pin [$mterm getName] has no shape on $pin_layer"
  }
}
puts "every pin on $pin_layer"
