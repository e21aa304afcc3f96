Crossing resolver and constant marks
====================================

Runs 032 to 034 carry the two changes of the review after the first full pass. The constant marks
leave the tile's ports, and the resolver finishes a crossing stop in the next block's stage 4, so that
this block leaves in its cycle 7 and no longer in cycle 9. Runs 035 to 039 take the top's new power grid
and close flat timing. Each run went from synthesis to GDS with the same flow settings as runs 030 and
031, at 8 threads (run 032 at 4).

Constant marks
--------------

A chain entered at byte e never marks a byte before e and always marks byte e, so 36 of the 64 bits of
``res5_marks`` and ``res6_marks`` were constants at every tile. The band timed them as logic, and only
sign-off held them constant, by a case analysis of its own. The tile now sends the 28 marks above the
diagonal, and the band's RTL puts the constants back. Run 032 made this change alone, on a copy of the
repository at the commit before it (5aee76a), so that its effect can be read by itself:

==============================  =========================  =========================
Top                             Clean build of 950901e     Run 032 (constant marks)
==============================  =========================  =========================
Cells at synthesis              21,476                     20,441
Global-route overflow           14 tracks on 14 edges      1 track on 1 edge
Routed wire length              330,370 um                 321,590 um
Flow's final setup slack, SS    +28.1 ps                   +17.1 ps
==============================  =========================  =========================

The flow's slack moves by some 10 ps between relayouts of the same netlist, so the drop in the last
row is not read as a cost of the change. The top's placed cells are counted by sign-off in run 034.

Resolver in stage 4
-------------------

Run 033 is the new resolver (commit 52bb419 without its last fix). It removes the tile's ``res5_data``
ports too, which only the old resolver read. The resolver's path from the copy of the next block's first
bytes (H4) through the window cut, the full-window decoder and the entry select into the known-entry
register met timing at the slow corner, so the one-cycle resolve stands and no fallback was needed.
Sign-off's timing of run 033 then showed the reset's input on that path::

    rst_n (610 ps budget) -> clear -> resolve -> u_cluster1.known[0]      +3.4 ps (func, SS)
    rst_n (610 ps budget) -> u_wrap.wrap_valid                            +2.4 ps (func, SS)

A resolve in a clear cycle does no harm, because the clear takes the stop flag down and the next block
starts a stream, so run 034 takes ``clear`` out of the resolver's enable. The resolver's worst path
then has 41 ps to spare:

================================  =========================  =========================
Resolver, SS, routed              Run 033                    Run 034
================================  =========================  =========================
H4 to the known entry             +15.3 ps                   +41.1 ps
Cut register to the known entry   +19.8 ps                   +36.5 ps
Top setup, flow's final           +1.3 ps                    +18.6 ps
Top hold, flow's final            +11.9 ps                   +12.1 ps
Global-route overflow             220 tracks                 577 tracks
================================  =========================  =========================

The H4 path of run 034 starts at 518 ps (clock arrival 383 ps and a heavily loaded register output),
passes 24 cells of the decoder and the entry select, and arrives at 1,368 ps against 1,409 ps required.

Congestion
----------

With the resolver in place, the global route ends with a few hundred tracks over the router's adjusted
capacity, almost all of them horizontal, in the band from x = 300 to 380 um under tiles 5 and 6. No
edge is short of real tracks, and detailed routing ends with no violation. The cause is the resolver's
window cut, which brings M's last 15 bytes from tiles 6 and 7 and the 112 head bits from the copy at
the east end (x = 415 to 439 um) into one place. The overflow was left as it is, since it costs no
routing violation and no timing.

Grid and virus load
-------------------

Run 035 takes the top grid of the record IR hot spots (M5 pairs at 2.7 um, M8 straps 2.0 um wide). The
virus run then changed to end with its stream, which puts sign-off's virus load at about twice the
earlier whole-run average (record Virus activity), so run 036 adds M7 straps at 5.4 um. Setup and hold
stayed met in the flow, and the router left no violation. The extra straps take about 9% of M5's
capacity and a share of M7's, and the global route's count over the adjusted capacity rose to about
1,100 tracks, none of them on an edge that is short of real tracks.

Flat timing
-----------

``make flat-timing`` on run 036 missed setup at the slow corner::

    u_wrap.wrap[29] -> u_tile7/la_in[29] -> u_tile7/d_predecode[31]        -15.6 ps (func, SS)

The tile's timing view read the same path at +28.5 ps. The wrap register's output now feeds the head
copy as well as tile 7's lookahead, through an x1 inverter whose 12.8 fF load gave tile 7's pin a
140 ps edge, and the view's setup at that pin is 44 ps kinder than the tile's own gates. Repair trusts
the view, so it saw nothing to mend. The top's hook after the clock tree now makes every x1 or x2
driver of a tile input x4 and keeps it from repair:

==========================================  ========  ========  ========  ========
Top, flat timing at SS (func)               Run 036   Run 037   Run 038   Run 039
==========================================  ========  ========  ========  ========
Resize after the tree                       none      slow      all weak  all weak,
                                                      edges               kept
Worst setup                                 -15.6 ps  -12.4 ps  -4.1 ps   +8.8 ps
Worst hold (FF)                             +10.3 ps  +10.3 ps  +10.3 ps  +10.3 ps
Skew over all registers (SS)                39.7 ps   41.3 ps   35.2 ps   39.3 ps
==========================================  ========  ========  ========  ========

Run 037 resized only drivers whose edge at placement was over 60 ps, which missed the inverter, since
hold repair loaded its net later. In run 038 repair sized the inverter down again. Run 039 keeps the
resized drivers, and every corner and mode of flat timing passes.

Sign-off
--------

Tile run 033 and top run 039 each gave SIGNOFF PASS in a whole run with ``--record``, which wrote
their figures to ``signoff.csv``; the excerpts are in ``signoff-tile.txt`` and ``signoff-top.txt``. The
project's scan shift, four-state reset check, SLVT share and flat timing passed on the same layouts.

=============================  =====================  =====================
Top                            Run 031                Run 039
=============================  =====================  =====================
Sign-off setup, worst          +49.3 ps               +33.1 ps (func, SS)
Sign-off hold, worst           +10.6 ps               +10.8 ps
Flat setup, func SS            +24.0 ps               +8.8 ps
Flat hold, FF                  +10.3 ps               +10.3 ps
Skew over all registers        28.9 ps                39.3 ps (flat, SS)
Virus power (sign-off, TT)     25.7 mW                53.0 mW (tiles 38.2)
Static IR drop (sign-off)      1.17%                  1.33% (limit 1.7%)
Top's own placed cells         29,428                 28,812
Cells at synthesis             21,468                 21,384
Routed wire length             330,370 um             321,771 um
Global-route overflow          21                     1,126 (no edge short)
Band scan chains               517 flops              547 flops
=============================  =====================  =====================

The tile (run 033) signs off at setup +28.5 ps and hold +10.2 ps, with 9,409 placed cells (58.2%),
static drop 0.28% of its 0.7% and 4.78 mW on the virus. The virus power doubled because the virus run
now ends with its stream, not because the design changed: the top's drop rose far less than the load,
owing to the new grid.

