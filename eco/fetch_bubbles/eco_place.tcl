# FETCH_BUBBLES patch cells placed, clocked and stitched into release 1.1's routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set patch_file $::env(REV2_PATCH_NETLIST)
set register_record $::env(REV2_REGISTERS)
set prefix fetch_bubbles

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 960 "[llength $found] instances match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    utl::error FLW 961 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets of a signal behind its repeaters, each with its polarity (0 as the source)
proc repeated_nets {net {inverted 0}} {
  set found [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName] kind]} {
      set output [[$inst findITerm Y] getNet]
      if {$output != "NULL"} {
        lappend found {*}[repeated_nets $output [expr {$inverted ^ ($kind eq "INV")}]]
      }
    }
  }
  return $found
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Patch netlist: ports, and cells with their pins
proc read_patch {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  set ports [dict create]
  set cells {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)$} $statement -> direction - high low name]} {
      if {$high eq ""} {
        dict set ports $name [list $direction $name]
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict set ports "$name\[$bit\]" [list $direction $name]
        }
      }
    } elseif {[regexp {^(wire|module|endmodule)\M} $statement]} {
      continue
    } elseif {[regexp {^assign\M} $statement]} {
      utl::error FLW 962 "The patch netlist has an assignment, which this script does not place: $statement"
    } elseif {[regexp {^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$} $statement -> master name body]} {
      set pins {}
      foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()\s]*)\s*\)} $body] {
        if {[regexp {'} $net]} {
          utl::error FLW 963 "$name/$pin is tied to $net in the patch netlist"
        }
        lappend pins $pin $net
      }
      lappend cells [list $master [string trimleft $name \\] $pins]
    } elseif {$statement ne ""} {
      utl::error FLW 964 "Cannot read this part of the patch netlist: [string range $statement 0 80]"
    }
  }
  return [list $ports $cells]
}

lassign [read_patch $patch_file] patch_ports patch_cells
utl::info FLW 965 "Patch netlist: [llength $patch_cells] cells, [dict size $patch_ports] port bits"

# Register names of the patched RTL's synthesis
set patched_registers [dict create]
set file [open $register_record]
set record [read $file]
close $file
foreach line [split $record "\n"] {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign [split $line "\t"] source fate instance
  dict set patched_registers $source $instance
}
set renamed_sources {bubble_seen u_regs.bubble_seen value u_regs.g_counter[4].value}
set gate_name {u_regs.g_counter[4].u_gate.u_icg}
if {[string first "behind the clock gate $gate_name" $record] < 0} {
  utl::error FLW 966 "The patched RTL's synthesis has no clock gate $gate_name"
}

# Start nets of the patch ports
set counter_gates {}
set counter_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.g_counter\\\[(\d)\\\]\.(u_gate\.u_icg|value)} [$inst getName] -> index kind]} {
    if {$kind eq "value"} {
      lappend counter_flops $inst
    } else {
      lappend counter_gates $inst
    }
  }
}
set x 0
set y 0
foreach inst $counter_flops {
  lassign [location $inst] flop_x flop_y
  incr x $flop_x
  incr y $flop_y
}
set counter_centre [list [expr {$x / [llength $counter_flops]}] [expr {$y / [llength $counter_flops]}]]

set clock_nets [lsort -unique [lmap gate $counter_gates {[pin_net $gate CLK] getName}]]
if {[llength $clock_nets] != 1} {
  utl::error FLW 967 "The counters' gates hang on several clock nets: $clock_nets"
}
set enables [dict create]
foreach gate $counter_gates {
  dict incr enables [[pin_net $gate SE] getName]
}
set gate_enable [lindex [lsort -stride 2 -index 1 -integer -decreasing $enables] 0]

# Reset: the strongest driver of rst_n's complement near the counters
set reset_port [[$block findBTerm rst_n] getNet]
set best {}
foreach item [repeated_nets $reset_port] {
  lassign $item net inverted
  set source [driver $net]
  if {!$inverted || $source == "NULL"} continue
  regexp {x(\d+)} [[[$source getInst] getMaster] getName] -> strength
  set score [expr {[distance [location [$source getInst]] $counter_centre] - 20000 * $strength}]
  if {$best eq "" || $score < [lindex $best 0]} {
    set best [list $score $net]
  }
}
set reset_net [lindex $best 1]

