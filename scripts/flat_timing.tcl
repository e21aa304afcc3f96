# Flat timing of the top, with every tile copy timed through its own netlist and parasitics
#
# sta -exit scripts/flat_timing.tcl, with FLAT_LIBS, FLAT_NETLISTS (the tile's first), FLAT_TOP, FLAT_BLOCK,
# FLAT_BLOCK_SPEF, FLAT_TOP_SPEF, FLAT_SDC (the mode's files), FLAT_MODE, FLAT_CORNER, FLAT_CLOCK_TREE (0 before the tree),
# FLAT_SKEW_CLOCK, FLAT_SKEW_LIMIT (ps) and FLAT_PATHS (report file) in the environment. One mode and one
# corner a session, since a second corner's libraries would mix into the first's clock latencies.

proc fail {text} {
  puts "flat timing: cannot run: $text"
  exit 2
}

foreach name {FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_BLOCK FLAT_BLOCK_SPEF FLAT_TOP_SPEF FLAT_SDC FLAT_MODE
              FLAT_CORNER FLAT_CLOCK_TREE FLAT_SKEW_CLOCK FLAT_SKEW_LIMIT FLAT_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_BLOCK_SPEF) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# Design
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

set copies [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *]
if {[llength $copies] == 0} {
  fail "$::env(FLAT_TOP) holds no $::env(FLAT_BLOCK)"
}

# Parasitics
# Each copy gets the block's own extraction under its instance name, and the top's nets come last.
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(FLAT_BLOCK_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# Constraints
# The SDC reads the mean clock arrival once the tree is built, as the flow does after clock tree synthesis.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set paths [open $::env(FLAT_PATHS) w]
close $paths
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $::env(FLAT_PATHS)
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $::env(FLAT_PATHS)
report_clock_latency -digits 1 >> $::env(FLAT_PATHS)

# Skew over every register of the clock, in the tiles and in the band alike
# The spread is taken over late arrivals and over early ones apart, so the derate between the two
# does not count as skew.
set clock [get_clocks $::env(FLAT_SKEW_CLOCK)]
set registers [all_registers -clock $clock -edge_triggered -clock_pins]
set late {}
set early {}
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
    lappend late [list $arrival [get_full_name $pin]]
    lappend early [list [get_property $pin arrival_min_rise] [get_full_name $pin]]
  }
}
if {[llength $late] < [llength $registers]} {
  fail "[expr {[llength $registers] - [llength $late]}] of [llength $registers] registers of $::env(FLAT_SKEW_CLOCK) have no clock arrival"
}
set late [lsort -real -index 0 $late]
set early [lsort -real -index 0 $early]
set late_spread [expr {[lindex $late end 0] - [lindex $late 0 0]}]
set early_spread [expr {[lindex $early end 0] - [lindex $early 0 0]}]
if {$late_spread >= $early_spread} {
  set skew $late_spread
  set first [lindex $late 0 1]
  set last [lindex $late end 1]
} else {
  set skew $early_spread
  set first [lindex $early 0 1]
  set last [lindex $early end 1]
}
set inside 0
foreach copy $copies {
  set prefix "[get_full_name $copy]/"
  foreach item $late {
    if {[string first $prefix [lindex $item 1]] == 0} {
      incr inside
    }
  }
}

# Verdict
set failed {}
if {$setup < 0} {
  lappend failed setup
}
if {$hold < 0} {
  lappend failed hold
}
if {$skew > $::env(FLAT_SKEW_LIMIT)} {
  lappend failed skew
}
puts [format "FLAT %-5s %-4s setup %8.1f ps  hold %7.1f ps  skew %6.1f ps over %d registers (%d in the %d %s copies)  %s" \
  $::env(FLAT_MODE) $::env(FLAT_CORNER) $setup $hold $skew [llength $registers] $inside [llength $copies] \
  $::env(FLAT_BLOCK) [expr {[llength $failed] ? "FAIL [join $failed {, }]" : "PASS"}]]
puts "  earliest clock pin $first, latest $last"
exit [expr {[llength $failed] ? 1 : 0}]
