# Sizes shared by the tile and the top

namespace eval outline {
  variable tile_count 8
  variable tile_utilization 0.58
  variable ratio 7.0

  # Channels between tiles and the routing margins at both ends of the row
  variable channel_width 8.0
  variable end_margin 8.0

  # Die to core at each level, and the space between tile edges and the top's rows
  variable tile_margin 0.54
  variable top_margin 0.54
  variable row_halo 0.54

  # Placed tile area over its synthesized area (scan flops, taps, port buffers and repair),
  # measured at placement and written back here
  variable tile_growth 1.165

  # Tile core in um, frozen at release 1.1 so that later RTL changes keep the chip's floorplan
  variable tile_core {45.036 41.850}

  # Horizontal wires at the busiest point of the band, and in the north strip (the wrap bus
  # plus the tracks of one strap pair). The band's 600 of the first plan overflowed the global
  # routes by about 1,000 tracks under tiles 1 and 6, with repair and hold buffers in place.
  variable band_wires 660
  variable strip_wires 123

  # Share of the horizontal tracks on M2, M4 and M6 that signal routing can use
  variable track_share 0.7

  proc site {} {
    foreach lib [[ord::get_db] getLibs] {
      set site [$lib findSite $::env(PLACE_SITE)]
      if {$site != "NULL"} {
        return $site
      }
    }
    utl::error FLW 900 "Site $::env(PLACE_SITE) is in no library"
  }

  proc height_for_wires {wires} {
    variable track_share
    set tech [[ord::get_db] getTech]
    set tracks_per_um 0.0
    foreach name {M2 M4 M6} {
      set pitch [ord::dbu_to_microns [[$tech findLayer $name] getPitchY]]
      set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
    }
    set row [ord::dbu_to_microns [[site] getHeight]]
    return [expr {ceil($wires / ($track_share * $tracks_per_um) / $row) * $row}]
  }

  proc band_height {} {
    variable band_wires
    return [height_for_wires $band_wires]
  }

  proc strip_height {} {
    variable strip_wires
    return [height_for_wires $strip_wires]
  }

  # Lower left corner of tile k, from the die height and the tile's size
  # The corner lies on the pitch of M5 across and of M4 up, so that the tile's pins, which sit on
  # its own tracks, also sit on the top's. It moves down rather than into the strip's halo.
  proc tile_origin {k die_height tile_width tile_height} {
    variable end_margin
    variable channel_width
    variable top_margin
    variable row_halo
    set tech [[ord::get_db] getTech]
    set pitch_x [ord::dbu_to_microns [[$tech findLayer M5] getPitchX]]
    set pitch_y [ord::dbu_to_microns [[$tech findLayer M4] getPitchY]]
    set x [expr {$end_margin + $k * ($tile_width + $channel_width)}]
    set x [expr {round($x / $pitch_x) * $pitch_x}]
    set y [expr {$die_height - $top_margin - [strip_height] - $row_halo - $tile_height}]
    set y [expr {floor($y / $pitch_y + 1e-6) * $pitch_y}]
    return [list $x $y]
  }
}