# stream_active: the copy that comes nearest the counters
set stream_flop [find_one {u_input.stream_active$*}]
set best {}
foreach item [repeated_nets [pin_net $stream_flop QN] 1] {
  lassign $item net inverted
  if {$inverted} continue
  foreach iterm [$net getITerms] {
    set score [distance [location [$iterm getInst]] $counter_centre]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net]
    }
  }
}
set stream_net [lindex $best 1]

# Fetch nets behind the port buffers, never the short nets at the pins
proc behind_port_buffer {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    utl::error FLW 968 "$port has no port buffer of its own"
  }
  set buffer [[lindex $iterms 0] getInst]
  return [pin_net $buffer [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]]
}

set start_nets [dict create \
  clk [lindex $clock_nets 0] \
  reset [$reset_net getName] \
  scan_en $gate_enable \
  counters_enable_n [[pin_net [find_one {u_regs.counters_enable$*}] QN] getName] \
  stream_active [$stream_net getName] \
  fetch_valid [[behind_port_buffer fetch_valid] getName] \
  fetch_ready [[behind_port_buffer fetch_ready] getName] \
  perform [[pin_net [find_one {u_regs.u_read_gate.u_icg}] ENA] getName] \
  write_n [[pin_net [find_one {u_reg_port.write$*}] QN] getName]]
for {set bit 0} {$bit < 6} {incr bit} {
  dict set start_nets "address_n\[$bit\]" [[pin_net [find_one "u_reg_port.address\\\\\\\[$bit\\\\\\\]\$*"] QN] getName]
}
set rewired {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [find_one "u_regs.hold\\\\\\\[$bit\\\\\\\]\$*"]
  dict set start_nets "hold_n\[$bit\]" [[pin_net $flop QN] getName]
  dict set start_nets "hold_next\[$bit\]" [[pin_net $flop D] getName]
  lappend rewired "hold_d\[$bit\]" $flop
}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [find_one "u_regs.read_data\\\\\\\[$bit\\\\\\\]\$*"]
  dict set start_nets "read_data_next\[$bit\]" [[pin_net $flop D] getName]
  lappend rewired "read_data_d\[$bit\]" $flop
}
dict for {port info} $patch_ports {
  if {[lindex $info 0] eq "input" && ![dict exists $start_nets $port]} {
    utl::error FLW 969 "No start net is chosen for the patch input $port"
  }
}
dict for {port net} $start_nets {
  utl::info FLW 970 "Patch input $port on $net"
}
set changed_nets [dict create]
proc mark {net reason} {
  upvar #0 changed_nets changed_nets
  if {![dict exists $changed_nets [$net getName]]} {
    dict set changed_nets [$net getName] [list $net $reason]
  }
}

