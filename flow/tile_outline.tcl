# Tile outline from its expected placed area, shaped so that the top comes out near 7:1, then the
# frozen core

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set placed_area [expr {$cell_area * $outline::tile_growth}]
set core_area [expr {$placed_area / $outline::tile_utilization}]

set site_width [ord::dbu_to_microns [[outline::site] getWidth]]
set row_height [ord::dbu_to_microns [[outline::site] getHeight]]
set margin $outline::tile_margin
set count $outline::tile_count

# Top height less the tile's: band, strip, halos and margins
set top_extra [expr {[outline::band_height] + [outline::strip_height] + 2 * $outline::row_halo + 2 * $outline::top_margin}]

# Try every core width in sites and keep the one whose top is nearest the ratio
set best_error 1e9
set low [expr {int(0.5 * sqrt($core_area) / $site_width)}]
set high [expr {int(2.0 * sqrt($core_area) / $site_width)}]
for {set sites $low} {$sites <= $high} {incr sites} {
  set core_width [expr {$sites * $site_width}]
  set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
  set tile_width [expr {$core_width + 2 * $margin}]
  set tile_height [expr {$core_height + 2 * $margin}]
  set top_width [expr {2 * $outline::end_margin + $count * $tile_width + ($count - 1) * $outline::channel_width}]
  set top_height [expr {$tile_height + $top_extra}]
  set error [expr {abs($top_width / $top_height - $outline::ratio)}]
  if {$error < $best_error} {
    set best_error $error
    set best [list $core_width $core_height $tile_width $tile_height $top_width $top_height]
  }
}
lassign $best core_width core_height tile_width tile_height top_width top_height
puts [format "Tile core from the cell area: %.3f x %.3f um" $core_width $core_height]

# Frozen core
lassign $outline::tile_core core_width core_height
set tile_width [expr {$core_width + 2 * $margin}]
set tile_height [expr {$core_height + 2 * $margin}]
set top_width [expr {2 * $outline::end_margin + $count * $tile_width + ($count - 1) * $outline::channel_width}]
set top_height [expr {$tile_height + $top_extra}]

set ::env(DIE_AREA) [list 0 0 $tile_width $tile_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Tile outline: cells %.1f um2, expected placed %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $placed_area $core_width $core_height $tile_width $tile_height]
puts [format "Top outline from it: %.2f x %.2f um, ratio %.2f" $top_width $top_height [expr {$top_width / $top_height}]]
