Release 1.1: views, hold buffers, congestion and margins
========================================================

Runs 040 to 051 take release 1.0 (tile run 033, top run 039) to the hand-off that chip integration
needs: timing views that agree with flat timing, fewer hold buffers in the band, a lower global-route
overflow at the top and restored setup margins. The RTL is unchanged. Runs 042, 045, 046, 049, 050 and
051 went from synthesis to GDS at 8 threads. The others are the top alone from its floorplan to global
routing, at the thread count given, which moves the overflow by up to about half between otherwise
equal runs.

Timing views
------------

``make view-compare`` times every pin of the eight tile copies and every top port twice, with the
level's Liberty view and flat, and fails where the view is more than 5 ps kinder. On the release 1.0
layout it failed at both levels::

    tile SS: worst +76.2 ps (setup at u_tile7/la_valid_in[5]), 131 checks over 5 ps
    tile FF: worst +41.5 ps, 96 checks over 5 ps
    top SS:  worst +16.9 ps (hold at scan_in[23]), 15 checks over 5 ps
    top FF:  worst +8.8 ps, 11 checks over 5 ps

The tile's failures are all behind tile 7's lookahead, and transition has no part in them: a sweep of
the driver of ``u_tile7/la_in[29]`` from INVxp33 to INVx13 (35 to 360 ps at the pin) left the gap at
44.6 ps at SS. All fourteen ``la_valid_in`` bits of tile 7 come from the wrap register's valid, and the
flat timer takes the inputs of a gate that carry one signal as switching together. With that turned off
in the flat session (``set_joint_inputs 0``), flat timing read ``u_tile7/la_in[29]`` at +53.17 ps against
the view's +53.40 ps. The gap lies in four gates, each 11 to 14.5 ps slower in flat timing, that read two
valid bits beside the byte. So the blanket resize of run 038 had bought slack without closing the gap:
the view read +53.4 ps and flat timing +8.8 ps at that pin. The tile's view is now written with the bus
timed as one signal, from a second session on the routed netlist, and every bit takes those checks with
its own pin capacitance. A first try moved the loads inside the layout's own session (run 042), where
the moved pins lose their wires and an estimate from bit 0's pin to every buffer made the paths 100 ps
longer, which read hold 96 ps kinder than flat.

The top's failures were 22 inputs whose first gate sat at the end of a long wire, such as ``scan_in[23]``
with 36.5 fF and 4.3 kohm before its buffer, which the view lumps into the pin. Every signal pin of
both levels now has its buffer beside it after the clock tree, and the net between is kept out of
repair, so later repair buffers behind the port buffer (run 045 still showed hold buffers in front of
it). The first version moved an output's pin onto a new net, which left the tile's constant outputs
``la_valid_out[7:0]`` behind a buffer on a net of another name and failed sign-off's structure and
equivalence checks (the tile of runs 046 and 049). The pin now keeps its net and constant outputs keep their tie cells.

======================================  ================  ==========  ==========  ==========
View against flat, worst kindness       Release 1.0       Run 045     Run 046     Run 051
======================================  ================  ==========  ==========  ==========
Tile, SS                                +76.2 ps          +4.2 ps     +9.5 ps     +1.7 ps
Tile, FF                                +41.5 ps          +8.3 ps     +1.5 ps     +2.3 ps
Top, SS                                 +16.9 ps          +9.7 ps     +1.5 ps     +1.6 ps
Top, FF                                 +8.8 ps           +6.5 ps     +1.1 ps     +1.5 ps
======================================  ================  ==========  ==========  ==========

Run 046's worst tile pin (``u_tile6/la_in[72]``, +9.5 ps) came from the same joint switching, of a wrap
bit that reaches tile 6 through tile 7: flat timing read +123.7 ps with the switching together and
+132.6 ps without, against the view's +133.2 ps. It does not appear in runs 050 and 051, which carry
the fix of the constant outputs' nets; whether that fix removed it was not checked.

Hold buffers
------------

``cell_breakdown.py --hold`` classes each of the top's hold buffers by the path it sits on:

==================================  ============  ==========  ==========
Top hold buffers                    Run 039       Run 046     Run 051
==================================  ============  ==========  ==========
Scan chains                         1,428         63          95
Tile outputs into the band          884           0           113
Fetch inputs into the tiles         401           0           0
Output lanes, skid to out           229           85          15
Ports into the band                 209           87          82
Band, register to register          157           48          38
Total                               3,308         283         343
==================================  ============  ==========  ==========

