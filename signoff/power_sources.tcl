# Bump feed points of the top level, from its DEF: tclsh signoff/power_sources.tcl DEF [CONFIG]
#
# Bumps sit at (25 + 50i, 25 + 50j) um from the die's origin, VDD where i + j is even and VSS where it is
# odd. Each bump feeds its own net's M9 straps inside the 20 um square under it, at three points along
# each strap. The table between the two marker lines of CONFIG (default signoff/ild_top.toml) is replaced.
lassign $argv def config
if {$config eq ""} {
  set config signoff/ild_top.toml
}
set pitch 50.0
set first 25.0
set half 10.0
set layer M9

set file [open $def]
set text [read $file]
close $file

# Die and units
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units]} {
  puts stderr "power_sources: $def gives no UNITS DISTANCE MICRONS"
  exit 1
}
if {![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x0 y0 x1 y1]} {
  puts stderr "power_sources: $def gives no DIEAREA rectangle"
  exit 1
}
set left [expr {double($x0) / $units}]
set bottom [expr {double($y0) / $units}]
set width [expr {double($x1 - $x0) / $units}]
set height [expr {double($y1 - $y0) / $units}]

# Straps on M9, as rectangles in um, for each supply net
proc straps {text net layer units} {
  set from [string first "\nSPECIALNETS " $text]
  set to [string first "\nEND SPECIALNETS" $text]
  if {$from < 0 || $to < $from} {
    return {}
  }
  set found {}
  set current ""
  foreach line [split [string range $text $from $to] \n] {
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      set current $name
      set x ""
      set y ""
    }
    if {$current ne $net} continue
    if {[regexp {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(\d+)[^(]*\(\s*([-\d*]+)\s+([-\d*]+)[^)]*\)\s*\(\s*([-\d*]+)\s+([-\d*]+)} $line -> wire_layer wire_width ax ay bx by]} {
      if {$ax eq "*"} { set ax $x }
      if {$ay eq "*"} { set ay $y }
      if {$bx eq "*"} { set bx $ax }
      if {$by eq "*"} { set by $ay }
      set x $bx
      set y $by
      if {$wire_layer ne $layer} continue
      set grow [expr {$wire_width / 2.0}]
      lappend found [list [expr {(min($ax, $bx) - ($ax == $bx ? $grow : 0)) / double($units)}] \
                          [expr {(min($ay, $by) - ($ay == $by ? $grow : 0)) / double($units)}] \
                          [expr {(max($ax, $bx) + ($ax == $bx ? $grow : 0)) / double($units)}] \
                          [expr {(max($ay, $by) + ($ay == $by ? $grow : 0)) / double($units)}]]
    } elseif {[regexp {RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> rect_layer ax ay bx by]} {
      if {$rect_layer ne $layer} continue
      lappend found [list [expr {min($ax, $bx) / double($units)}] [expr {min($ay, $by) / double($units)}] \
                          [expr {max($ax, $bx) / double($units)}] [expr {max($ay, $by) / double($units)}]]
    }
  }
  return $found
}

# Feed points: three along each strap where it crosses a bump's square
set points [dict create VDD {} VSS {}]
set lines {}
foreach net {VDD VSS} {
  dict set owned $net [straps $text $net $layer $units]
  if {![llength [dict get $owned $net]]} {
    puts stderr "power_sources: $def has no $layer straps on $net"
    exit 1
  }
}
for {set i 0} {$first + $pitch * $i + $half <= $width} {incr i} {
  for {set j 0} {$first + $pitch * $j + $half <= $height} {incr j} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set cx [expr {$left + $first + $pitch * $i}]
    set cy [expr {$bottom + $first + $pitch * $j}]
    set fed 0
    foreach strap [dict get $owned $net] {
      lassign $strap sx0 sy0 sx1 sy1
      set ax [expr {max($sx0, $cx - $half)}]
      set bx [expr {min($sx1, $cx + $half)}]
      set ay [expr {max($sy0, $cy - $half)}]
      set by [expr {min($sy1, $cy + $half)}]
      if {$ax > $bx || $ay > $by} continue
      foreach share {0.1 0.5 0.9} {
        if {$by - $ay >= $bx - $ax} {
          set point [list [expr {($ax + $bx) / 2}] [expr {$ay + $share * ($by - $ay)}]]
        } else {
          set point [list [expr {$ax + $share * ($bx - $ax)}] [expr {($ay + $by) / 2}]]
        }
        dict lappend points $net [format {["%s", %.3f, %.3f]} $layer {*}$point]
      }
      incr fed
    }
    if {!$fed} {
      puts stderr [format "power_sources: no %s strap under the bump at (%.1f, %.1f)" $net $cx $cy]
      exit 1
    }
  }
}

# The table in the configuration
set begin "# Bump feed points (generated)"
set end "# End of bump feed points"
set table [list $begin "\[power.sources\]"]
foreach net {VDD VSS} {
  lappend table "$net = \[" {*}[lmap point [dict get $points $net] { string cat "  " $point "," }] "\]"
}
lappend table $end
set file [open $config]
set old [read $file]
close $file
set from [string first $begin $old]
set to [string first $end $old]
if {$from < 0 || $to < $from} {
  puts stderr "power_sources: $config lacks the lines '$begin' and '$end'"
  exit 1
}
set file [open $config w]
puts -nonewline $file "[string range $old 0 [expr {$from - 1}]][join $table \n][string range $old [expr {$to + [string length $end]}] end]"
close $file
puts [format "power_sources: %d VDD and %d VSS feed points on a %.1f x %.1f um die" \
  [llength [dict get $points VDD]] [llength [dict get $points VSS]] $width $height]
