# Median position of each unit's named cells on the final database, with
# the 10% and 90% points in x: make compact-tcl SCRIPT=scripts/unit_positions.tcl

source flow/setup.tcl
open_stage final
set block [ord::get_db_block]
array set xs {}; array set ys {}
foreach inst [$block getInsts] {
  set n [$inst getName]
  if {![regexp {^(u_[a-z_]+)} $n -> u]} continue
  if {[[$inst getMaster] isBlock]} continue
  set b [$inst getBBox]
  lappend xs($u) [microns [expr {([$b xMin]+[$b xMax])/2}]]
  lappend ys($u) [microns [expr {([$b yMin]+[$b yMax])/2}]]
}
foreach u [lsort [array names xs]] {
  set sx [lsort -real $xs($u)]; set sy [lsort -real $ys($u)]; set k [llength $sx]
  puts [format "%-22s %6d cells  x median %7.1f (10%% %7.1f 90%% %7.1f)  y median %7.1f" $u $k [lindex $sx [expr {$k/2}]] [lindex $sx [expr {$k/10}]] [lindex $sx [expr {9*$k/10}]] [lindex $sy [expr {$k/2}]]]
}