Timing each stage's database with the flow's own estimates showed where most of them came from. At the
clock tree the estimated clock arrivals matched the routed tree within 1 ps, but the global route priced
the clock nets by the layers it gave them and read the band's registers 30 ps later than routed (median
at FF, 60 ps at the 90th percentile). Repair there added 2,143 hold buffers, 1,358 of which the routed
layout did not need, and nothing takes a hold buffer out later. Hold repair at global routing now aims
at -20 ps, and the routed database's ECO repairs to its own 12 ps on extracted wires. The scan chains
hopped between clock gates at almost every step, so most shift paths had the root buffer as their only
common clock point, 27 ps of skew and about 37 ps of data. The chains now take one gate's flops at a
time, in the same serpentine order as before.

=========================================  =======  =======  =======  =======  =======
Top hold buffers inserted                  039      042      045      046      051
=========================================  =======  =======  =======  =======  =======
After the clock tree                       886      902      674      136      149
At global routing                          2,143    601      151      92       131
ECO on the routed database                 279      362      473      54       62
=========================================  =======  =======  =======  =======  =======

With the hold buffers gone, the top's own placed cells fell from 28,812 (run 039) to 26,249 (run 051).
The virus's power over its stream, from ``make power-compare``, stayed at 59.0 mW against 58.8 mW, and
the looping workload's at 36.2 mW (1.63 times, 1.62 before).

Congestion
----------

The global route of run 039 ended 1,126 tracks over the adjusted capacity, all on horizontal layers
(M4 566, M6 360, M2 199) and all under tiles 5 and 6, x = 300 to 380 um. The nets on those edges were
mostly the resolver's cone (the next block's head copy H4 and tiles 6 and 7's stage 6 data into the
known entry and the carried predecode) and the output lanes of tiles 5 to 7. Three attempts at the
placement made it worse:

==========================================================  ====  ===========  =========================
Attempt                                                     Run   Threads      Overflow, first route
==========================================================  ====  ===========  =========================
Output lanes fenced under their tiles (south rows)          040   8            1,266
Resolver state (known entry, cut, predecode) fenced          041   6            5,745
between tiles 6 and 7
Band under tiles 5 and 6 held to 60% (hard blockage)        043   5            detailed placement failed
Band under tiles 5 and 6 held to 65% (soft blockage)        044   4            30,251
Output lanes fenced, on run 046's flow                      048   4            737
==========================================================  ====  ===========  =========================

