# Tiles in one row against the strip under the north edge, all in R0

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
for {set k 0} {$k < $outline::tile_count} {incr k} {
  set inst [$block findInst u_tile$k]
  if {$inst == "NULL"} {
    utl::error FLW 931 "No instance u_tile$k"
  }
  set master [$inst getMaster]
  set origin [outline::tile_origin $k $die_height \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  place_macro -macro_name u_tile$k -location $origin -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
