# Scan chains stitched by location after global placement, and a buffer tree for scan enable

set db [ord::get_db]
set block [ord::get_db_block]
set design [$block getName]

# Chain port bits by clock domain; the two domains never share a chain
set chain_ports [dict create \
  ild_tile {clk {0 1 2 3}} \
  ild_top {clk {32 33 34 35 36 37 38 39} reg_clk {40}}]
set longest_chain 700

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through bands a few rows high, from the south edge up
proc serpentine {insts} {
  set band [expr {4 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Flops of one clock gate in a run, so that a shift path's launch and capture share the gate's tree
# and the hold repair has less skew to cover: 1,428 of the top's 3,308 hold buffers sat on shift paths
# that hopped between gates (run 039). The gates' runs follow each other from west to east.
proc by_clock_gate {insts} {
  set groups [dict create]
  foreach inst $insts {
    set clock [[$inst findITerm CLK] getNet]
    dict lappend groups [expr {$clock == "NULL" ? "" : [$clock getName]}] $inst
  }
  set keyed {}
  dict for {name members} $groups {
    set x 0
    foreach inst $members {
      incr x [lindex [location $inst] 0]
    }
    lappend keyed [list [expr {$x / [llength $members]}] $members]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[serpentine [lindex $item 1]]
  }
  return $ordered
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 910 "The design has no port $name for a scan chain"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove the cells that drive a net nobody reads any more, back to the tie cells
proc remove_dead_cone {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] != "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_cone $input
  }
}

# The first stage of a synchronizer reads a register of the other clock
proc first_sync_stage {inst domain_of} {
  set startpoints [get_fanin -to [sta::db_to_sta_pin [$inst findITerm D]] -startpoints_only -only_cells]
  foreach start $startpoints {
    set other [sta::sta_to_db_inst $start]
    if {[dict exists $domain_of $other] && [dict get $domain_of $other] != [dict get $domain_of $inst]} {
      return 1
    }
  }
  return 0
}

# Scan flops by clock domain
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set domain_of [dict create]
dict for {clock bits} [dict get $chain_ports $design] {
  foreach register [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain_of [sta::sta_to_db_inst $register] $clock
  }
}
set unclocked {}
foreach inst $scan_flops {
  if {![dict exists $domain_of $inst]} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked] > 0} {
  utl::error FLW 911 "[llength $unclocked] scan flops are in no chained clock domain, such as [lrange $unclocked 0 4]"
}

set port_buffers {}
dict for {clock bits} [dict get $chain_ports $design] {
  set members {}
  foreach inst $scan_flops {
    if {[dict get $domain_of $inst] == $clock} {
      lappend members $inst
    }
  }

  # Columns of equal length from west to east, one chain each
  set by_x {}
  foreach inst $members {
    lappend by_x [list [lindex [location $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set count [llength $bits]
  set length [expr {([llength $members] + $count - 1) / $count}]
  if {$length > $longest_chain} {
    utl::warn FLW 912 "Chains of $clock hold $length flops, over $longest_chain"
  }

  foreach bit $bits {
    set column {}
    foreach item [lrange $by_x 0 [expr {$length - 1}]] {
      lappend column [lindex $item 1]
    }
    set by_x [lrange $by_x $length end]
    set chain [by_clock_gate $column]

    # Move a first synchronizer stage away from the end of the chain
    set index [expr {[llength $chain] - 2}]
    while {$index >= 0 && [first_sync_stage [lindex $chain end] $domain_of]} {
      set tail [lindex $chain end]
      lset chain end [lindex $chain $index]
      lset chain $index $tail
      incr index -1
    }

    set previous [port_net "scan_in\[$bit\]"]
    foreach inst $chain {
      set si [$inst findITerm SI]
      if {[$si getNet] != "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] == "NULL"} {
        $qn connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$qn getNet]
    }

    set out [$block findBTerm "scan_out\[$bit\]"]
    if {$out == "NULL"} {
      utl::error FLW 910 "The design has no port scan_out\[$bit\] for a scan chain"
    }
    set tied [$out getNet]
    if {$tied != "NULL"} {
      $out disconnect
      remove_dead_cone $tied
    }

    # The port gets a buffer of its own beside it, since the placer buffered the ports while scan_out
    # was still tied
    regexp {_ASAP7_75t_(\w+)$} [[[lindex $chain end] getMaster] getName] -> flavor
    set buffer_master [$db findMaster BUFx4_ASAP7_75t_$flavor]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    set pin [$out getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out\[$bit\]"]
    [$buffer findITerm Y] connect $port_net
    $out connect $port_net
    lappend port_buffers $buffer
    utl::info FLW 913 "Chain scan_in\[$bit\] to scan_out\[$bit\] ($clock): [llength $chain] flops"
  }
}

# Scan enable tree: groups of nearby sinks, each behind a buffer at its centre, level by level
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

# Buffers and inverter pairs that the placer's repair put on scan enable are taken out
# first, so that the tree below is built from all its sinks at once
proc enable_sinks {net inverted repeaters_name} {
  upvar $repeaters_name repeaters
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master kind]} {
      lappend repeaters $inst
      set output [[$inst findITerm Y] getNet]
      lappend sinks {*}[enable_sinks $output [expr {$inverted ^ ($kind == "INV")}] repeaters]
    } elseif {$inverted} {
      utl::error FLW 915 "[$inst getName] reads scan enable inverted"
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set enable_net [[$block findBTerm scan_en] getNet]
set repeaters {}
set sinks [enable_sinks $enable_net 0 repeaters]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $enable_net
}
foreach inst $repeaters {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set first_flop [lindex $scan_flops 0]
regexp {_ASAP7_75t_(\w+)$} [[$first_flop getMaster] getName] -> flavor
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$flavor]

set level 0
set limit 24
set tree {}
while {[llength $sinks] > $limit} {
  set items {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend items [list $x $y $iterm]
  }
  set drivers {}
  set index 0
  foreach group [split_groups $items $limit] {
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${level}_$index"]
    set x 0
    set y 0
    foreach item $group {
      lassign $item item_x item_y iterm
      set x [expr {$x + $item_x}]
      set y [expr {$y + $item_y}]
      $iterm disconnect
      $iterm connect $net
    }
    set count [llength $group]
    $buffer setLocation [expr {$x / $count - [$buffer_master getWidth] / 2}] \
      [expr {$y / $count - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    lappend drivers [$buffer findITerm A]
    lappend tree $buffer
    incr index
  }
  utl::info FLW 914 "Scan enable level $level: $index buffers"
  set sinks $drivers
  set limit 12
  incr level
}
global_connect

# Repairs would take the enable tree apart again and merge the port buffers into the chains' last
# nets, so both stay as built
foreach buffer [concat $tree $port_buffers] {
  set_dont_touch [sta::db_inst_to_sta $buffer]
}
