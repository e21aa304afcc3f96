# The top's hook after the clock tree: the drivers into the tiles first, then the levels' common steps

# Drivers into the tiles
# A tile's timing view gives each input's setup for the edges it was characterised with, and a slow edge
# costs more in flat timing than the view shows: 44 ps from the wrap register into tile 7's lookahead,
# driven by an x1 inverter (run 036). Hold repair loads these nets after this step, so every weak driver
# of a tile input is made x4 here, whatever its edge now, and kept from repair, which reads the view and
# would size it down again (run 038).
foreach tile [get_cells u_tile*] {
  foreach pin [get_pins -of_objects $tile] {
    if {[get_property $pin direction] ne "input"} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[regexp {^(INV|BUF)x(1|2|p33|p67)(_ASAP7_75t_.*)$} [get_property $cell ref_name] -> kind size flavour]} {
        replace_cell $cell [expr {$kind eq "INV" ? "INVx4$flavour" : "BUFx4f$flavour"}]
        set_dont_touch $cell
      }
    }
  }
}

source [file join [file dirname [info script]] post_cts.tcl]
