# Picture of the changed area: the patched block with the ECO's cells highlighted

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# New cells: not in the released database
set release [odb::dbDatabase_create]
odb::read_db $release $::env(ECO_RELEASE_ODB)
set release_block [[$release getChip] getBlock]
set added {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && [$release_block findInst [$inst getName]] eq "NULL"} {
    lappend added $inst
  }
}

# Area: the new cells of the patched block within 300 um of their median
set xs {}
set ys {}
foreach inst $added {
  if {[string match $::env(ECO_INSTANCE)/* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set middle_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set middle_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
set reach [expr {300 * $dbu}]
set near_x {}
set near_y {}
foreach x $xs y $ys {
  if {abs($x - $middle_x) <= $reach && abs($y - $middle_y) <= $reach} {
    lappend near_x $x
    lappend near_y $y
  }
}
set xs $near_x
set ys $near_y
set margin [expr {60 * $dbu}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {double($value) / $dbu}}]
puts "eco picture: [llength $added] new cells, area $area um"

gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach inst $added {
  gui::highlight_inst [$inst getName] 0
}
save_image -area $area -width 1400 $::env(ECO_PICTURE)
