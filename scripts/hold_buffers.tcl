# Hold buffers of the top by class: where each chain starts and ends, and where it stands
#
# openroad -exit scripts/hold_buffers.tcl, with HOLD_LEFS (technology LEF first) and HOLD_DEF in the
# environment. A chain is a run of cells named hold* behind one driver. The band lies below the tiles, the
# north strip above them, and the channels and ends beside them.

proc fail {text} {
  puts "hold buffers: cannot run: $text"
  exit 2
}

foreach name {HOLD_LEFS HOLD_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(HOLD_LEFS) $::env(HOLD_DEF)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

# Start of a chain: the port or the cell that drives its first buffer
proc start_class {net} {
  if {[llength [$net getBTerms]] > 0} {
    return port
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return "tile output"
      }
      # a port buffer passes the port on
      set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
      if {$input ne "" && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] > 0} {
        return port
      }
      return band
    }
  }
  return band
}

# End of a chain: the first pin after its last buffer
proc end_class {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      return [end_class [[$inst findITerm Y] getNet]]
    }
    if {[[$inst getMaster] isBlock]} {
      return "tile input"
    }
    return band
  }
  if {[llength [$net getBTerms]] > 0} {
    return "output port"
  }
  return band
}

set band_top ""
set strip_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set band_top [expr {$band_top eq "" ? [$box yMin] : min($band_top, [$box yMin])}]
    set strip_bottom [expr {$strip_bottom eq "" ? [$box yMax] : max($strip_bottom, [$box yMax])}]
  }
}
if {$band_top eq ""} {
  fail "$::env(HOLD_DEF) holds no tile"
}
set buffers 0
set chains {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr buffers
  set input [[$inst findITerm A] getNet]
  set driven_by_hold 0
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
      set driven_by_hold 1
    }
  }
  if {$driven_by_hold} {
    continue
  }
  set length 1
  set last $inst
  while 1 {
    set next ""
    foreach iterm [[[$last findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    incr length
    set last $next
  }
  set y [lindex [$inst getLocation] 1]
  set region [expr {$y < $band_top ? "band" : ($y >= $strip_bottom ? "strip" : "channel or end")}]
  set class "[start_class $input] -> [end_class [[$inst findITerm Y] getNet]] | $region"
  dict incr chains $class
  dict incr lengths $class $length
}

puts [format "hold buffers: %d in %d chains" $buffers [tcl::mathop::+ 0 {*}[dict values $chains]]]
puts [format "%-32s  %-14s  %6s  %7s" "from -> to" "standing in" "chains" "buffers"]
foreach class [lsort [dict keys $chains]] {
  lassign [split $class |] path region
  puts [format "%-32s  %-14s  %6d  %7d" [string trim $path] [string trim $region] [dict get $chains $class] \
    [dict get $lengths $class]]
}
