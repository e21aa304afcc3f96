# Pin helpers shared by the tile and the top

namespace eval pins {
  # Spread pins evenly over a stretch of one edge, in the order given
  proc spread {names edge layer from to} {
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set step [expr {double($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
      set along [expr {$from + ($index + 0.5) * $step}]
      switch $edge {
        north {set location [list $along $height]}
        south {set location [list $along 0]}
        east {set location [list $width $along]}
        west {set location [list 0 $along]}
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      incr index
    }
  }

  proc bits {bus low count} {
    set names {}
    for {set bit $low} {$bit < $low + $count} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
    return $names
  }
}
