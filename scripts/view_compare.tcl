# Worst setup and hold slack through every pin of a block's copies, or through every port of the top,
# for make view-compare
#
# The same script times both sides. With the block as a Liberty macro, a pin's slack is read at the
# macro pin. With the block's own netlist the pin is hierarchical, and its slack is the worst over the
# leaf loads that take every path through it: inside the copy for an input, outside for an output.
# Without COMPARE_BLOCK the top's own ports are read, on either side.

proc fail {text} {
  puts "view compare: cannot run: $text"
  exit 2
}

foreach name {COMPARE_LIBS COMPARE_NETLISTS COMPARE_TOP COMPARE_SDC COMPARE_SIDE COMPARE_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set block [expr {[info exists ::env(COMPARE_BLOCK)] ? $::env(COMPARE_BLOCK) : ""}]
set parasitics [expr {[info exists ::env(COMPARE_PARASITICS)] ? $::env(COMPARE_PARASITICS) : ""}]
if {[llength $parasitics] % 2} {
  fail "COMPARE_PARASITICS wants pairs of cell and SPEF file"
}
foreach file [concat $::env(COMPARE_LIBS) $::env(COMPARE_NETLISTS) $::env(COMPARE_SDC)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
foreach {cell spef} $parasitics {
  if {![file exists $spef]} {
    fail "$spef is missing"
  }
}

# Design
foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(COMPARE_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(COMPARE_TOP)

if {$block ne ""} {
  set copies [get_cells -hierarchical -quiet -filter "ref_name == $block" *]
  if {[llength $copies] == 0} {
    fail "$::env(COMPARE_TOP) holds no $block"
  }
}

# Parasitics
# Every instance of a named cell gets that cell's extraction under its own name, and the top's file
# is read without a path.
foreach {cell spef} $parasitics {
  if {$cell eq $::env(COMPARE_TOP)} {
    read_spef $spef
    continue
  }
  set instances [get_cells -hierarchical -quiet -filter "ref_name == $cell" *]
  if {[llength $instances] == 0} {
    fail "$::env(COMPARE_TOP) holds no $cell for $spef"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $spef
  }
}

# Constraints
# The port budgets are counted from the clock's edge on both sides, not from the register nearest the
# mean clock arrival: that register is another one when the view hides the block's own registers, and
# its latency and reconvergence credit would pass for a fault of the view.
set ::clock_tree_built 0
foreach sdc $::env(COMPARE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Slack and slew readings
# A slack beyond a microsecond stands for no path, as does an empty reading.
proc reading {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc worst {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

proc largest {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::max {*}$values]
}

proc slew {object} {
  largest [list [reading $object slew_max_rise] [reading $object slew_max_fall]]
}

# Leaf loads of a net, through the hierarchical pins on it, and the output ports it reaches
proc net_loads {net skip} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_full_name $pin]
    if {$name in $skip} continue
    if {[get_property $pin is_hierarchical]} {
      if {[get_property $pin direction] eq "input"} {
        set inner [get_nets -quiet $name]
        if {[llength $inner] == 0} {
          fail "no net inside $name"
        }
        lappend skip $name
        lappend loads {*}[net_loads $inner $skip]
      }
    } elseif {[get_property $pin direction] in {input inout}} {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend loads $port
    }
  }
  return $loads
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

# One line a pin: setup, hold, the largest slew at the pin or at its loads, the load on its net (macro
# pins and ports alone), the count of leaf loads, and whether it carries a clock
set out [open $::env(COMPARE_PINS) w]
puts $out "pin,direction,setup,hold,slew,load,loads,clock"
set counted 0
if {$block eq ""} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set net [get_nets -quiet -of_objects $port]
    set capacitance [expr {[llength $net] ? [reading $net capacitance] : ""}]
    set clock [expr {$name in $clock_sources}]
    puts $out [join [list $name [get_property $port direction] [reading $port slack_max] [reading $port slack_min] \
      [slew $port] $capacitance 1 $clock] ,]
    incr counted
  }
  set scope "[llength [get_ports *]] ports of $::env(COMPARE_TOP)"
} else {
  foreach copy $copies {
    foreach pin [get_pins -of_objects $copy] {
      set direction [get_property $pin direction]
      set name [get_full_name $pin]
      if {![get_property $pin is_hierarchical]} {
        set net [get_nets -quiet -of_objects $pin]
        set capacitance [expr {[llength $net] ? [reading $net capacitance] : ""}]
        puts $out [join [list $name $direction [reading $pin slack_max] [reading $pin slack_min] [slew $pin] \
          $capacitance 1 [sta::is_clock $pin]] ,]
      } else {
        if {$direction eq "input"} {
          set net [get_nets -quiet $name]
        } else {
          set net [get_nets -quiet -of_objects $pin]
        }
        set loads [expr {[llength $net] ? [net_loads $net [list $name]] : {}}]
        set clock 0
        foreach load $loads {
          if {[sta::object_type $load] eq "Pin" && [sta::is_clock $load]} {
            set clock 1
          }
        }
        puts $out [join [list $name $direction [worst [lmap load $loads { reading $load slack_max }]] \
          [worst [lmap load $loads { reading $load slack_min }]] [largest [lmap load $loads { slew $load }]] \
          "" [llength $loads] $clock] ,]
      }
      incr counted
    }
  }
  set scope "$counted pins of [llength $copies] $block copies"
}
close $out
puts [format "COMPARE %s: %s, setup %.1f ps, hold %.1f ps over the design" \
  $::env(COMPARE_SIDE) $scope [worst_slack -max] [worst_slack -min]]
