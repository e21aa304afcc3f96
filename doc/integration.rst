Shad-ILD integration notes
==========================

Shad-ILD is delivered as one hard block, ``ild_top``, which holds eight placements of the hard tile
``ild_tile`` in a row under its north edge and a band of logic along its south edge. The chip places
only ``ild_top``. Its function and ports are given in the Shad-ILD specification and the Shad-ILD
interface specification. These notes cover what the chip team needs to place, connect, time and power
it.

Figures name the run they come from (records in runs/). Release 1.4 is revision 3 of ``ild_top`` with
three function repairs, tile run 061 and top run 062, and is the current design. Release 1.3 was
revision 3 as first laid out (top run 059 on release 1.1's tile, run 051), release 1.2 was revision 2,
an ECO on release 1.1's routed top (run 052), and release 1.0's layouts were tile run 033 and top run
039. What
changes for the chip from revision 2 is in section Taking revision 3, and from release 1.3 in section
Taking release 1.4.

Views
-----

``make views`` writes the views into ``build/views``, one folder a level and two shared ones.

==================================  ================================================  ====================
File                                Content                                           Use
==================================  ================================================  ====================
``ild_top/ild_top.gds``             the block's layout with the tile's layout merged  chip GDS, DRC, LVS
                                    in
``ild_top/ild_top.lef``             outline, pins and obstructions, supply pins on    chip floorplan and
                                    M9                                                routing
``ild_top/ild_top_slow.lib``,       timing model at SS (0.63 V, 100 C), TT and FF,    chip timing
``_typical.lib``, ``_fast.lib``     with the clock's insertion delay inside
``ild_top/ild_top.v``               netlist after scan and repair, with ``ild_tile``  chip netlist, flat
                                    as a cell of its own                              timing
``ild_top/ild_top.spef``            the top's extracted parasitics                    flat timing
``ild_top/ild_top.func.sdc``,       the sign-off constraints of each mode             block timing, budget
``ild_top.shift.sdc``                                                                 checks
``ild_tile/``                       the same views of the tile                        flat timing
``activity/ild_top.virus.saif``     switching of every net over the power-virus       chip power and IR
                                    stream, both levels as netlists
``ir/ild_top.VDD.csv``,             static voltage at every cell pin at 1.25 times    chip IR budget
``ild_top.VSS.csv``, the tile's     the virus load
``ir/ild_top.png``, ``.txt``, the   pictures of those maps, the limit, the worst      review
tile's                              drop and the worst spots with their cells
==================================  ================================================  ====================

The functional SDC of a level is its functional constraints followed by ``scan_off.sdc``, which holds
``scan_en`` at 0. The shift SDC times the chains at 10 ns. Both are the files that sign-off reads, and
both source the sign-off installation's ``sdc.tcl``, whose ``at_mean_arrival`` counts the port delays
from the mean clock arrival at the port registers once the tree is built. A chip flow without it must
replace those lines with the mean arrival that the Liberty models give.

Timing views
------------

Each level's Liberty view is written from its routed database, one corner a session, with the sign-off
constraints less their driving cells, so that the clock port's driver is not counted into every arc. A
view holds where its setup and hold at a pin agree with flat timing (both levels' netlists and
parasitics) to within 5 ps. ``make view-compare`` checks that at every pin of the eight tile copies and
at every port of ``ild_top``, in functional mode at SS and FF, and fails otherwise. It runs in ``make
signoff``.

Two measures keep the views true:

* Every signal pin of both levels has one buffer beside it, and the net between pin and buffer is kept
  out of later repair. The pin's load is then the buffer's input and a short wire, whatever the chip
  routes to it, and an output's arcs end at the pin. Before release 1.1 the first gate of 22 top inputs
  sat up to 36 fF and 4 kohm of wire away, and the view read them up to 17 ps kinder than flat timing.
* The flat timer takes gate inputs that carry one signal as switching together, which is slower than one
  at a time. Tile 7's lookahead valid bits (``la_valid_in``) all come from the wrap register's valid, and
  gates in the tile read two of them beside the lookahead bytes, so flat timing read paths through tile
  7's ``la_in`` up to 44 ps slower than the view (the top's run 036). The tile's view is written with
  ``la_valid_in`` timed as one signal, and all its bits take those checks. The view is pessimistic where
  the bits differ.

