# Tile pins by edge and byte lane

source [file join [file dirname [info script]] pins.tcl]

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

set lane_width [expr {$width / 8}]

# North: fetch bytes, byte j over lane j
for {set lane 0} {$lane < 8} {incr lane} {
  pins::spread [pins::bits fetch_data [expr {8 * $lane}] 8] north M5 \
    [expr {$lane * $lane_width}] [expr {($lane + 1) * $lane_width}]
}

# South middle: clock, stage enables and scan, with clk exactly at the centre
set middle [expr {$width / 2}]
set gap 1.5
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
pins::spread [concat [pins::bits scan_in 0 4] {load_a a_from_spare load_spare load_b}] south M5 \
  [expr {$middle - $gap}] [expr {$middle - 0.1}]
pins::spread [concat {load_d load_t load_5 load_6 scan_en} [pins::bits scan_out 0 4]] south M5 \
  [expr {$middle + 0.1}] [expr {$middle + $gap}]

# South: results of entry, position or byte j under lane j, lanes squeezed beside the middle
set result_lane [expr {($middle - $gap) / 4}]
for {set lane 0} {$lane < 8} {incr lane} {
  # entry e sends its marks of bytes e+1 to 7 only
  set marks_from [expr {$lane * (15 - $lane) / 2}]
  set names [concat \
    [pins::bits res4_exit [expr {5 * $lane}] 5] \
    [pins::bits res5_marks $marks_from [expr {7 - $lane}]] \
    [pins::bits res5_exit [expr {5 * $lane}] 5] \
    [pins::bits res6_marks $marks_from [expr {7 - $lane}]] \
    [pins::bits res6_exit [expr {5 * $lane}] 5] \
    [pins::bits res6_predecode [expr {4 * $lane}] 4] \
    [pins::bits res6_data [expr {8 * $lane}] 8]]
  if {$lane < 4} {
    set from [expr {$lane * $result_lane}]
  } else {
    set from [expr {$middle + $gap + ($lane - 4) * $result_lane}]
  }
  pins::spread $names south M5 $from [expr {$from + $result_lane}]
}

# East and west: lookahead position i at the same height on both sides, so that a tile's
# outputs face its west neighbour's inputs straight across the channel. Position 0 is at the top.
set slot [expr {($height - 2 * $gap) / 14}]
for {set position 0} {$position < 14} {incr position} {
  set to [expr {$height - $gap - $position * $slot}]
  set from [expr {$to - $slot}]
  pins::spread [concat [pins::bits la_in [expr {8 * $position}] 8] [pins::bits la_valid_in $position 1]] \
    east M4 $from $to
  pins::spread [concat [pins::bits la_out [expr {8 * $position}] 8] [pins::bits la_valid_out $position 1]] \
    west M4 $from $to
}
