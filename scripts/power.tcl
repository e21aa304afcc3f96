# Power of one level's cells from the activity of a simulated run
#
# Run in the timer with POWER_LIBS (one corner, and the tile's view at the top), POWER_NETLIST (one or
# more files), POWER_TOP, POWER_SPEF, POWER_SDC, POWER_VCD or POWER_SAIF, POWER_SCOPE, POWER_BLOCK (the
# tile's name) and POWER_INSTANCES (the report of each cell) in the environment. POWER_BLOCK_SPEF gives
# the parasitics of every copy of the block where the block is linked as its netlist.

proc fail {text} {
  puts "power: cannot run: $text"
  exit 2
}

foreach name {POWER_LIBS POWER_NETLIST POWER_TOP POWER_SPEF POWER_SDC POWER_SCOPE POWER_BLOCK POWER_INSTANCES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set activity {}
foreach name {POWER_VCD POWER_SAIF} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend activity $name
  }
}
if {[llength $activity] != 1} {
  fail "set one of POWER_VCD and POWER_SAIF"
}
set activity_file $::env([lindex $activity 0])
set block_spef {}
if {[info exists ::env(POWER_BLOCK_SPEF)]} {
  set block_spef $::env(POWER_BLOCK_SPEF)
}
foreach file [concat $::env(POWER_LIBS) $::env(POWER_NETLIST) $::env(POWER_SPEF) $::env(POWER_SDC) $activity_file $block_spef] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLIST) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)
read_spef $::env(POWER_SPEF)
if {$block_spef ne ""} {
  foreach copy [get_cells -filter "ref_name == $::env(POWER_BLOCK)" *] {
    read_spef -path [get_full_name $copy] $block_spef
  }
}

# Loads and drivers of the ports
# Only these lines of the SDC are taken. A clock from the SDC would run every clock pin at its own
# rate, even where the run gates or stops it, so all activity comes from the simulation.
set sdc [open $::env(POWER_SDC)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*(set_load|set_driving_cell)\s} $line]} {
    eval $line
  }
}
close $sdc

if {$activity eq "POWER_SAIF"} {
  read_saif -scope $::env(POWER_SCOPE) $activity_file
} else {
  read_vcd -scope $::env(POWER_SCOPE) $activity_file
}

report_power -digits 4
report_activity_annotation
report_power -instances [get_cells -filter "ref_name != $::env(POWER_BLOCK)" *] -digits 6 > $::env(POWER_INSTANCES)
puts "COPIES [llength [get_cells -quiet -filter "ref_name == $::env(POWER_BLOCK)" *]]"
