# Long nets of the top on M4 to M7, before the placement's repairs
#
# set_net_routing is the router's own command: the global router keeps such nets on the thicker
# layers, and estimates, repairs and the buffers they add go by those layers' resistance. Without
# it a net across the band is priced at the average layer and gets twice the repeaters it needs.

set longest 100.0
set block [ord::get_db_block]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] != "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[ord::dbu_to_microns $span] > $longest} {
    lappend long_nets [sta::db_net_to_sta $net]
  }
}
set_net_routing -layers M4-M7 $long_nets
utl::info FLW 951 "[llength $long_nets] nets over $longest um on M4 to M7"

# The repairs' cures for nets that neighbours could disturb buffered every net into or over a tile
# (5,343 nets, 6,822 buffers at global routing) though no limit asks for it, and overflowed the band.
# Sign-off judges slew, load and timing on the extracted wires, which the repairs keep.
set_signoff_parts -noise_cures 0