============  ============================================  ============================================
View          Inputs                                        Outputs
============  ============================================  ============================================
``ild_tile``  within 5 ps over the transitions of run 062   within 5 ps over loads of 0.1 to 32 fF (run
              (up to 212 ps at SS, 143 ps at FF); for one   062); the view limits each output to 92 fF
              pin swept from 35 to 360 ps at SS and 18 to   or more
              168 ps at FF (release 1.0 layout and view);
              the view limits each input to 287 to 320 ps
``ild_top``   within 5 ps over 13 to 89 ps at SS and 6 to   within 5 ps at the 10 fF of the sign-off
              39 ps at FF with a ``BUFx4_ASAP7_75t_R``      constraints; outputs of the release 1.0
              driver (run 062); the view limits each input  layout agreed within 0.9 ps from 0 to 80 fF
              to 266 to 320 ps
============  ============================================  ============================================

The limits in the views are the port buffers' own, so a chip flow that repairs against the view keeps
each edge within them. Between the ranges checked and those limits the views were not compared: a chip
flow that drives a pin of ``ild_top`` with an edge over 82 ps at SS, or loads an output with more than
80 fF, should time that port flat, as it should any paths from inputs of ``ild_top`` that it drives
from one net.

The view writer leaves some of the tile's setup constraints a few picoseconds below the timer's own
figure for the same netlist, parasitics and constraints (run 061: six tables at SS, up to 9.8 ps, all
on lookahead inputs). So after the writer every tile input is timed again, to the registers, with zero
slews and no uncertainty, and each setup or hold table that lies below that is raised by the
difference over the whole table. The top's view is left as written; it agrees with flat timing within
1.4 ps (run 062).

The block is signed off from its own routed databases. Its results and open items are listed in
runs/, and the README says whether it is signed off.

Pins
----

===========  ============================================================================================
Edge         Pins
===========  ============================================================================================
north        ``fetch_data`` byte i over lane i mod 8 of tile i/8, and the fetch control and address
             spread over tile 0's lanes, on M5
south        ``dec_data``, ``dec_start``, ``dec_end`` and ``dec_predecode`` of byte i under the same lane,
             ``dec_valid`` and ``dec_addr`` under tile 0, and ``clk`` and ``dec_ready`` in the middle of the
             edge (the channel between tiles 3 and 4), on M5
west         from the south up: ``flush``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, the register port,
             ``scan_en``, then ``scan_in`` and ``scan_out`` in pairs for chains 0 to 15, 32 to 35 and
             40, on M4
east         ``scan_in`` and ``scan_out`` in pairs for chains 16 to 31 and 36 to 39, beside the band,
             on M4
===========  ============================================================================================

The fetch unit should sit north of the block and the decode queues south of it, so that every byte lane
runs straight through. The die is 440.91 x 62.91 um (runs 031 and 039).

Port timing
-----------

Every budget is the delay taken outside the block, counted from the mean clock arrival at the block's
port registers. The minimum delay of every port is 0 ps, so hold is checked against data that changes
right at the clock edge. Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF
load.

==============================  ========  ================  =======================================
Ports                           Edge      Clock             Budget (in and out)
==============================  ========  ================  =======================================
``fetch_*``                     north     ``clk``           500 ps
``dec_*``                       south     ``clk``           445 ps
``flush``                       west      ``clk``           610 ps
``rst_n``                       west      ``clk``           610 ps
``reg_*``                       west      ``reg_clk``       4 ns
``scan_in``, ``scan_out``       west      chain's clock     half of the period (556 ps on ``clk``,
                                and east                    5 ns on ``reg_clk``)
==============================  ========  ================  =======================================

``rst_n`` takes the budget of ``flush`` because the core's reset controller sits with the retirement
logic that sends ``flush``. In shift mode every port gets half of the 10 ns cycle. The tile's own port
budgets, derived from these, are in the Port budgets document.

The register port's crossings into the core and back are bounded inside the block. The chip needs no
constraint on them beyond the 4 ns budget at the ports.

Clocks and resets
-----------------

``clk`` is the core clock, 1.111 ns in functional mode. Its pin sits in the middle of the south edge,
and the block's own tree balances every register behind it, so the chip delivers it as to a single
sink. ``reg_clk`` runs the register port at 10 ns and is asynchronous to ``clk``. Both clocks run at
10 ns in scan shift.