# Place, orientation and status of every start cell, for the checks of later stages
set file [open $::env(RESULTS_DIR)/5_1_eco.places w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $file [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
close $file

# Fill cells out of the way; placement status of every start cell, to give back at the end
set fill_removed 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
utl::info FLW 971 "Removed $fill_removed fill cells"

# Cells of the patch; its flops become scan flops as at the floorplan
set nets [dict create]
proc patch_net {name} {
  upvar #0 nets nets start_nets start_nets patch_ports patch_ports prefix prefix
  if {[dict exists $start_nets $name]} {
    return [[ord::get_db_block] findNet [dict get $start_nets $name]]
  }
  if {![dict exists $nets $name]} {
    set created [odb::dbNet_create [ord::get_db_block] "${prefix}_[string map {[ _ ] {}} [string trim $name _]]"]
    dict set nets $name $created
  }
  return [dict get $nets $name]
}

set new_cells {}
set new_flops {}
set gate NULL
foreach cell $patch_cells {
  lassign $cell master_name name pins
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    regexp {^([^$]+)\$} $name -> source
    set mapped ""
    foreach {from to} $renamed_sources {
      if {[regexp "^${from}(\\\[\\d+\\\])?\$" $source -> index]} {
        set mapped "$to$index"
      }
    }
    if {![dict exists $patched_registers $mapped]} {
      utl::error FLW 972 "The patched RTL has no register $mapped for the patch register $source"
    }
    set inst_name [escaped [dict get $patched_registers $mapped]]
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  } elseif {$name eq "u_gate.u_icg"} {
    set inst_name [escaped $gate_name]
    set master [$db findMaster $master_name]
  } else {
    set inst_name "${prefix}_[string trim $name _]"
    set master [$db findMaster $master_name]
  }
  if {$master == "NULL"} {
    utl::error FLW 973 "No cell $master_name in the libraries"
  }
  if {[$block findInst $inst_name] != "NULL"} {
    utl::error FLW 974 "The start design already has an instance $inst_name"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  foreach {pin net_name} $pins {
    set net [patch_net $net_name]
    [$inst findITerm $pin] connect $net
    mark $net "patch pin"
  }
  lappend new_cells $inst
  if {[string match SDFH* [$master getName]]} {
    lappend new_flops $inst
  } elseif {[string match ICG* [$master getName]]} {
    set gate $inst
  }
}
if {$gate == "NULL"} {
  utl::error FLW 975 "The patch netlist has no clock gate"
}

# D pins of READ_DATA and HOLD move to the patch outputs
foreach {port flop} $rewired {
  set old [pin_net $flop D]
  set new [dict get $nets $port]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $new
  mark $old "lost [$flop getName]/D"
  mark $new "patch output"
}

# Targets: each new cell goes to the mean of its nets, where a start net counts at its nearest pin
set clock_like [list [dict get $start_nets clk] [dict get $start_nets scan_en]]
set position [dict create]
foreach inst $new_cells {
  dict set position $inst $counter_centre
}
set start_pins [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [lsearch -exact $clock_like [$net getName]] >= 0 || [dict exists $start_pins [$net getName]]} continue
    set points {}
    foreach other [$net getITerms] {
      if {[dict exists $position [$other getInst]]} continue
      lassign [$other getAvgXY] found other_x other_y
      if {$found} {
        lappend points [list $other_x $other_y]
      }
    }
    dict set start_pins [$net getName] $points
  }
}
for {set round 0} {$round < 40} {incr round} {
  set moved [dict create]
  foreach inst $new_cells {
    set here [dict get $position $inst]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [lsearch -exact $clock_like [$net getName]] >= 0 || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set points {}
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $position $other_inst]} {
          lappend points [dict get $position $other_inst]
        }
      }
      set nearest {}
      foreach point [dict get $start_pins [$net getName]] {
        if {$nearest eq "" || [distance $point $here] < [distance $nearest $here]} {
          set nearest $point
        }
      }
      if {$nearest ne ""} {
        lappend points $nearest
      }
      if {[llength $points] == 0} continue
      set net_x 0.0
      set net_y 0.0
      foreach point $points {
        set net_x [expr {$net_x + [lindex $point 0]}]
        set net_y [expr {$net_y + [lindex $point 1]}]
      }
      set sum_x [expr {$sum_x + $net_x / [llength $points]}]
      set sum_y [expr {$sum_y + $net_y / [llength $points]}]
      incr count
    }
    if {$count > 0} {
      dict set moved $inst [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
  }
  dict for {inst point} $moved {
    dict set position $inst $point
  }
}

