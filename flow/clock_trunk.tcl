# Clock trunk of the top: a balanced binary tree of buffers from the clk pin to the eight tile columns
#
# The clk pin sits at the middle of the south edge, and the tiles with the band under them form eight
# equal columns. The root stands at the pin, and each branch point sits midway between its two
# children, so that both see the same wire. The tree step builds the subtrees under the column drivers.

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# Clock wires on M5, whose resistance is well below the platform's estimate for clock nets
set_wire_rc -clock -layer M5

# Columns
set tile_count $outline::tile_count
set column_x {}
set band_top [$core yMax]
for {set k 0} {$k < $tile_count} {incr k} {
  set box [[$block findInst u_tile$k] getBBox]
  lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set band_top [expr {min($band_top, [$box yMin])}]
}

# Trunk row
# Two rows above the band's south edge. In the middle of the band the trunk and the delay that the
# tree step adds to it crossed the resolver's traffic under tile 6, where the global route ended 142
# tracks over against 105 here.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y [expr {[$core yMin] + 2 * $row_height}]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

proc trunk_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net takes its driver's name after "clknet_": nets and cells that share a name are one in the SPEF's
# name map, and sign-off then reads the trunk's nets without their parasitics.
proc trunk_net {name driver} {
  set net [odb::dbNet_create [ord::get_db_block] clknet_[string range $name 4 end]]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

# Sinks by column
# A sink belongs to the column whose middle is nearest, so the channels split between neighbours.
set column_sinks [lrepeat $tile_count {}]
foreach iterm [$clock_net getITerms] {
  set x [lindex [$iterm getAvgXY] 1]
  if {![lindex [$iterm getAvgXY] 0]} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set nearest 0
  for {set k 1} {$k < $tile_count} {incr k} {
    if {abs($x - [lindex $column_x $k]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $k
    }
  }
  lset column_sinks $nearest [concat [lindex $column_sinks $nearest] [list $iterm]]
}

# Column drivers
# Each drives one subtree, which the tree step builds, so its size follows the number of sinks.
set column_drivers {}
set column_nets {}
for {set k 0} {$k < $tile_count} {incr k} {
  set count [llength [lindex $column_sinks $k]]
  set master [expr {$count > 48 ? "BUFx12_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
  set driver [trunk_buffer clk_column_$k $master [lindex $column_x $k] $trunk_y]
  set net [trunk_net clk_column_$k $driver]
  foreach iterm [lindex $column_sinks $k] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend column_drivers $driver
  lappend column_nets $net
  utl::info FLW 960 [format "clock column %d: %d sinks, %s at x = %.2f um" $k $count $master \
    [ord::dbu_to_microns [lindex $column_x $k]]]
}

# Branch points, from the columns up to the root
set level_drivers $column_drivers
set level_x $column_x
set trunk_nets {}
set trunk_cells $column_drivers
foreach level {quarter half} {
  set drivers {}
  set xs {}
  for {set k 0} {$k < [llength $level_drivers]} {incr k 2} {
    set x [expr {([lindex $level_x $k] + [lindex $level_x [expr {$k + 1}]]) / 2}]
    set index [expr {$k / 2}]
    set driver [trunk_buffer clk_${level}_$index BUFx12_ASAP7_75t_L $x $trunk_y]
    set net [trunk_net clk_${level}_$index $driver]
    foreach child [lrange $level_drivers $k [expr {$k + 1}]] {
      [$child findITerm A] connect $net
    }
    lappend drivers $driver
    lappend xs $x
    lappend trunk_nets $net
    lappend trunk_cells $driver
  }
  set level_drivers $drivers
  set level_x $xs
}

# Root at the pin
set root [trunk_buffer clk_root BUFx12_ASAP7_75t_L $pin_x $trunk_y]
set root_net [trunk_net clk_root $root]
foreach child $level_drivers {
  [$child findITerm A] connect $root_net
}
[$root findITerm A] connect $clock_net
lappend trunk_nets $root_net
lappend trunk_cells $root
utl::info FLW 961 [format "clock trunk: root at x = %.2f um, branch points at y = %.2f um, %d buffers" \
  [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $trunk_y] [llength $trunk_cells]]

# The trunk's cells stay where they are built
# Their nets stay open to the tree step, which balances the columns by delay on the lighter ones. With
# the nets kept as well, the columns' subtrees were built one by one and their registers spread over
# 108 ps at SS.
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
set ::clock_trunk_nets [lmap net $trunk_nets {$net getName}]
set ::clock_column_nets [lmap net $column_nets {$net getName}]

# Trunk wires
# Minimum width at twice the spacing, as the tree step gives its own upper nets
create_ndr -name clock_trunk -spacing *2
foreach name $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
