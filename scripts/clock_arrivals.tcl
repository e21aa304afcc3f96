# Clock arrivals at the clock pin of every tile copy, and at the registers behind them
#
# Run in the timer with CLOCK_LIBS (one corner, with the tile's view unless the tile is linked as its
# netlist), CLOCK_NETLISTS (the tile's first when it is given), CLOCK_TOP, CLOCK_BLOCK, CLOCK_PIN,
# CLOCK_SPEF, CLOCK_SDC, CLOCK_CLOCK and CLOCK_TABLE (the output) in the environment. CLOCK_BLOCK_SPEF
# gives the parasitics of every copy where the tile is linked as its netlist.

proc fail {text} {
  puts "clock arrivals: cannot run: $text"
  exit 2
}

foreach name {CLOCK_LIBS CLOCK_NETLISTS CLOCK_TOP CLOCK_BLOCK CLOCK_PIN CLOCK_SPEF CLOCK_SDC CLOCK_CLOCK CLOCK_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set block_spef {}
if {[info exists ::env(CLOCK_BLOCK_SPEF)]} {
  set block_spef $::env(CLOCK_BLOCK_SPEF)
}
foreach file [concat $::env(CLOCK_LIBS) $::env(CLOCK_NETLISTS) $::env(CLOCK_SPEF) $::env(CLOCK_SDC) $block_spef] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing"
  }
}

# Design
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CLOCK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CLOCK_TOP)

set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(CLOCK_BLOCK)" *] {get_full_name $cell}]]
if {[llength $copies] == 0} {
  fail "$::env(CLOCK_TOP) holds no $::env(CLOCK_BLOCK)"
}

# Parasitics
# Each copy linked as its netlist gets the tile's own extraction, and the top's nets come last.
if {$block_spef ne ""} {
  foreach copy $copies {
    read_spef -path $copy $block_spef
  }
}
read_spef $::env(CLOCK_SPEF)

# Constraints, with the clock propagated through the built tree
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set clock [get_clocks $::env(CLOCK_CLOCK)]
if {[llength $clock] == 0} {
  fail "the constraints define no clock $::env(CLOCK_CLOCK)"
}

# Arrivals at the pins
set failed {}
set table [open $::env(CLOCK_TABLE) w]
foreach copy $copies {
  set name "$copy/$::env(CLOCK_PIN)"
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    lappend failed "$name is not found"
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    lappend failed "$name has no arrival of $::env(CLOCK_CLOCK)"
    continue
  }
  set pin_late($copy) $late
  puts $table [format "pin %s %.1f %.1f" $copy $early $late]
}

# Arrivals at the registers, late, in each copy and in the band
# Where the tile is its view, its copies hold no register of their own.
set band {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $::env(CLOCK_BLOCK)} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    lappend failed "[get_full_name $pin] has no arrival of $::env(CLOCK_CLOCK)"
    continue
  }
  set name [get_full_name $pin]
  set owner {}
  foreach copy $copies {
    if {[string first "$copy/" $name] == 0} {
      set owner $copy
      break
    }
  }
  if {$owner eq ""} {
    lappend band $late
  } else {
    lappend inside($owner) $late
  }
}
if {[llength $band]} {
  set band [lsort -real $band]
  puts $table [format "band %d %.1f %.1f" [llength $band] [lindex $band 0] [lindex $band end]]
}
foreach copy $copies {
  if {[info exists inside($copy)] && [info exists pin_late($copy)]} {
    set times [lsort -real $inside($copy)]
    puts $table [format "inside %s %d %.1f %.1f" $copy [llength $times] \
      [expr {[lindex $times 0] - $pin_late($copy)}] [expr {[lindex $times end] - $pin_late($copy)}]]
  }
}
close $table

if {[llength $failed]} {
  foreach text $failed {
    puts "clock arrivals: FAIL $text"
  }
  exit 1
}
puts "clock arrivals: [llength $copies] copies of $::env(CLOCK_BLOCK), written to $::env(CLOCK_TABLE)"
