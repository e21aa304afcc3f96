Tile sizing by FAST_LIMIT
=========================

The tile was synthesized once for each window of the position decoders, from 8 to 15 bytes, to find the
cell count that sets ``FAST_LIMIT``. Each run used the same sources (the tile as committed in 97cb5dd,
with the rest of the tree at cedac9b) and the same settings: the SS corner (0.63 V, 100 C), RVT and LVT
cells, the tile's functional constraints with the budgets of Port budgets (Tile), and flops that have a
scan twin. Each run was made by::

    make synth-tile FAST_LIMIT=N TILE_SYNTH=build/ild_tile/sizing/fast_limit_N

Results
-------

Logic cells leave out flops, clock gates, buffers and tie cells. The slack is the synthesis estimate of
the layout at 1111 ps (wires, port buffers and repair estimated, clocks ideal). The register count does
not depend on the window, since the decoders keep no state.

==========  ======  =====  ===========  ==========  ===========  =========  ========
FAST_LIMIT  Cells   Flops  Logic cells  Area, um2   Slack, ps    LVT cells  SLVT
==========  ======  =====  ===========  ==========  ===========  =========  ========
8           7,961   1,136  6,664        970         -3           27%        none
9           8,295   1,136  7,006        1,003       -2           29%        none
10          8,607   1,136  7,310        1,034       -2           31%        none
11          8,828   1,136  7,539        1,057       -2           34%        none
12          9,197   1,136  7,897        1,094       -2           32%        none
13          9,396   1,136  8,107        1,113       -3           36%        none
14          9,885   1,136  8,594        1,163       -1           39%        none
15          10,281  1,136  8,978        1,203       -1           41%        none
==========  ======  =====  ===========  ==========  ===========  =========  ========

Each run also holds seven clock gates and 146 to 160 buffers and tie cells. About a quarter of the logic
cells are inverters, and half of those restore the polarity after the flops, whose only output is QN.

Every window comes within 3 ps of the clock. The latest paths are the ones that the port budgets make
tight: the decoders and the long resolution that read the lookahead (``la_in`` and ``np_in`` arrive at
190 ps, and at 320 ps for the forwarded bytes), a forwarded byte against its 120 ps across the tile, and a
registered output against its 180 ps. Layout repair is expected to close these few picoseconds.

Size against the plan
---------------------

The plan expected about 19,000 cells at synthesis for 22,000 placed. Even the widest window gives 10,281,
and each added byte of window costs 200 to 500 cells. With the growth of 1.20 that the floorplan
assumes, ``FAST_LIMIT`` 15 would place at about 12,300 cells, so the rule of the plan (nearest 22,000
placed) picks 15. The placed count of the first layout decides it.

An earlier revision of the tile (before its decoders took every byte as a possible first byte after the
prefixes) gave 8,078 to 11,444 cells over the same windows, with 1,048 flops.

Not checked here: hold, the scan swap, and the SDC's own checks at sign-off.
