# Verilog netlist of a placed or routed level, written from its DEF
#
# openroad -exit scripts/def_netlist.tcl, with NETLIST_LEFS (technology LEF first), NETLIST_DEF and
# NETLIST_FILE in the environment

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Fill, decap and tap cells have no logic, and no cell model either
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