The top's tree drives the eight tiles' clock pins and the band's registers from a trunk that runs
along the band two rows above the south edge, with a driver under each tile's clock pin. It balances
each tile pin plus the tile's own insertion delay against the band. The table gives the arrival (ps) at
each tile's ``clk`` pin after the clock edge at the block's ``clk`` pin, early and late, in functional
mode with sign-off's constraints, the clock propagated through the tree and the top's parasitics, on the
layout of release 1.4 (run 062, ``make clock-arrivals``). The tiles are timed with their Liberty
views, as the chip's flow times the block.

=====  ========  =======  ========  =======  ========  =======
Tile   SS early  SS late  TT early  TT late  FF early  FF late
=====  ========  =======  ========  =======  ========  =======
0      247.8     279.5    184.3     207.7    147.6     166.2
1      242.8     274.5    180.6     204.2    145.1     163.9
2      240.2     271.6    179.3     202.6    144.4     163.0
3      253.7     286.8    188.8     213.3    151.3     170.8
4      259.3     292.4    193.4     217.9    156.1     175.6
5      258.1     290.6    193.3     217.5    156.4     175.8
6      266.3     300.0    199.7     224.6    161.6     181.6
7      246.8     278.2    185.1     208.3    149.9     168.5
=====  ========  =======  ========  =======  ========  =======

Behind the pins, the late arrivals run as below (ps). For the tiles' registers each copy is linked as
the tile's netlist with its own parasitics, and the spread inside one tile is the widest of the eight
copies. The band's 4,419 registers are timed with the tiles as their views.

======  ==================  ==============  =======================
Corner  Tile pin to its     Spread inside   ``clk`` to the band's
        registers           one tile        registers
======  ==================  ==============  =======================
SS      134.8 to 160.3      16.0            430.9 to 465.7
TT      95.8 to 116.2       12.6            317.1 to 354.0
FF      73.6 to 91.3        10.6            251.7 to 290.7
======  ==================  ==============  =======================

``make clock-arrivals`` measures these on whatever layout the build holds. Flat timing of run 062 reads
53.2 ps of skew over all 10,979 registers at SS, 52.0 ps at TT and 51.0 ps at FF, against the 100 ps
limit (release 1.3: 25.9, 21.7 and 20.4 ps; release 1.1: 67.2, 57.1 and 51.5 ps). The clock reaches the
block's registers about 450 ps after the ``clk`` pin at SS, against about 410 ps in release 1.3 and 320
ps in release 1.1, and the port budgets count from the mean arrival, so the chip's budgets do not
change.

``rst_n`` (with ``clk``) and ``reg_rst_n`` (with ``reg_clk``) are active low and synchronous. The chip's
reset controller must assert and release each of them synchronously to its own clock. Either may be
asserted alone, and the outcome at the ports is given in the interface specification, section Resets.
At power-up both are asserted, and ``rst_n`` is held for at least three ``clk`` cycles after
``reg_rst_n`` has been sampled low, so that the core sees the register port idle when it leaves reset.
In shift mode both resets are held released.

Scan
----

The block has 41 scan chains, each with its own port pair. Every flop is a scan flop. To shift, hold
``scan_en`` at 1, release both resets and run both clocks at 10 ns. ``scan_en`` also opens every clock
gate. In functional mode ``scan_en`` must be 0. Chain lengths are those of ``make scan-shift`` on
the tile's run 051 and the top's run 059.

================  ===========  =================================  ==========  ======
Ports             Clock        Chains                             Flops each  Edge
================  ===========  =================================  ==========  ======
``[15:0]``        ``clk``      four in each of tiles 0 to 3,      205         west
                               tile k at [4k+3:4k]
``[31:16]``       ``clk``      four in each of tiles 4 to 7       205         east
``[35:32]``       ``clk``      band, west part                    553         west
``[39:36]``       ``clk``      band, east part                    553 (39:    east
                                                                  548)
``[40]``          ``reg_clk``  the register port's front end      45          west
================  ===========  =================================  ==========  ======

The chains of the east half have their ports on the east edge, so that no chain crosses the whole
block to reach its port. The chip's test routing must therefore reach both ends of the block.

Power
-----

