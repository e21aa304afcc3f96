Tile sizing by FAST_LIMIT
=========================

The tile was synthesized once for each window of the position decoders, from 8 to 15 bytes, to find the
cell count that sets ``FAST_LIMIT``. Each run used the same RTL and settings: the SS corner (0.63 V,
100 C), RVT and LVT cells, the tile's functional constraints with the budgets of Port budgets (Tile),
and flops that have a scan twin. Each run was made by::

    make synth-tile FAST_LIMIT=N TILE_SYNTH=build/ild_tile/sizing/fast_limit_N

Results
-------

Logic cells leave out flops, clock gates, buffers and tie cells. The slack is the synthesis estimate of
the layout at 1111 ps (wires, port buffers and repair estimated, clocks ideal). The register count does
not depend on the window, since the decoders keep no state.

==========  ======  =====  ===========  ==========  ===========  =========  ========
FAST_LIMIT  Cells   Flops  Logic cells  Area, um2   Slack, ps    LVT cells  SLVT
==========  ======  =====  ===========  ==========  ===========  =========  ========
8           8,078   1,048  6,877        978         -2           32%        none
9           8,638   1,048  7,436        1,037       -6           32%        none
10          9,085   1,048  7,868        1,087       -8           33%        none
11          9,467   1,048  8,266        1,135       -4           35%        none
12          9,925   1,048  8,721        1,189       -4           37%        none
13          10,221  1,048  9,017        1,218       -1           39%        none
14          10,755  1,048  9,554        1,281       -1           39%        none
15          11,444  1,048  10,243       1,359       -1           40%        none
==========  ======  =====  ===========  ==========  ===========  =========  ========

Each run also holds seven clock gates and 146 to 162 buffers and tie cells. About a fifth of the logic
cells are inverters, and half of those restore the polarity after the flops, whose only output is QN.

Every window comes within 8 ps of the clock. The latest paths are the ones that the port budgets make
tight: a registered output (``np_out``, ``la_out``, ``res5_*``, ``res6_*``) against its 180 ps, a
forwarded lookahead byte against its 120 ps across the tile, and the decoders that read the lookahead,
which arrives at 190 ps (320 ps for forwarded bytes). Layout repair is expected to close these misses.

Size against the plan
---------------------

The plan expected about 19,000 cells at synthesis for 22,000 placed. Even the widest window gives 11,444,
and each added byte of window costs 300 to 700 cells. With the growth of 1.20 that the floorplan
assumes, ``FAST_LIMIT`` 15 would place at about 13,700 cells, so the rule of the plan (nearest 22,000
placed) picks 15. The placed count of the first layout decides it.

Not checked here: hold, the scan swap, and the SDC's own checks at sign-off.
