# Layout picture of a placed or routed level, drawn from its DEF
#
# openroad -exit scripts/pictures.tcl, with PICTURE_LEFS (technology LEF first), PICTURE_DEF,
# PICTURE_PNG and PICTURE_WIDTH (pixels) in the environment

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins without the supply straps; the detailed view draws cells that are
# smaller than a pixel, so that the density shows
set arguments {}
foreach {control value} {Nets/Power false Nets/Ground false Misc/Instances/Pins true "Misc/Scale bar" true "Misc/Detailed view" true} {
  lappend arguments -display_option [list $control $value]
}
save_image -width $::env(PICTURE_WIDTH) {*}$arguments $::env(PICTURE_PNG)
