Revision 3: the band's grid and a designed clock trunk
======================================================

Revision 3 is the next base layout of ``ild_top``, built from RTL that holds revision 2's change. The
tile is release 1.1's, rebuilt by its unchanged scripts. Release 1.1's top (run 051) left two things to
fix at their cause: the global route ended 451 tracks over the adjusted capacity (861 after the first
route), and the stock tree spread the clock over 67.2 ps at SS. Runs 053 to 059 below were made in one
working build at 8 threads, from the same synthesized netlist (21,604 cells) and, from run 054 on, the
same placement wherever the grid did not change. Run 059 is the layout of release 1.3.

.. image:: 059-top-routed.png
   :width: 100%

Runs
----

``first`` and ``end`` are the global route's overflow after its first route and at the end of the stage,
in tracks. Skew is flat timing's over all 10,979 registers at SS (``make flat-timing``), and tile pins
the spread of the eight tile clock pins' late arrival at SS on the routed top. Hold is flat timing's at
FF. A dash marks a figure that the run did not reach.

===  ====================================================  =====  ====  =======  =========  ======
Run  Grid in the band, clock                               first  end   skew ps  tile pins  hold
===  ====================================================  =====  ====  =======  =========  ======
051  0.12 um pairs at 2.7 um, stock tree (release 1.1)     861    451   67.2     31.4       +12.1
053  0.216 um at 4.86 um, stock tree                       203    193   \-       \-         \-
054  0.312 um at 7.02 um, tree from the pin blind to the   101    3     50.9     20.2       +12.3
     data paths, upper clock nets on M6 and M7
055  0.408 um at 9.18 um, as 054                           178    174   \-       \-         \-
056  as 054, trunk at mid-band, trunk nets open            98     103   45.3     26.7       +10.1
057  as 056, trunk rule at minimum width                   150    142   41.1     20.3       +12.2
058  as 057, trunk row low, or high in the band            107,   105,  \-       \-         \-
                                                           130    131
059  0.216 um at 4.86 um with 0.12 um pairs outside the    203    171   25.9     9.5        +13.1
     band, trunk row low, clock ECO on the routed top
===  ====================================================  =====  ====  =======  =========  ======

Run 059 also ran with the trunk row in the middle of the band (221 and 156 tracks, skew 29.4 ps) and
near its top (176 and 231 tracks, skew 30.2 ps, hold at SS +9.2 ps). Run 055's database was written
over by a later make call before its timing was read, so only its global route is known.

The band's grid
---------------

Release 1.1's overflow lay on the gcell columns of the M5 strap pairs under tiles 5 and 6. Each pair's
via stacks from the M2 rails put a pad on an M4 track at every rail, about two of the twelve M4 tracks
of a gcell column, and the resolver's east-west traffic must cross every column. The same 0.044 um of
M5 per um for each net in fewer, wider straps from the layer's width table leaves fewer columns:

================================  =============  ===============  ==========================================
M5 in the band                    Columns        M4 tracks lost   Result
================================  =============  ===============  ==========================================
0.12 um pairs at 2.7 um (051)     163            about 2 of 12    861 and 451 tracks over
0.216 um at 4.86 um               91 (-44%)      about 2 of 12    203 and 193 (run 053), 203 and 171 (059)
0.312 um at 7.02 um               63 (-62%)      about 2 of 12    101 and 3 (run 054)
0.408 um at 9.18 um               48 (-71%)      about 2 of 12    178 and 174 (run 055)
================================  =============  ===============  ==========================================

The wider pitches fail the grid's other duty. On run 054's placed top, ``make ir-maps-placed`` read
2.428% of VSS at the wrap register's clock gate (limit 2.125% at 1.25 times the virus load), and on its
routed top the worst via stack in the north strip carried 0.135 mA, 2.7 times release 1.1's worst
(0.051 mA). Run 059 therefore keeps 0.216 um straps at 4.86 um in the band and adds release 1.1's 0.12
um pairs at 2.7 um in the strip, the channels and the ends, through a second grid pass behind an M5
obstruction over the band. Every strap takes a width from its layer's table (``make strap-widths``).

===========================================  ======================  ======================
Static drop at 1.25 times the virus load     VDD                     VSS
===========================================  ======================  ======================
Release 1.1, routed (run 051)                1.64%                   1.91%
Run 054, placed                              2.09%                   2.43% (over 2.125%)
Run 059, placed                              1.75%                   1.92%
Run 059, routed                              1.63%                   1.90%
===========================================  ======================  ======================

