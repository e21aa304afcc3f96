# Synthesis of one level at the slow corner: gatesyn tools/synth.tcl TOP FOLDER SDC FLAVOURS FILES..
lassign $argv top folder sdc flavours
set sources [lrange $argv 4 end]
file mkdir $folder

# Libraries: SS (0.63 V, 100 C), RVT first so that it sets the units
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour $flavours {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
  }
}

# The tile's own timing view, once its layout has made one
set tile_view [file normalize build/ild_tile/pnr/results/asap7/ild_tile/base/ild_tile_slow.lib]
if {$top eq "ild_top" && [file exists $tile_view]} {
  read_liberty $tile_view
}

# Cells
# Only flops with a scan twin (DFFHQNx1 to x3 for SDFHx1 to x3): DFFHQx4 has none, and the chains
# are swapped in after the floorplan. No clock gate is inferred, so the only ones are the RTL's own.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*}

# Registers as written, so that the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# Sources
set boxes {}
if {$top eq "ild_top"} {
  set boxes {-blackbox ild_tile}
}
read_rtl -top $top {*}$boxes $sources

# Constraints: the functional mode's
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, so the estimated tree must not move them:
# with a latency given, gatesyn takes the clocks as they are and counts port delays from the registers.
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $folder/stages

# Results
report_results > $folder/results.txt
report_cell_usage > $folder/cells.txt
report_estimate > $folder/estimate.txt
report_checks -path_count 20 > $folder/paths.txt
write_register_record $folder/registers.tsv
write_netlist $folder/$top.v
