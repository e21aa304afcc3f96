# Abstract and timing view of a level for the one corner in CORNERS, from the stage in
# ABSTRACT_SOURCE and its constraints without driving cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_SOURCE).odb $::env(DESIGN_NAME).views.sdc

set stage [string index $::env(ABSTRACT_SOURCE) 0]
if {$stage >= 6 && [file exists $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# The model carries the insertion delay inside the block, not a source latency
set_clock_latency -source 0 [all_clocks]

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

set corner $::env(CORNERS)
set library $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $library

# Buses that the using level drives from one net
# Gates that read two bits of such a bus see their inputs switch together, which is slower than one
# input at a time, and a model timed pin by pin can't show it. Tile 7's lookahead valid bits all come
# from the wrap register's valid, and flat timing read paths through them up to 76 ps slower than
# the view did. A second model, with every load of the bus moved onto its bit 0, gives the checks and
# arcs that then stand for every bit of the view, each bit keeping its own pin capacitance. The view
# is pessimistic where the bits differ, as in tiles 0 to 6.
set joint_buses [expr {[info exists ::env(VIEW_JOINT_BUSES)] ? $::env(VIEW_JOINT_BUSES) : {}}]
set joined $library.joined
if {[llength $joint_buses] > 0} {
  set ::env(VIEW_LIBS) $::env([string toupper $corner]_LIB_FILES)
  set ::env(VIEW_NETLIST) $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).v
  set ::env(VIEW_SPEF) $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
  set ::env(VIEW_SDC) $::env(RESULTS_DIR)/$::env(DESIGN_NAME).views.sdc
  set ::env(VIEW_LIBRARY_NAME) $::env(DESIGN_NAME)_$corner
  set ::env(VIEW_OUT) $joined
  set script [file join [file dirname $::env(DESIGN_CONFIG)] .. views_joined.tcl]
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_splash $script >@ stdout 2>@ stderr} message]} {
    utl::error FLW 945 "The joined timing model failed: $message"
  }
}

# Pin group of one pin in the Liberty text: its first and last character
proc pin_group {text name} {
  set start [string first "    pin(\"$name\") \{" $text]
  if {$start < 0} {
    utl::error FLW 942 "The view has no pin $name"
  }
  set depth 0
  for {set index $start} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [list $start $index]
        }
      }
    }
  }
  utl::error FLW 943 "The view's pin $name does not end"
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# The joined model stands for the whole view, since the bus also slows paths through other pins
# (tile 7's la_in[29] by 44 ps, through gates that read two valid bits beside it). Each bit of the bus
# takes bit 0's checks and arcs and keeps its own pin capacitance from the model written above.
if {[llength $joint_buses] > 0} {
  set own_text [read_text $library]
  set text [read_text $joined]
  foreach bus $joint_buses {
    lassign [pin_group $text "$bus\[0\]"] start end
    set group [string range $text $start $end]
    set timing_start [string first "      timing() \{" $group]
    if {$timing_start < 0} {
      utl::error FLW 944 "The joined view's pin $bus\[0\] has no timing"
    }
    set timings [string range $group $timing_start end-1]
    set bits [llength [get_ports "$bus\[*\]"]]
    for {set bit 0} {$bit < $bits} {incr bit} {
      lassign [pin_group $own_text "$bus\[$bit\]"] start end
      set group [string range $own_text $start $end]
      set own_end [string first "      timing() \{" $group]
      if {$own_end < 0} {
        set own [string range $group 0 end-1]
      } else {
        set own [string range $group 0 [expr {$own_end - 1}]]
      }
      lassign [pin_group $text "$bus\[$bit\]"] start end
      set text [string replace $text $start $end "$own$timings\}"]
    }
  }
  set channel [open $library w]
  puts -nonewline $channel $text
  close $channel
  file delete $joined
}

