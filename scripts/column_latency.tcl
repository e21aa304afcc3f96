# Clock latency of the top's eight tile columns, late at one corner
#
# Run in the timer with COLUMN_LEFS (technology LEF first), COLUMN_DEF, COLUMN_LIBS
# (one corner, with the tile's view), COLUMN_SDC (one or more files), COLUMN_SPEF (empty to estimate the wires
# from the placement with COLUMN_RC, the platform's setRC.tcl) and COLUMN_TABLE in the environment. A band
# register belongs to the column whose tile's middle is nearest. The trunk's drivers (clk_column_K) are
# given with their input and output arrivals.

proc fail {text} {
  puts "column latency: cannot run: $text"
  exit 2
}

foreach name {COLUMN_LEFS COLUMN_DEF COLUMN_LIBS COLUMN_SDC COLUMN_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set spef [expr {[info exists ::env(COLUMN_SPEF)] ? $::env(COLUMN_SPEF) : ""}]
foreach file [concat $::env(COLUMN_LEFS) $::env(COLUMN_DEF) $::env(COLUMN_LIBS) $::env(COLUMN_SDC) $spef] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

foreach lib $::env(COLUMN_LIBS) {
  read_liberty $lib
}
foreach lef $::env(COLUMN_LEFS) {
  read_lef $lef
}
read_def $::env(COLUMN_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach sdc $::env(COLUMN_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  # clock wires as the tree step prices them
  source $::env(COLUMN_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Columns
set middles {}
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend middles [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[llength $middles] == 0} {
  fail "$::env(COLUMN_DEF) holds no tile"
}

proc late {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    fail "[get_full_name $pin] has no clock arrival"
  }
  return $time
}

foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [lindex [get_cells -of_objects $pin] 0]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  set nearest ""
  foreach {name middle} $middles {
    if {$nearest eq "" || abs($x - $middle) < $best} {
      set nearest $name
      set best [expr {abs($x - $middle)}]
    }
  }
  lappend times($nearest) [late $pin]
}

set table [open $::env(COLUMN_TABLE) w]
puts $table [format "%-8s  %8s  %9s  %7s  %7s  %7s  %8s" column "tile pin" registers first mean last "trunk in"]
set all {}
foreach {name middle} $middles {
  set pin [late [get_pins $name/clk]]
  set list [lsort -real $times($name)]
  set all [concat $all $list]
  set driver [string map {u_tile clk_column_} $name]
  set trunk [expr {[llength [get_cells -quiet $driver]] ? [format %.1f [late [get_pins $driver/A]]] : "-"}]
  puts $table [format "%-8s  %8.1f  %9d  %7.1f  %7.1f  %7.1f  %8s" $name $pin [llength $list] [lindex $list 0] \
    [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] [lindex $list end] $trunk]
}
set all [lsort -real $all]
puts $table [format "band: %d registers, %.1f to %.1f ps" [llength $all] [lindex $all 0] [lindex $all end]]
close $table
puts "column latency: [expr {[llength $middles] / 2}] columns written to $::env(COLUMN_TABLE)"