.. image:: ir-top-059.png
   :width: 100%

Via stacks from the M2 rails to M5, worst current in mA at the same load (``scripts/via_current.py``):

==============================  ======  ========  ======
Layout                          band    channels  strip
==============================  ======  ========  ======
Release 1.1, routed             0.032   0.039     0.051
Run 054, routed (7.02 um)       0.067   0.080     0.135
Run 059, routed                 0.063   0.035     0.056
==============================  ======  ========  ======

Run 059 does not meet the aim that no stack carries more than release 1.1's worst. In the band its
worst stacks stand on the lowest rail row under the output port buffers along the south edge and the
trunk's column drivers two rows above them, where the stacks every 4.86 um collect 1.8 times the rail
length of release 1.1's. In the strip the second grid pass loses the narrow pairs' stacks on the top
rail (the grid tool removes them at 145 places, PDN-0195), so that rail draws through the wide straps
alone.
The placed top reads higher, because there each clock gate drives its whole net from one spot: 0.136
mA at output lane 5's gate in run 059, against 0.090 mA in release 1.1's placed top.

Overflow after the change
-------------------------

Release 1.1 (run 051) before, run 059 after:

.. image:: 051-top-congestion.png
   :width: 100%

.. image:: 059-top-congestion.png
   :width: 100%

Run 059's first route is 203 tracks over: 184 in the band under tiles 5 and 6, on the strap columns at
x = 302.8, 307.7 and 361.1 um where the resolver's traffic still crosses, and 18 at the east end where
the wrap bus comes down. The stage ends 171 over, 95 of them at the east end. Hold repair at global
routing added 125 chains (202 buffers), 117 of them east of x = 378 um and 103 on the resolver's
``head4`` registers beside the wrap register's fence. That
repair times the clock by the global route's estimate, which read the band's registers over 102.5 ps
in run 056 where the routed tree spread them over 43.5 ps. Leaving hold to the ECO on the routed
database, which repairs it on extracted wires, is the next step and was not run. The wrap register's
fence and the bus's descent into it were not changed: the east end's first route fell from 363 tracks
in run 051 to 18 with the new grid and tree, and what the stage adds there comes from that hold repair. The target of no
overflow is missed. The best figure, 3 tracks, came from run 054's grid, which fails the IR drop.

The clock structure
-------------------

.. image:: 059-clock.png
   :width: 100%

``flow/clock_trunk.tcl`` builds the trunk before the tree step: a root buffer at the ``clk`` pin, two
half drivers, four quarter drivers and eight column drivers under the tiles' clock pins, each branch
point midway between its two children, all in one row two rows above the band's south edge (red in the
picture). Each tile column's sinks (the tile's clock pin and the band's clock gates and registers
nearest it) are put on its column driver, and the tree step builds the rest (blue) without timing the
data paths.

The tree step kept the columns only while it could not touch the trunk. With the trunk's nets held, on
release 1.1's placement, it built each column's subtree apart and left the band's registers 107.5 ps
apart at SS (and, told to build on the eight column nets alone, it left the nets behind the clock gates
with no tree and edges of up to 3.2 ns). With the nets open it adds delay on the trunk's nets to the
lighter columns and regroups the band's sinks among the column drivers as it balances them: in run 059
column driver 1 clocks 1,555 registers from x = 1 to 394 um and column driver 6 only 35. The tile pins
stay on their own column drivers. On the routed top ``tools/clock_eco.tcl`` evens the trees out on
extracted wires without looking at the data paths, which took the tree's own skew from 45.8 to 35.7 ps.

Clock latency of each tile column, late at SS (ps), band registers by the nearest tile (``make
column-latency``). After the tree step the clock wires are estimated as M5; ``trunk in`` is the arrival
at the column driver's input.

The first three columns are after the tree step, the last three on the routed top of run 059.

