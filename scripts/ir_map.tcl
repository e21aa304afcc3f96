# Static IR drop of one level at a scaled load: a voltage file for each supply net
#
# openroad -exit scripts/ir_map.tcl, with IR_LEFS (technology LEF first), IR_DEF, IR_POWER (the timer's
# report of each cell of the level in the virus run), IR_BLOCK and IR_BLOCK_POWER (at the top, the tile's
# name and the report of its run; empty in the tile), IR_SCALE, IR_VOLTS, IR_SOURCES (a sign-off
# configuration with [power.sources], or empty to feed each net over its block pins) and IR_OUT (prefix of
# the voltage files) in the environment.

proc fail {text} {
  puts "ir map: cannot run: $text"
  exit 2
}

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Resistances
# The technology LEF states none. Ohms a square are the platform's setRC.tcl resistance per um times the
# layer's LEF width, and ohms a cut its via values. M8 and M9 have neither, so they take M7's.
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Supplies
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_VOLTS)
    lappend supplies [$net getName]
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
    lappend supplies [$net getName]
  }
}

# Load
proc read_power {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set table [open $path]
  set cells {}
  while {[gets $table line] >= 0} {
    if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s*$} $line -> watts name] && [string is double -strict $watts]} {
      dict set cells $name $watts
    }
  }
  close $table
  if {[dict size $cells] == 0} {
    fail "$path holds no cell"
  }
  return $cells
}

# Each tile copy at the top draws the whole power of the tile's run.
set load [read_power $::env(IR_POWER)]
if {$::env(IR_BLOCK_POWER) ne ""} {
  set block_watts [tcl::mathop::+ {*}[dict values [read_power $::env(IR_BLOCK_POWER)]]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(IR_BLOCK)} {
      dict set load [$inst getName] $block_watts
    }
  }
}

# Every instance with logic must have its power, and every power its instance.
set given {}
set total 0.0
dict for {name watts} $load {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$::env(IR_POWER) names $name, which the layout does not hold"
  }
  set watts [expr {$watts * $::env(IR_SCALE)}]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  dict set given $name 1
  set total [expr {$total + $watts}]
}
set missing 0
foreach inst [$block getInsts] {
  set signals 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {$signals > 0 && ![dict exists $given [$inst getName]]} {
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing instances of the layout have no power in $::env(IR_POWER)"
}
puts [format "load: %.3f mW over %d instances, %g times the run's" [expr {$total * 1e3}] [dict size $given] $::env(IR_SCALE)]

# Feed points
# The solver feeds a net over all of its block pins. Where the sources are given, those pins give way to
# a small pin at each source, a square of the strap's width centred on the point.
proc source_points {path} {
  set points {}
  set net ""
  set inside 0
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*\[power\.sources\]} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*\[} $line] && ![regexp {^\s*\[\s*"} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*(\w+)\s*=} $line -> name]} {
      set net $name
    } elseif {$inside && [regexp {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $line -> layer x y]} {
      dict lappend points $net [list $layer $x $y]
    }
  }
  close $file
  return $points
}

if {$::env(IR_SOURCES) ne ""} {
  set points [source_points $::env(IR_SOURCES)]
  set units [$block getDbUnitsPerMicron]
  foreach name $supplies {
    if {![dict exists $points $name]} {
      fail "$::env(IR_SOURCES) gives no source for $name"
    }
    set net [$block findNet $name]
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      set port [odb::dbBTerm_create $net $name]
    }
    foreach point [dict get $points $name] {
      lassign $point layer_name x y
      set layer [$tech findLayer $layer_name]
      set x [expr {round($x * $units)}]
      set y [expr {round($y * $units)}]
      set strap ""
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {[$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
            set strap $box
          }
        }
      }
      if {$strap eq ""} {
        fail "the source $layer_name ($x, $y) of $name lies on none of its wires"
      }
      set half [expr {min([$strap getDX], [$strap getDY]) / 2}]
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
      $pin setPlacementStatus FIRM
    }
  }
}

# Drop, and with IR_CURRENTS set the current of each wire and via piece
foreach name $supplies {
  if {[info exists ::env(IR_CURRENTS)] && $::env(IR_CURRENTS) ne ""} {
    analyze_power_grid -net $name -voltage_file $::env(IR_OUT).$name.csv -enable_em -em_outfile $::env(IR_OUT).$name.current.csv
  } else {
    analyze_power_grid -net $name -voltage_file $::env(IR_OUT).$name.csv
  }
}
