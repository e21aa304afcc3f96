# Incremental global and detailed route of the nets that the patch changed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_eco.odb 5_0_start.sdc
set_propagated_clock [all_clocks]

# The timing ECO reads the constraints under the base flow's name
file copy -force $::env(RESULTS_DIR)/5_0_start.sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# Router settings of the base flow's global route
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
set changed {}
foreach net [$block getNets] {
  if {[odb::dbStringProperty_find $net rev2_eco] != "NULL"} {
    lappend changed $net
  }
}
utl::info FLW 985 "[llength $changed] nets changed by the patch"

proc take_up {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Pins joined again inside the session count as edits, so the router takes up these nets. Cells under
# dont_touch refuse it, and every changed net has other pins.
proc touch {nets} {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isDoNotTouch]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
}

global_route -start_incremental
utl::info FLW 986 "Took up the wires of [take_up $changed] changed nets"
touch $changed
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_2_congestion.rpt

# Detailed route with the base flow's arguments. A route can stop on an untouched net whose wire the
# changes cut (DRT-1231); that net's wire is taken up too and the route runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt] $::env(DETAILED_ROUTE_ARGS)]
}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  if {$attempt > 3 || ![regexp {DRT-1231} $message]} {
    error $message
  }
  set broken {}
  foreach name [regexp -all -inline {net (\S+)} $message] {
    set net [$block findNet [lindex $name 1]]
    if {$net != "NULL"} {
      lappend broken $net
    }
  }
  if {[llength $broken] == 0} {
    error $message
  }
  utl::warn FLW 987 "Route attempt $attempt stopped on [llength $broken] untouched nets; their wires are taken up"
  global_route -start_incremental
  take_up $broken
  foreach net $broken {
    odb::dbStringProperty_create $net rev2_eco "cut by the route"
  }
  touch $broken
  global_route -end_incremental
}

check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
# The timing ECO may change the patch's cells and the nets that the patch changed, and nothing else of
# the start: its hold repair otherwise pads start endpoints all over the block (454 hold buffers on
# start nets in the first run). Start cells are locked and, with the start nets, kept from repair;
# fill gives back their status and lifts what this stage set.
set untouched [open $::env(RESULTS_DIR)/5_2_route.untouched w]
set file [open $::env(RESULTS_DIR)/5_1_eco.places]
foreach line [split [read $file] "\n"] {
  set inst [$block findInst [lindex $line 0]]
  if {$line eq "" || $inst == "NULL"} continue
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    puts $untouched "inst [$inst getName]"
  }
}
close $file
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [odb::dbStringProperty_find $net rev2_eco] != "NULL"} continue
  $net setDoNotTouch 1
  puts $untouched "net [$net getName]"
}
close $untouched
write_db $::env(RESULTS_DIR)/5_2_route.odb