# Decap cells under the patch area are taken out, and those that no new cell covers come back
set core [$block getCoreArea]
set margin 6000
set low_x [$core xMax]
set low_y [$core yMax]
set high_x [$core xMin]
set high_y [$core yMin]
dict for {inst point} $position {
  lassign $point x y
  set low_x [expr {min($low_x, $x - $margin)}]
  set low_y [expr {min($low_y, $y - $margin)}]
  set high_x [expr {max($high_x, $x + $margin)}]
  set high_y [expr {max($high_y, $y + $margin)}]
}
set decaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DECAP* [$master getName]]} continue
  set box [$inst getBBox]
  if {[$box xMax] > $low_x && [$box xMin] < $high_x && [$box yMax] > $low_y && [$box yMin] < $high_y} {
    lappend decaps [list [$inst getName] $master [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [dict get $start_status [$inst getName]]]
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 976 "Took out [llength $decaps] decap cells in ($low_x $low_y) ($high_x $high_y)"

# Legalize the new cells alone
proc lock_all_but {movable} {
  set free [dict create]
  foreach inst $movable {
    dict set free $inst 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free $inst] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
lock_all_but $new_cells
detailed_placement -use_diamond_legalizer
foreach inst $new_cells {
  $inst setPlacementStatus LOCKED
}

# The event register hangs on the nearest leaf of clk that clocks registers directly, as MISPREDICTS'
# does. The gates' leaf comes about 100 ps earlier, since the tree builder balances the gates' outputs.
proc from_clock_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  set source [driver $net]
  if {$source == "NULL" || ![regexp {^(BUF|INV)} [[[$source getInst] getMaster] getName]]} {
    return 0
  }
  return [from_clock_port [pin_net [$source getInst] A] $port]
}

set leaf_of [dict create]
set direct_flops {}
foreach inst [dict keys $start_status] {
  set inst [$block findInst $inst]
  if {$inst == "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net == "NULL"} continue
  if {![dict exists $leaf_of [$net getName]]} {
    dict set leaf_of [$net getName] [from_clock_port $net clk]
  }
  if {[dict get $leaf_of [$net getName]]} {
    lappend direct_flops $inst
  }
}
foreach inst $new_flops {
  set clock [pin_net $inst CLK]
  if {$clock ne [$block findNet [dict get $start_nets clk]]} continue
  set here [location $inst]
  set nearest {}
  foreach other $direct_flops {
    set far [distance [location $other] $here]
    if {$nearest eq "" || $far < [lindex $nearest 0]} {
      set nearest [list $far $other]
    }
  }
  set leaf [pin_net [lindex $nearest 1] CLK]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $leaf
  mark $leaf "clock of [$inst getName]"
  utl::info FLW 984 "[$inst getName] is clocked by [$leaf getName], as [[lindex $nearest 1] getName]"
}

# Clock tree below the new gate: groups of nearby flops, each behind a leaf buffer at its centre,
# and one root buffer beside the gate, as the tree builder made for the other counters
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

set gated [pin_net $gate GCLK]
set root_name "${prefix}_counter_clk"
$gated rename $root_name
$gated setSigType CLOCK
set counter_sinks {}
foreach iterm [$gated getITerms] {
  if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    if {[$iterm getInst] ne $gate} {
      lassign [location [$iterm getInst]] x y
      lappend counter_sinks [list $x $y $iterm]
    }
  }
}
set root_master [$db findMaster BUFx8_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set leaf_sinks 12
set root_buffer [odb::dbInst_create $block $root_master "clkbuf_0_$root_name"]
set root_net [odb::dbNet_create $block "clknet_0_$root_name"]
$root_net setSigType CLOCK
[$root_buffer findITerm A] connect $gated
[$root_buffer findITerm Y] connect $root_net
lassign [location $gate] x y
$root_buffer setLocation [expr {$x - [$root_master getWidth] / 2}] [expr {$y - [$root_master getHeight] / 2}]
set tree_cells [list $root_buffer]
set index 0
foreach group [split_groups $counter_sinks $leaf_sinks] {
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_leaf_${index}_$root_name"]
  set net [odb::dbNet_create $block "clknet_leaf_${index}_$root_name"]
  $net setSigType CLOCK
  set x 0
  set y 0
  foreach item $group {
    lassign $item item_x item_y iterm
    incr x $item_x
    incr y $item_y
    $iterm disconnect
    $iterm connect $net
  }
  set count [llength $group]
  $buffer setLocation [expr {$x / $count - [$leaf_master getWidth] / 2}] [expr {$y / $count - [$leaf_master getHeight] / 2}]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  mark $net "clock tree"
  lappend tree_cells $buffer
  utl::info FLW 977 "Leaf $index of the counter's tree: $count flops"
  incr index
}
mark $gated "clock tree"
mark $root_net "clock tree"
foreach inst $tree_cells {
  $inst setPlacementStatus PLACED
}
lock_all_but $tree_cells
detailed_placement -use_diamond_legalizer
lappend new_cells {*}$tree_cells

# Decaps back where no new cell lies
set overlapped {}
foreach decap $decaps {
  lassign $decap name master orient low_x low_y high_x high_y status
  set covered 0
  foreach inst $new_cells {
    set box [$inst getBBox]
    if {[$box xMax] > $low_x && [$box xMin] < $high_x && [$box yMax] > $low_y && [$box yMin] < $high_y} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend overlapped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $low_x $low_y
  $inst setPlacementStatus $status
}
utl::info FLW 978 "[expr {[llength $decaps] - [llength $overlapped]}] decap cells put back, [llength $overlapped] removed"
set file [open $::env(RESULTS_DIR)/5_1_eco.decaps w]
puts $file [join [lsort $overlapped] "\n"]
close $file

# Scan: the band's chain that holds the other counters takes the new flops right after them
proc scan_successor {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match scan_out_buffer* [[$iterm getInst] getName]]} {
      return $iterm
    }
  }
  if {$depth > 12} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found != "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

proc chain_flops {bit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set flops {}
  while {1} {
    set iterm [scan_successor $net]
    if {$iterm == "NULL" && [llength $flops] == 0} {
      # a chain of the tiles
      return {}
    }
    if {$iterm == "NULL"} {
      utl::error FLW 979 "Chain $bit breaks after [llength $flops] flops at [$net getName]"
    }
    if {[[$iterm getMTerm] getName] ne "SI"} {
      return $flops
    }
    lappend flops [$iterm getInst]
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
}

set chains [dict create]
set best_bit -1
set best_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set flops [chain_flops $bit]
  if {[llength $flops] == 0} continue
  dict set chains $bit [llength $flops]
  set count 0
  foreach inst $flops {
    if {[lsearch -exact $counter_flops $inst] >= 0} {
      incr count
    }
  }
  if {$count > $best_count} {
    set best_bit $bit
    set best_count $count
    set best_flops $flops
  }
}
set last -1
for {set index 0} {$index < [llength $best_flops]} {incr index} {
  if {[lsearch -exact $counter_flops [lindex $best_flops $index]] >= 0} {
    set last $index
  }
}
set after [lindex $best_flops $last]
set successor [scan_successor [pin_net $after QN]]
set feed [$successor getNet]

proc serpentine {insts} {
  set band [expr {4 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set event_flops {}
set count_flops {}
foreach inst $new_flops {
  if {[string match *g_counter* [$inst getName]]} {
    lappend count_flops $inst
  } else {
    lappend event_flops $inst
  }
}
set order [concat $event_flops [serpentine $count_flops]]
$successor disconnect
mark $feed "scan chain"
set previous $feed
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set previous [pin_net $inst QN]
}
$successor connect $previous
utl::info FLW 980 "Chain scan_in\[$best_bit\]: [llength $order] flops after [$after getName], [dict get $chains $best_bit] -> [expr {[dict get $chains $best_bit] + [llength $order]}]"
set file [open $::env(RESULTS_DIR)/5_1_eco.chains w]
dict for {bit length} $chains {
  puts $file "$bit [expr {$bit == $best_bit ? $length + [llength $order] : $length}] $length"
}
close $file

# Scan enable: each flop on the net of its nearest start scan flop, the gate on the counters' gates'
set scan_flops {}
foreach inst $best_flops {
  lappend scan_flops [list [location $inst] [pin_net $inst SE]]
}
foreach inst $new_flops {
  set here [location $inst]
  set best {}
  foreach item $scan_flops {
    if {$best eq "" || [distance [lindex $item 0] $here] < [distance [lindex [lindex $best 0] 0] $here]} {
      set best [list $item]
    }
  }
  set net [lindex [lindex $best 0] 1]
  [$inst findITerm SE] connect $net
  mark $net "scan enable"
}
foreach net [list [pin_net $gate SE] [pin_net $gate CLK]] {
  mark $net "new gate"
}

# Start cells back to their own status; power pins joined
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  } else {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Nets whose pins changed carry the property rev2_eco, by which the route takes up their wires
dict for {name item} $changed_nets {
  lassign $item net reason
  odb::dbStringProperty_create $net rev2_eco $reason
}
utl::info FLW 981 "[llength $new_cells] cells added, [dict size $changed_nets] nets changed"

check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_1_eco.odb
