# Clock arrival and slew at the event counters' flops of revision 2, one corner a run
#
# Run by the flow's run target with CORNERS set to one corner; writes REV2_CLOCK_TABLE.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The constraints without their driving cells, which name the slow library alone
set file [open $::env(RESULTS_DIR)/6_final.sdc]
set constraints [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*set_driving_cell}]
close $file
set sdc $::env(OBJECTS_DIR)/clock_records.sdc
set file [open $sdc w]
puts $file [join $constraints "\n"]
close $file
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set corner [lindex $::env(CORNERS) 0]
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set groups [dict create]
foreach pin [get_pins -hierarchical {u_regs.*/CLK}] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {^u_regs\.(g_counter\[\d\])\.value} $name -> group] || [regexp {^u_regs\.(bubble_seen|mispredict_seen|incomplete_seen)} $name -> group]} {
    dict lappend groups $group $pin
  }
}

proc stats {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

set table [open $::env(REV2_CLOCK_TABLE) w]
puts $table "Clock at the event counters' flops, $corner corner, ps after the clk edge at its port (extracted wires)"
puts $table ""
puts $table [format "%-14s %5s %25s %25s %10s" register flops "late arrival min/mean/max" "early arrival min/mean/max" "max slew"]
dict for {group pins} $groups {
  set late {}
  set early {}
  set slews {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
    lappend slews [get_property $pin slew_max]
  }
  lassign [stats $late] late_low late_mean late_high
  lassign [stats $early] early_low early_mean early_high
  puts $table [format "%-14s %5d %8.1f %7.1f %8.1f %8.1f %7.1f %8.1f %10.1f" $group [llength $pins] \
    $late_low $late_mean $late_high $early_low $early_mean $early_high [tcl::mathfunc::max {*}$slews]]
}
close $table
