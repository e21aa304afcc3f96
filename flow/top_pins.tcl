# Top pins: fetch north over each tile's lanes, decode south under them, the rest west and east

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] pins.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set tile [[ord::get_db] findMaster ild_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set lane_width [expr {$tile_width / 8}]

# The fetch control and address come down over tile 0; byte i sits over tile i/8, lane i%8
set address [concat {fetch_valid fetch_ready fetch_start} [pins::bits fetch_entry 0 6] [pins::bits fetch_addr 6 58]]
set per_lane [expr {([llength $address] + 7) / 8}]
for {set k 0} {$k < $outline::tile_count} {incr k} {
  set x [lindex [outline::tile_origin $k $height $tile_width $tile_height] 0]
  for {set lane 0} {$lane < 8} {incr lane} {
    set byte [expr {8 * $k + $lane}]
    set names [pins::bits fetch_data [expr {8 * $byte}] 8]
    if {$k == 0} {
      set names [concat $names [lrange $address [expr {$lane * $per_lane}] [expr {($lane + 1) * $per_lane - 1}]]]
    }
    set from [expr {$x + $lane * $lane_width}]
    pins::spread $names north M5 $from [expr {$from + $lane_width}]
  }
}

# Decode outputs of byte i under the same lane; the block's address and valid under tile 0
set address [concat dec_valid [pins::bits dec_addr 6 58]]
set per_lane [expr {([llength $address] + 7) / 8}]
for {set k 0} {$k < $outline::tile_count} {incr k} {
  set x [lindex [outline::tile_origin $k $height $tile_width $tile_height] 0]
  for {set lane 0} {$lane < 8} {incr lane} {
    set byte [expr {8 * $k + $lane}]
    set names [concat [pins::bits dec_data [expr {8 * $byte}] 8] [pins::bits dec_start $byte 1] \
      [pins::bits dec_end $byte 1] [pins::bits dec_predecode [expr {4 * $byte}] 4]]
    if {$k == 0} {
      set names [concat $names [lrange $address [expr {$lane * $per_lane}] [expr {($lane + 1) * $per_lane - 1}]]]
    }
    set from [expr {$x + $lane * $lane_width}]
    pins::spread $names south M5 $from [expr {$from + $lane_width}]
  }
}

# Clock and the decode ready at the middle of the south edge, in the channel between tiles 3 and 4
set middle [expr {$width / 2}]
place_pin -pin_name clk -layer M5 -location [list [expr {$middle - 0.5}] 0] -force_to_die_boundary
place_pin -pin_name dec_ready -layer M5 -location [list [expr {$middle + 0.5}] 0] -force_to_die_boundary

# Scan chains of the west half (tiles 0 to 3, the band's western columns and the register port)
# leave on the west edge, those of the east half on the east edge. Tile 7's chains crossed the whole
# band to the west edge and missed the scan ports' functional budget in flat timing.
proc chain_pins {bits} {
  set names {}
  foreach bit $bits {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $names
}
set west_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 32 33 34 35 40}
set east_chains {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 36 37 38 39}

# West, from the south up: core controls and the register port beside the band, then test
set names [concat flush rst_n reg_clk reg_rst_n reg_req reg_write [pins::bits reg_addr 0 6] \
  [pins::bits reg_wdata 0 32] reg_ack [pins::bits reg_rdata 0 32] scan_en [chain_pins $west_chains]]
pins::spread $names west M4 $outline::top_margin [expr {$height - $outline::top_margin}]

# East, beside the band: the wrap register's fence fills the rows east of tile 7, and the port
# buffers of the chains are placed next to their pins
pins::spread [chain_pins $east_chains] east M4 $outline::top_margin [expr {$outline::top_margin + [outline::band_height]}]
