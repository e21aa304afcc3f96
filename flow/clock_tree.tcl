# Clock wires on M5, whose resistance is well below the platform's estimate for clock nets

set_wire_rc -clock -layer M5