====  ========  ================  ============  ========  ================  ============
Tile  tile pin  band registers    trunk in      tile pin  band registers    trunk in
====  ========  ================  ============  ========  ================  ============
0     283.4     436.2 to 450.7    207.7         255.5     396.4 to 415.8    177.2
1     291.4     435.0 to 452.7    170.4         261.1     396.9 to 414.9    144.8
2     294.4     437.4 to 453.4    141.1         260.5     403.4 to 416.4    114.6
3     291.4     429.7 to 443.6    250.7         260.2     399.0 to 414.8    221.2
4     290.9     433.1 to 449.3    203.9         255.6     398.1 to 414.4    169.5
5     280.8     443.9 to 456.5    203.8         251.6     401.2 to 410.2    169.5
6     293.0     436.7 to 461.8    256.3         257.3     399.7 to 415.6    222.2
7     295.5     437.8 to 458.5    227.0         260.4     396.9 to 415.8    193.6
====  ========  ================  ============  ========  ================  ============

The eight tile pins lie within 9.5 ps of each other on the routed top, and each tile adds its own
insertion of 135 to 157 ps at SS, so its registers fall within the band's spread (396.4 to 416.4 ps).
The port budgets count from the band's mean arrival, and the fetch inputs into the tiles took no hold
buffer up to the routed ECO, which put one on two of them (section Hold buffers). Flat timing reads 25.9 ps of skew over all registers at SS (release 1.1: 67.2 ps).

Hold buffers
------------

``make hold-buffers`` counts the chains by where they start and end and where they stand:

==========================  ==========  ===============  ==============  ============
Chains (buffers)            Tree step   Global route     Routed ECOs     Run 051
==========================  ==========  ===============  ==============  ============
band to band                161 (176)   279 (371)        490 (583)
ports to the band           69 (147)    69 (147)         71 (149)
tile outputs to the band    0           7 (7)            66 (66)
ports to the tiles          0           0                2 (2)           124 in the
                                                                         blind trial
all                         230 (323)   355 (525)        629 (800)       343 buffers
==========================  ==========  ===============  ==============  ============

The routed database's timing ECO aims at 17 ps of hold: at 12 ps, as in release 1.1, it added 20
buffers and sign-off then read 7.6 ps at FF on ``scan_in[39]`` into the east band's first scan flop, so
the margin was raised and the ECO added 275 (flat timing's hold at FF went from +10.9 to +13.1 ps, its
setup stayed at +36.8 ps). Two of them stand in the strip on fetch inputs into the tiles, and three in
the channels or ends; the rest stand in the band. The routed IR drop and via stack currents above were
read again after that ECO and did not change (1.632% and 1.896%, 0.063 mA). The fetch inputs into the
tiles took no buffer before the ECO.

What failed on the way
----------------------

* A voltage-domain region for the strip's grid stopped the grid tool (PDN-0179, unrepaired channels
  where rows cross the region's edge in the channels), so the second grid pass behind an obstruction
  took its place.
* The first trunk run stopped in the tree step, which does not have the floorplan's site variable; the
  row height now comes from the rows.
* Pricing the clock wires at the tree step as M6 changed nothing: the step prices the nets above the
  leaves by the layers they will be routed on.
* Writing a DEF for a trial's database by make's own rule rebuilt that trial from synthesis with the
  base settings (runs 055 and 057's global-route logs), so trial databases are read by script only.
* The trunk rule of 0.16 um at 0.072 um spacing (run 056) and of minimum width (057) gave similar skew,
  and minimum width is the rule the tree step gives its own upper nets.

Sign-off of release 1.3
-----------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 45e81c1 rebuilt the tile and run
059's top, gave SIGNOFF PASS for both under the release bars (tile 28 checks, top 30, the recorded
figures within 2%), and every one of the project's own checks passed. Sign-off's figures against release
1.2:

===============================  ===========================  ===========================
Figure (top)                     Release 1.2 (run 052)        Release 1.3 (run 059)
===============================  ===========================  ===========================
setup, hold (worst corner)       +44.3 ps, +11.1 ps           +46.0 ps, +13.4 ps
static drop at the virus load    1.37%                        1.36%
clock skew, top's registers      54.3 ps                      26.7 ps
flat skew, all registers (SS)    67.2 ps                      25.9 ps
power on the virus run (TT)      53.16 mW                     53.42 mW
placed cells at the top          26,578                       26,892
wire length                      324,525 um                   316,528 um
DRC, router violations           0, 0                         0, 0
===============================  ===========================  ===========================

The tile's figures are release 1.1's: setup +25.7 ps, hold +12.6 ps, drop 0.32%. Sign-off's own
survivor proofs were again killed for memory (exit -9), so the five survivors stand as survivors there,
and ``make mutant-proofs`` proves them. The check lines are in ``signoff-tile.txt`` and
``signoff-top.txt``.
