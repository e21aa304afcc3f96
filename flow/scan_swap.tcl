# Scan flops in place of plain ones, scan enable on every SE pin

set db [ord::get_db]
set block [ord::get_db_block]

set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net == "NULL"} {
  utl::error FLW 901 "scan_en is not connected inside the design"
}

# The scan twin has two more pins, so the flop is made anew under its own name
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $inst_name]
    dict for {pin net} $nets {
      if {$net != "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend refused "[$inst getName] ($name)"
  }
}

# A flop with Q, with a reset or on the falling edge has no scan twin of the same function
if {[llength $refused] > 0} {
  utl::error FLW 902 "[llength $refused] registers have no scan twin, such as [lrange $refused 0 4]"
}
utl::info FLW 903 "Swapped $swapped flops for scan flops"