The block has no supply pins at its edges. It is fed from the chip's 50 um bump array, with bump centres
at (25 + 50i, 25 + 50j) um from the block's origin, VDD where i + j is even and VSS where it is odd. The
chip places the block with its origin on the bump grid. A bump feeds only its own net's M9 straps inside
the 20 um square under it, so the block, 62.91 um tall, is fed from one row of nine bumps at y = 25 um.

=============  =====  ===========================================
Bump (x, um)   Net    M9 straps fed (centre x, um)
=============  =====  ===========================================
25             VDD    21.54, 29.54
75             VSS    65.67 (the strap's part inside the square), 73.54, 81.54
125            VDD    117.54, 125.54, 133.54
175            VSS    169.54, 177.54, 184.87 (part)
225            VDD    221.54, 229.54
275            VSS    265.67 (part), 273.54, 281.54
325            VDD    317.54, 325.54, 333.54
375            VSS    369.54, 377.54, 384.87 (part)
425            VDD    421.54, 429.54
=============  =====  ===========================================

The block's supply pins are its M9 straps, 1.6 um wide at an 8 um pitch for each net (VSS centred at
1.54 + 8k um, VDD at 5.54 + 8k um), running the block's height. Sign-off feeds each strap at three
points under its bump, at y = 17, 25 and 33 um. Below M9 the grid has M8 straps 2.0 um wide at the
same pitch, M7 straps 0.544 um wide at a 5.4 um pitch that reach the tiles' M6 supply pins, and, where
the top has rows, M6 pairs at a 5.4 um pitch, M5 pairs at a 2.7 um pitch and M1 and M2 rails. Up to
run 031 the M8 straps were 1.6 um wide and the M5 and M7 pitches twice as wide (record IR hot spots). M8 and M9 are used by the
grid alone.

The static IR limit is 3% of 0.7 V at 1.25 times the power-virus load, on VDD and on VSS, from the bumps
to the cells. The drop grows with the current, so that is 2.4% at the virus load, shared as 0.7% inside
the tiles (from their M6 pins) and 1.7% at the top (from the bumps to the tile pins and the band's
cells). The chip's own drop down to the bumps is not part of that budget.

=====  ==========  ===============  ==================================================================
Level  Share       Share at 1.25    Measured
                   times the load
=====  ==========  ===============  ==================================================================
tile   0.7%        0.875%           0.32% (sign-off, run 051); 0.439% on VDD and 0.353% on VSS at
                                    1.25 times (map, run 051)
top    1.7%        2.125%           1.36% (sign-off, run 051); 1.637% on VDD and 1.909% on VSS at
                                    1.25 times (map, run 051)
both   2.4%        3%               1.68% at the load, adding the worst of each level's sign-off, and
                                    2.35% at 1.25 times, adding the worst of each map
=====  ==========  ===============  ==================================================================

