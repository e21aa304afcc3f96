# Estimated parasitics of a placed level, written as SPEF
#
# openroad -exit scripts/placed_spef.tcl, with SPEF_LEFS (technology LEF first), SPEF_DEF, SPEF_LIBS,
# SPEF_RC (the platform's setRC.tcl) and SPEF_FILE in the environment

proc fail {text} {
  puts "placed spef: cannot run: $text"
  exit 2
}

foreach name {SPEF_LEFS SPEF_DEF SPEF_LIBS SPEF_RC SPEF_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(SPEF_LEFS) $::env(SPEF_DEF) $::env(SPEF_LIBS) $::env(SPEF_RC)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

foreach lib $::env(SPEF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SPEF_LEFS) {
  read_lef $lef
}
read_def $::env(SPEF_DEF)

# Wires from the placement
source $::env(SPEF_RC)
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)

if {![file exists $::env(SPEF_FILE)] || [file size $::env(SPEF_FILE)] == 0} {
  fail "no SPEF was written"
}
puts "placed spef: [llength [get_nets *]] nets of [[ord::get_db_block] getName] estimated"
