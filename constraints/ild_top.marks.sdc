# Constant marks of the tiles, for both of sign-off's modes

proc mark_bits {tile bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend names "u_tile$tile/${bus}\[$bit\]" }
  get_pins $names
}

# A chain entered at byte e never marks a byte before e and always marks byte e, so each tile ties
# those marks of every entry to 0 and 1. The tiles' timing views carry no logic function, so we state
# these constants at the pins that drive them. Synthesis and layout leave them out: the band's logic
# is built for any marks, as its RTL is.
foreach tile {0 1 2 3 4 5 6 7} {
  foreach bus {res5_marks res6_marks} {
    for {set entry 0} {$entry < 8} {incr entry} {
      if {$entry > 0} {
        set_case_analysis 0 [mark_bits $tile $bus [expr {8 * $entry}] [expr {9 * $entry - 1}]]
      }
      set_case_analysis 1 [mark_bits $tile $bus [expr {9 * $entry}] [expr {9 * $entry}]]
    }
  }
}
