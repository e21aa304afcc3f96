Current netlists
================

Run 008 placed both levels with the settings of run 007 on the netlists of the committed RTL: the tile
at ``FAST_LIMIT`` 11 (9,467 cells) and the top with plain tile instances (18,643 cells), under the
current functional constraints. Run 009 placed the tile at ``FAST_LIMIT`` 15 (11,444 cells) for its
count only.

Floorplan
---------

===========================  ======================================================
Item                         Figure
===========================  ======================================================
Tile die                     49.57 x 48.33 um (core 48.49 x 47.25 um)
Tile utilization, placed     57.4% (target 58%, tolerance 2 points)
Top die                      468.56 x 66.96 um, 7.00:1
Channels                     7.99 to 8.05 um
Band, strip                  13.5 um and 3.0 um of rows, 0.54 um from the tiles
Scan chains, tile            4 of 262 flops
Scan chains, top band        8 of 516 to 519 flops (``clk``), 1 of 45 (``reg_clk``)
===========================  ======================================================

Cells
-----

===========  ========  ================  ======  =====  ====================
Level        Cells     Taps and caps     SLVT    LVT    Growth on synthesis
===========  ========  ================  ======  =====  ====================
tile (11)    10,549    438               10.0%   35.6%  +11.4% (+16.1% with taps)
tile (15)    12,713    581               9.3%    39.1%  +11.1%
top          26,394    1,495             11.1%   17.2%  +41.6%
===========  ========  ================  ======  =====  ====================

At the top, design repair and timing repair added buffers on the 615 long nets, the port buffers and
the 292 buffers of the scan enable tree. Even at ``FAST_LIMIT`` 15 the placed tile holds 12,713 cells,
so 15 is the window nearest to 22,000.

Timing
------

Worst setup slack is +27.0 ps at the tile and +42.4 ps at the top, with no failing endpoint at either
level. The named paths of the top:

==============================  =======================================================  ==========  =========
Path                            Start and end                                            Arrival     Slack
==============================  =======================================================  ==========  =========
Exit to verifier                ``u_cluster1.known[0]`` to ``u_verifier.mismatch``       963.7 ps    +75.6 ps
``dec_ready``                   ``dec_ready`` to the lane 6 skid buffer's clock gate     761.4 ps    +251.1 ps
Slow path (resolver)            ``u_resolver.window[48]`` to ``u_cluster1.known[1]``     927.0 ps    +108.5 ps
Tile 7 scan out to west pins    ``u_tile7`` to ``scan_out[31]``                          458.5 ps    +63.5 ps
Wrap valid to tile 7            ``u_wrap.wrap_valid`` to ``u_tile7/la_valid_in``         311.4 ps    +43.5 ps
Worst                           ``fetch_data[57]`` to ``u_wrap.wrap[57]``                \-          +42.4 ps
==============================  =======================================================  ==========  =========

The tile's worst paths are a lookahead input forwarded to ``np_out`` and a registered byte to
``la_out`` (+27.0 ps each, against their port budgets), and ``b_bytes`` through a decoder into
``d_entries`` (+39.6 ps) among the register paths. Hold at placement is -9.9 ps at the tile (``scan_in``
straight into the first scan flop) and +6.4 ps at the top; it is repaired after the clock tree.

A trial global route of the tile used 40% of its tracks with nothing over capacity. The top's used 31%
and went 1,736 tracks over the adjusted capacity on 1,669 gcell edges, all with free tracks left,
mostly in the band under tile 6.

.. image:: 008-top-placed.png

.. image:: 008-tile-placed.png

Not checked: clock tree, routing, hold repair, the fast corner, and the tap rule and constraints at
sign-off.
