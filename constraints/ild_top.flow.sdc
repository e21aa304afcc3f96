# Shad-ILD top level, layout constraints: the functional mode with scan_en free (ps, fF)

# The flow copies this file into its results, so the functional constraints are found from the
# project's root, where every step runs
source constraints/ild_top.func.sdc

# Scan enable
# scan_en changes only from one tester cycle of the 10 ns shift clock to the next, never while the core
# runs, so its paths to the SE pins of both clocks and to the tiles get nine core periods (9999 ps).
# This bound takes the place of the crossing bound to reg_clk as well. Hold is checked as usual.
# Sign-off holds scan_en constant in both modes and never reads this file.
set_max_delay 9999 -from [get_ports scan_en]
