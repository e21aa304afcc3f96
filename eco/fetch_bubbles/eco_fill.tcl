# Fill cells on the repaired route, once every start cell is seen in its place

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Decap cells that the patch covered, and start cells as release 1.1 placed them
set file [open $::env(RESULTS_DIR)/5_1_eco.decaps]
set covered [split [string trim [read $file]] "\n"]
close $file
set moved {}
set missing {}
set checked 0
set file [open $::env(RESULTS_DIR)/5_1_eco.places]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  lassign $line name master x y orient status
  if {[string match FILLER* $master]} continue
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    if {[lsearch -exact $covered $name] < 0} {
      lappend missing $name
    }
    continue
  }
  incr checked
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    lappend moved "$name ($x $y $orient to [$inst getLocation] [$inst getOrient])"
  }
  $inst setPlacementStatus $status
}
close $file
if {[llength $moved] > 0 || [llength $missing] > 0} {
  utl::error FLW 990 "[llength $moved] start cells moved, such as [lrange $moved 0 4], and [llength $missing] are missing, such as [lrange $missing 0 4]"
}
utl::info FLW 991 "$checked start cells are where release 1.1 placed them"

# Start cells and nets open to later edits again, as in release 1.1
set file [open $::env(RESULTS_DIR)/5_2_route.untouched]
foreach line [split [read $file] "\n"] {
  lassign $line kind name
  if {$kind eq "inst"} {
    [$block findInst $name] setDoNotTouch 0
  } elseif {$kind eq "net"} {
    [$block findNet $name] setDoNotTouch 0
  }
}
close $file

filler_placement $::env(FILL_CELLS)
check_placement
report_design_area
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
