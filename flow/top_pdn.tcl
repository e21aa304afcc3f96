# Top grid: rails and M5/M6 straps where the top has rows, M7 over everything down to the
# tiles' M6 pins, and an M8/M9 mesh under the bump array

source [file join [file dirname [info script]] outline.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# One M6 pair lands in the middle of the north strip and one in the middle of the band. Three pairs in
# the band took a tenth of its M6 tracks, and the global route overflowed there under tile 6.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set strip_middle [expr {[ord::dbu_to_microns [$core yMax]] - [outline::strip_height] / 2}]
set m6_pitch 10.8
set m6_offset [expr {fmod($strip_middle - 0.336 - $core_bottom, $m6_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 carries 0.044 um of metal per um for each net, as 0.216 um straps every 18 rows. Each strap's via
# stacks from the M2 rails take M4 tracks in its gcell column, so wider straps at a longer pitch leave
# the band's east-west traffic more columns to cross. At 7.02 um the placed top's worst stack carried
# 0.103 mA, against 0.090 mA in release 1.1's placed top.
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 4.86 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
# M7 at the tile's 5.4 um strap pitch carries the bump current along the row at the virus stream's full load
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
# M8 carries no signals, so its straps take the layer's widest metal. The M9 straps stay as they are,
# since the bump feed points in the sign-off configuration lie on them.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The tiles' supply pins are their M6 straps, reached from the M7 straps above them
define_pdn_grid -name tiles -macro -cells ild_tile -voltage_domains CORE -halo 0.49
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
pdngen

# Narrow M5 pairs outside the band
# The north strip's repeater banks and the wrap register's fence at the east end draw through the via
# stacks of the straps around them, so the strip, the channels and the ends keep release 1.1's 0.12 um
# pairs at 2.7 um beside the wide straps. An M5 obstruction over the band keeps the second grid out of
# it, and the grid step's hook (top_pdn_post.tcl) takes the obstruction away again.
pdngen -reset
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ild_tile"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set ::band_obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
  [$core xMin] [$core yMin] [$core xMax] $band_top]

define_pdn_grid -name existing -existing
define_pdn_grid -name narrow -voltage_domains CORE
add_pdn_stripe -grid narrow -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_connect -grid narrow -layers {M2 M5}
add_pdn_connect -grid narrow -layers {M5 M6}
