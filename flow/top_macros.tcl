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

# North strip: repeaters only
# The strip above the tiles carries the wrap bus east. A soft blockage keeps global placement from
# filling it with the input registers, which congested it, while repairs may still put buffers there.
set core [$block getCoreArea]
set strip_bottom [expr {[$core yMax] - [ord::microns_to_dbu [outline::strip_height]]}]
set strip [odb::dbBlockage_create $block [$core xMin] $strip_bottom [$core xMax] [$core yMax]]
$strip setSoft

# Wrap register at the east end
# The wrap register drives tile 7's lookahead pins, which face the rows east of the tile, and its
# own clock gates branch off there. Left to the placer it spread along the band, with a gated tree
# 150 ps later than the rest and 350 ps of wire to the tile. A fence holds its flops, clock gates,
# the selects before them and the inverters after them, whose names the netlist does not share.
set tile7 [[$block findInst u_tile[expr {$outline::tile_count - 1}]] getBBox]
set east [odb::dbRegion_create $block wrap_east]
$east setRegionType EXCLUSIVE
odb::dbBox_create $east [expr {[$tile7 xMax] + [ord::microns_to_dbu 0.49]}] [$tile7 yMin] \
  [$core xMax] [$tile7 yMax]
set wrap_group [odb::dbGroup_create $east wrap_east]

set members {}
foreach inst [$block getInsts] {
  if {[string match u_wrap.* [$inst getName]]} {
    lappend members $inst
  }
}
set cells $members
foreach inst $members {
  set data [$inst findITerm D]
  if {$data != "NULL" && [$data getNet] != "NULL"} {
    foreach iterm [[$data getNet] getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
        lappend cells [$iterm getInst]
      }
    }
  }
  set output [$inst findITerm QN]
  if {$output != "NULL" && [$output getNet] != "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
        lappend cells [$iterm getInst]
      }
    }
  }
}
foreach inst [lsort -unique $cells] {
  $wrap_group addInst $inst
}
utl::info FLW 932 "[llength [lsort -unique $cells]] cells of the wrap register fenced east of tile 7"
