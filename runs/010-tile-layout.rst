Tile to GDS and sign-off
========================

Run 010 took the tile with the 15-byte window (8,390 cells and 820 registers at synthesis) through the
whole flow for the first time: clock tree, global and detailed routing, fill, the final report and the
GDS, then the timing views at the slow, typical and fast corners. The flow now reads the constraints
again once the tree is built, so that port delays count from the registers' mean clock arrival, and
repairs setup and hold there at both corners with a 10 ps hold margin. ``scan_en`` is free in the
layout's constraints, so hold repair also sees the shift paths.

Layout
------

=====================  ===========  ===========  ===========  ===========
Stage                  Setup (SS)   Hold (FF)    Overflow     DRC
=====================  ===========  ===========  ===========  ===========
Clock tree             +10.0 ps     +10.1 ps     \-           \-
Global route           +6.0 ps      +10.7 ps     0            \-
Final, extracted       +7.8 ps      +11.4 ps     \-           0
=====================  ===========  ===========  ===========  ===========

The tree has 54 buffers, 147 to 152 ps of insertion delay and 5 ps of skew. Hold repair added 225
buffers after the tree and 74 at global routing, nearly all on scan inputs, which the functional
constraints had hidden before. The busiest global-routing cell was at 99% of what the detailed router
can fill, and the first global route had 149 tracks over capacity, which its own passes removed.

First sign-off
--------------

The whole run took 23 minutes and failed on two checks (and on the missing record of figures)::

    FAIL  structure    5 of 6 items passed
            fail constant_output: 80 constant outputs not listed under [[allow]] what = "constant_output"
    FAIL  slack        27 of 30 items passed
            fail output_setup/shift/SS: -0.11376 ns (at least 0), la_in[38] to la_out[102]; 54 of 458 endpoints miss

The 80 outputs are constant by design: ``la_valid_out[7:0]`` is tied to 1, and a chain entered at
byte e never marks a byte before e and always marks byte e, so 36 bits of each of ``res5_marks`` and
``res6_marks`` are constant. They are now listed with that reason.

The shift-mode miss was in the constraints. Shift gave every pin half of the 10 ns cycle outside the
tile, so a byte forwarded from ``la_in`` to ``la_out`` had 5,000 + 5,000 ps outside and nothing inside.
The lookahead links join two tiles in shift mode too, so they now keep their functional budgets
(190 and 320 ps in, 898 and 768 ps out), in the SDC and in the sign-off configuration.

Later sign-off
--------------

Run 018 changed the tile's outline to 46.1 x 42.9 um (see `Top congestion`_). The whole sign-off ran
again on that layout in run 023, with the figures recorded in ``runs/signoff.csv``, and then in runs
025 and 026, after the stitching step gave each ``scan_out`` port its own buffer. Each run passed every
check, in 19 to 20 minutes on 4 threads (``runs/signoff-tile.txt`` has run 026).

==========================  ===============  ===============  ===============
Figure                      Run 010          Run 023          Run 026
==========================  ===============  ===============  ===============
Verdict                     FAIL             PASS             PASS
Setup slack                 -113.8 ps        +27.8 ps         +23.1 ps
Hold slack                  +10.9 ps         +10.6 ps         +10.0 ps
Constant outputs listed     0 of 80          80 of 80         80 of 80
Die                         45.5 x 43.7 um   46.1 x 42.9 um   46.1 x 42.9 um
Cell area                   1,081 um2        1,081 um2        1,079 um2
Power (virus)               2.13 mW          2.14 mW          2.13 mW
Static IR drop              \-               \-               0.21% (of 0.7%)
==========================  ===============  ===============  ===============

Sign-off reads the setup slack 15 to 20 ps better than the flow's own final report (+7.3 ps in run
026), and the hold slack within 1 ps.

.. image:: 023-tile-routed.png

.. _Top congestion: 013-top-congestion.rst
