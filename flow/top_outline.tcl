# Top outline: the row of tiles, channels and end margins across; band, tiles and strip up

source [file join [file dirname [info script]] outline.tcl]

set tile [[ord::get_db] findMaster ild_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set count $outline::tile_count
set margin $outline::top_margin

set width [expr {2 * $outline::end_margin + $count * $tile_width + ($count - 1) * $outline::channel_width}]
set height [expr {2 * $margin + [outline::band_height] + $outline::row_halo + $tile_height + $outline::row_halo + [outline::strip_height]}]

# Whole sites across, so that the east margin matches the west one
set site_width [ord::dbu_to_microns [[outline::site] getWidth]]
set core_width [expr {round(($width - 2 * $margin) / $site_width) * $site_width}]
set width [expr {$core_width + 2 * $margin}]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Top outline: die %.3f x %.3f um, ratio %.2f, band %.2f um, strip %.2f um, tile %.3f x %.3f um" \
  $width $height [expr {$width / $height}] [outline::band_height] [outline::strip_height] $tile_width $tile_height]