# Checks that the writer left kinder than the timer
# The writer drops a few picoseconds from the setup constraints of some lookahead inputs for one edge
# (run 061's tile at SS: la_in[61] rising 669.5 ps in the view against 675.1 ps timed, la_in[2]
# falling 674.9 against 684.7), so the top's sign-off, which times the tiles by this view, read those
# paths kinder than flat timing. Here every input is timed again in this session, to the registers
# only, with zero slews, no uncertainty and the clock at the pin: the setup constraint of an edge is
# the period less the worst slack, the hold constraint the negated worst hold slack. Where the view's
# entry at zero slews lies below that, the whole table is raised by the difference, so the view is
# never kinder than the timer at zero slews; no entry is lowered. This is done at a level with one
# clock (the tile); the top's inputs belong to two clocks, and its view is left as written.

# Adds delta to every value of the constraint table of one edge in a timing group of a pin group
proc raise_table {text start end type edge delta} {
  set group [string range $text $start $end]
  set type_at [string first "timing_type : $type;" $group]
  if {$type_at < 0} {
    return [list $text 0]
  }
  set table_at [string first "${edge}_constraint(" $group $type_at]
  set values_at [string first "values(" $group $table_at]
  set values_end [string first ");" $group $values_at]
  if {$table_at < 0 || $values_at < 0 || $values_end < 0} {
    utl::error FLW 947 "The view's $type $edge table of a pin has no values"
  }
  set values [string range $group [expr {$values_at + 7}] [expr {$values_end - 1}]]
  set first [lindex [split [string trim [lindex [split $values ","] 0]] "\""] 1]
  set raised [regsub -all {\-?[0-9]+(\.[0-9]+)?(e[-+]?[0-9]+)?} $values "\[format %.2f \[expr {& + $delta}\]\]"]
  set raised [subst -nobackslashes -novariables $raised]
  set group [string replace $group [expr {$values_at + 7}] [expr {$values_end - 1}] $raised]
  return [list [string replace $text $start $end $group] $first]
}

proc first_entry {text start end type edge} {
  set group [string range $text $start $end]
  set type_at [string first "timing_type : $type;" $group]
  if {$type_at < 0} {
    return {}
  }
  set table_at [string first "${edge}_constraint(" $group $type_at]
  set values_at [string first "values(\"" $group $table_at]
  if {$table_at < 0 || $values_at < 0} {
    utl::error FLW 948 "The view's $type $edge table of a pin has no values"
  }
  regexp {^values\("(-?[0-9.eE+-]+)} [string range $group $values_at end] -> first
  return $first
}

if {[llength [all_clocks]] != 1} {
  utl::info FLW 951 "View $library: [llength [all_clocks]] clocks, so its constraints are left as written"
} else {
  set view_clock [lindex [all_clocks] 0]
  set clock_ports [get_full_name [get_property $view_clock sources]]
  set_clock_uncertainty 0 -setup $view_clock
  set_clock_uncertainty 0 -hold $view_clock
  set view_inputs {}
  foreach port [all_inputs] {
    set_input_transition 0 $port
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    lappend view_inputs $port
    set_input_delay 0 -clock $view_clock $port
  }
  set view_period [get_property $view_clock period]
  set view_registers [all_registers -data_pins]

  set text [read_text $library]
  set raised_count 0
  foreach port $view_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set checks {}
      set setup [find_timing_paths -${edge}_through $port -path_delay max -to $view_registers]
      if {[llength $setup]} {
        lappend checks setup_rising [expr {$view_period - [get_property $setup slack]}]
      }
      set hold [find_timing_paths -${edge}_through $port -path_delay min -to $view_registers]
      if {[llength $hold]} {
        lappend checks hold_rising [expr {-[get_property $hold slack]}]
      }
      foreach {type timed} $checks {
        lassign [pin_group $text $name] start end
        set entry [first_entry $text $start $end $type $edge]
        if {$entry eq {}} {
          utl::error FLW 949 "The view has no $type check at $name, which the timer finds"
        }
        set delta [expr {$timed - $entry}]
        if {$delta > 0.005} {
          lassign [raise_table $text $start $end $type $edge $delta] text
          utl::info FLW 946 [format "View %s %s %s raised by %.2f ps to the timed %.2f ps" $name $type $edge $delta $timed]
          incr raised_count
        }
      }
    }
  }
  set channel [open $library w]
  puts -nonewline $channel $text
  close $channel
  utl::info FLW 950 "View $library: $raised_count constraint tables raised to the timer's"
}
