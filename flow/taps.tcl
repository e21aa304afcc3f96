# Rows around the tiles, taps and end caps

set block [ord::get_db_block]

# The floorplan leaves 0.54 um between a tile and the rows, but a tile moves down by up to one M4
# pitch onto the tracks, so rows keep only 0.49 um from it
set halo 0.49
set tap_master $::env(TAP_CELL_NAME)

cut_rows -halo_width_x $halo -halo_width_y $halo

# Rows in the channels between two tiles are dropped: the channels carry only wires
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set reach [ord::microns_to_dbu [expr {$halo + 0.1}]]
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set west 0
  set east 0
  foreach macro $macros {
    if {[$box yMin] >= [$macro yMax] || [$box yMax] <= [$macro yMin]} {
      continue
    }
    if {abs([$box xMin] - [$macro xMax]) <= $reach} {
      set west 1
    }
    if {abs([$macro xMin] - [$box xMax]) <= $reach} {
      set east 1
    }
  }
  if {$west && $east} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
utl::info FLW 921 "Dropped $dropped row pieces in channels"

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo
