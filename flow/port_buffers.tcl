# One buffer beside every signal pin, for the level's timing view
#
# A view shows each input as one pin capacitance and each output as arcs into a lumped load. Where the
# first or last gate sat far from its pin, the wire between them made the view up to 17 ps kinder than
# flat timing (scan_in[23] of the top before release 1.1, 36 fF and 4 kohm before its buffer). The
# port buffers move to their pins, a pin without one gets one, and the nets between stay as they are,
# so that later repairs buffer behind the port buffer, not in front of it. Clock pins keep their trees,
# as does scan enable, and a constant output its tie cell.

set block [ord::get_db_block]
set core [$block getCoreArea]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc place_at_pin {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setPlacementStatus PLACED
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set moved 0
set added 0
set port_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
  set net [$bterm getNet]
  if {$net == "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  set kept 0
  set tied 0
  foreach iterm $iterms {
    if {[[$iterm getInst] isDoNotTouch]} {
      set kept 1
    }
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }

  set buffer NULL
  if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
    set buffer [[lindex $iterms 0] getInst]
    incr moved
  } elseif {$kept || $tied} {
    # the scan enable's tree, which scan stitching built and keeps, or a constant output
    continue
  } else {
    # The pin keeps its net, whose name is the port's, and the cells on it move behind the buffer
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[incr added]"]
    set inner [odb::dbNet_create $block "port_net_$added"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
  }
  place_at_pin $buffer $bterm
  lappend port_nets [$net getName]
}
utl::info FLW 950 "$moved port buffers moved to their pins, $added added"

foreach name $port_nets {
  set_dont_touch [get_nets -quiet $name]
}