The maps of ``make ir-maps`` at 1.25 times the load are in ``build/views/ir``. The top's worst VSS spot
lies at tile 0, whose centre is 46 um from the nearest VSS bump, and its worst VDD spot in the band under
tile 5, where one M6 strap pair serves the rows since release 1.1 (record IR hot spots, run record
Release 1.1). The virus run ends with its stream, so sign-off's power and IR see it at nearly its full
load: 53.1 mW at the typical corner in the top's sign-off (run 051), of which 39.1 mW in the eight tiles
(4.88 mW each in the tile's run 051). ``make power-compare`` takes the virus and the looping workload
over their streams alone: 59.0 against 36.2 mW for the block with its eight tiles on run 051 (1.63
times). The activity file covers the virus stream alone, with both levels as netlists.

Layers
------

Signals use M2 to M7 at the top and M2 to M6 in the tiles. M7 also carries supply straps. M8 and M9 carry
only the supply mesh, so no chip net can cross the block on a routing layer.

Rebuilding
----------

Everything is built from a clean checkout with the installed tools:

* ``make views`` builds both levels, runs the IR maps and the virus activity, and writes the views
  listed above into ``build/views``.
* ``make signoff`` rebuilds both levels from the RTL to GDS and runs the sign-off of each level and the
  project's own checks.
* ``make test`` runs the checks of the continuous integration.

The tool that each step uses is listed in tools/README.rst.

Taking revision 3
-----------------

Revision 3 is a new layout of ``ild_top`` with revision 2's function. The ports, the registers and ID
(32'h494C_4402), the clocks, the budgets and the tile are those of revision 2, so a chip that took
revision 2 takes revision 3 with no change of software, constraints or floorplan.

Pins and outline. The top's pins, their order and the outline are those of releases 1.1 and 1.2.
``make lef-pins`` compares the top's LEF view with release 1.2's:

======  ====  ===========  =====  =====
Edge    Pins  Same shapes  Moved  Order
======  ====  ===========  =====  =====
north   579   579          0      same
south   957   957          0      same
west    120   120          0      same
east    40    40           0      same
======  ====  ===========  =====  =====

The outline (440.91 x 62.91 um) and the 55 shapes of each supply pin are the same as well.

Views. ``make views`` writes revision 3's hand-off views into ``build/views``, in the same layout as
before: the top's GDS with the tile merged, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of
each mode, the virus activity and the IR maps, with the tile's views beside them. The tile's views are
those of release 1.1. The top's timing views are new, since the whole top was laid out again: the
clock now reaches the registers about 90 ps later than in revision 2 at SS, inside the view, and
``make view-compare`` times the top view against flat timing at every port.

Scan. The chains keep their ports and their clocks. The stitch spreads the band's flops over the
band's eight chains by place, so the 49 flops that revision 2 added to chain 32 are now shared among
them, and the longest chain is 553 flops long (revision 2: 596, release 1.1: 547).

=============  ===========  ==========  ==========
Chains         Release 1.1  Revision 2  Revision 3
=============  ===========  ==========  ==========
``[31:0]``     205          205         205
``[32]``       547          596         553
``[38:33]``    547          547         553
``[39]``       541          541         548
``[40]``       45           45          45
=============  ===========  ==========  ==========

Power. The grid keeps its M9 straps and supply pins, so the bump connection is unchanged. The band's
M5 straps are fewer and wider (0.216 um at 4.86 um against 0.12 um pairs at 2.7 um), and the strip,
channels and ends keep the narrow pairs as well. The drop at 1.25 times the virus load is 1.63% on VDD
and 1.90% on VSS at the top (run 059), within the top's 2.125%.

Taking release 1.4
------------------

Release 1.4 is revision 3 with three repairs at the ports. The ports, the registers and ID, the clocks,
the budgets, the pins, their order and the outline are release 1.3's (``make lef-pins`` finds the top's
LEF view equal to it), and software that ran on release 1.3 runs unchanged.

* MOV to and from control and debug registers (0F 20 to 0F 23) takes no SIB or displacement whatever
  its mod field says. Release 1.3 marked ``0F 20 05`` as 7 bytes, and every boundary after it.
* A register access that the core performed before a core reset is acknowledged once with its own data,
  and a write is undone by the reset. Release 1.3 could perform it a second time after the reset, and a
  read could return a word that changed as the front end sampled it. At power-up ``rst_n`` must be held
  three ``clk`` cycles after ``reg_rst_n`` is sampled low (section Clocks and resets).
* ``reg_rdata`` keeps its value at an edge where ``reg_rst_n`` is sampled low.

The decoder sits in the tiles, so both levels were laid out again and every view is new, the tile's
too. Its core keeps release 1.1's size. Flat timing across both levels passes (run 062: +15.8 ps setup
at SS, +11.6 ps hold at FF). The clock skew over all registers rose to 53.2 ps at SS (release 1.3:
25.9 ps), and the budgets, which count from the mean arrival, do not change.

Revision 2
----------

Revision 2 added the FETCH_BUBBLES counter and read a new ID, as an ECO on release 1.1's routed top.
The register map differs from revision 1 at two places (interface specification, section Revisions):

=========  ======================  ======================================
Address    Revision 1              Revisions 2 and 3
=========  ======================  ======================================
0x00       ID 32'h494C_4401        ID 32'h494C_4402
0x08/0x09  unmapped, read 0        FETCH_BUBBLES low/high
=========  ======================  ======================================

FETCH_BUBBLES counts the core cycles in which ``fetch_ready`` is 1, ``fetch_valid`` is 0 and a stream is
active (STATUS bit 0). It follows the rules of the other counters: ``counters_enable``, cleared only by
``rst_n``, and a read of 0x08 loads HOLD with bits 47:32. Software that must run on revision 1 as well
reads ID first.