The changes for views and hold took it down instead: run 042 (input buffers at their pins, the hold
margin at global routing and the view's timing) read 334 tracks, and runs 045 and 046 126 and 222. The
band's three M6 strap pairs took a tenth of its M6 tracks, so the top's M6 pitch went from 5.4 to
10.8 um, which leaves one pair in the band (run 047, 89 tracks at 4 threads; run 049, 167 at 8).
``make ir-maps`` on run 049 read 0.459% in the tile and 1.570% at the top at 1.25 times the virus load,
against 0.875% and 2.125%, and sign-off's IR check passed.

=====================================  ==================  ==================
IR drop at 1.25 times the virus load   Run 033 / 039       Run 051
=====================================  ==================  ==================
Tile, VDD / VSS                        0.385% / 0.395%     0.439% / 0.353%
Top, VDD / VSS                         1.789% / 1.856%     1.637% / 1.909%
Limit, tile / top                      0.875% / 2.125%     0.875% / 2.125%
=====================================  ==================  ==================

The top's worst VSS spot is at tile 0's pins (x = 31 um) as before, and its worst VDD spot moved into
the band under tile 5, where one M6 pair now serves the rows.

.. image:: ir-top-051.png
   :width: 100%

The overflow that is left sits on single gcell columns under tiles 5 and 6, at x = 282.15, 285.00,
306.66 and 357.96 um. Each is a column of the M5 strap pairs (2.7 um pitch from x = 1.5 um), where
the via stacks from the M2 rails to M5 put a 0.1 um pad on an M4 track at every rail and take about
two of the twelve M4 tracks from each gcell. Every horizontal wire under tiles 5 and 6 must cross those
columns, so the overflow stays where the resolver's traffic meets them. The detailed router left no
violation in any run.

Run 051, whose tile repairs setup to 20 ps, moved the top's placement with the tile's new view: its
first route is 861 tracks over, 469 of them in the band under tiles 5 and 6 as before, and 363 at the
east end beside tile 7 (y = 49 to 52 um, vertical, up to 5 over), where the wrap bus comes down from the
north strip into the wrap register's fence. Run 050, with the same top flow and the tile of run 046,
had 319 tracks and none at the east end. The target of no overflow is missed, and the best figures are
runs 047 (89 tracks, at 4 threads) and 045 (126).

.. image:: 051-top-congestion.png
   :width: 100%

=======  =====  ======================================================================================
Layer    051    Where (first route)
=======  =====  ======================================================================================
M2       45     horizontal: the band under tiles 5 to 7 (474 tracks on the three layers)
M3       176    vertical: the east end beside tile 7 and tile 7's east edge (387 tracks on the three)
M4       299    horizontal, as M2; the worst edges on the M5 pair column at x = 357.96 um
M5       108    vertical, as M3
M6       130    horizontal, as M2
M7       103    vertical, as M3
Total    861    band 474 (tile 5 74, tile 6 395, tile 7 5), east end 363, over tile 7 24; 451 tracks at
                the end of the stage
=======  =====  ======================================================================================

Margins
-------

Flat setup at SS was +8.8 ps in run 039 on the wrap register into tile 7's lookahead. With the views
right, repair sees that path as flat timing does, and both levels repair setup to 20 ps (the tile from
run 051, after run 050's tile signed off at +19.3 ps).

=================================  ===========  ==========  ==========  ==========  ==========
Timing                             Run 039      Run 042     Run 045     Run 046     Run 051
=================================  ===========  ==========  ==========  ==========  ==========
Flat setup, func SS                +8.8 ps      +9.9 ps     +24.2 ps    +21.4 ps    +37.3 ps
Flat hold, FF                      +10.3 ps     +10.2 ps    +8.4 ps     +10.5 ps    +12.1 ps
Skew over all registers, SS        39.3 ps      39.1 ps     44.0 ps     33.4 ps     67.2 ps
=================================  ===========  ==========  ==========  ==========  ==========

Sign-off
--------

Tile run 050 passed its whole sign-off at +19.3 ps of setup, short of the 20 ps aimed at, so run 051's
tile repairs setup to 20 ps as the top does. Tile and top run 051 each gave SIGNOFF PASS in a whole run
with ``--record``, which wrote their figures to ``signoff.csv``; the excerpts are in ``signoff-tile.txt``
and ``signoff-top.txt``.

=============================  =====================  =====================
Sign-off                       Run 033 / 039          Run 051
=============================  =====================  =====================
Tile setup, worst              +28.5 ps               +25.7 ps (func, SS)
Tile hold, worst               +10.2 ps               +12.6 ps (FF)
Tile utilization               58.22%                 58.50%
Tile IR drop at the virus      0.28%                  0.32%
Top setup, worst               +33.1 ps               +44.3 ps (func, SS)
Top hold, worst                +10.8 ps               +11.1 ps (FF)
Top IR drop at the virus       1.33%                  1.36% (limit 1.7%)
Top virus power (TT)           53.0 mW                53.1 mW
Top's own placed cells         28,812                 26,249
Top's routed wire              321,771 um             322,013 um
Router and DRC violations      0                      0
=============================  =====================  =====================

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 1b50869, which holds run 051's
record, rebuilt both levels from their sources in 89 minutes and gave SIGNOFF PASS at both levels
under the release bars, with the locked limits and the recorded figures compared (record 18 of 18
items at both levels). Every one of the project's own checks passed on those layouts: scan shift (4
chains of the tile, 41 of the top), the four-state reset check, flat timing (the figures of run 051),
SLVT share (10.20%), power compare (1.63 times), the IR maps, the mutant proofs and the views against
flat timing. ``make views`` on run 051's layouts in the working build wrote every view in 13 minutes.
``make test`` took 27.2 minutes in a clean clone at the same commit, as CI runs it, while the release
run's checks used 3 to 4 cores.

.. image:: 051-top-routed.png
   :width: 100%

.. image:: 051-tile-routed.png
   :width: 40%
