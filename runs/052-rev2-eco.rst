Revision 2: the FETCH_BUBBLES ECO on release 1.1's top
=======================================================

Run 052 is revision 2 of ``ild_top``, made by ``make eco-rev2`` on the routed top of release 1.1 (top
run 051) as make rebuilds it. The tile is not touched. The ECO takes about 5 minutes at 8 threads, and
``make eco-rev2-records`` writes the tables that this record quotes.

What was added
--------------

Synthesis of the new logic alone (``eco/fetch_bubbles/eco_logic.sv``: the event register, the 48-bit
counter behind its own gate, and the 0x08/0x09 and ID terms of the read multiplexer and of HOLD's load)
gives 322 cells, 49 of them registers. That count is the ECO's own estimate, and its goal is at most
twice that. The netlist's registers take the names that synthesis of the patched RTL gives them
(``u_regs.g_counter[4].value[N]$_SDFF_PP0_``, ``u_regs.bubble_seen$_SDFF_PP0_``), so equivalence and
sign-off pair them with the RTL.

====================================  =====
Cells added                           Count
====================================  =====
new logic                             272
new scan flops                        49
clock gate                            1
clock buffers below the gate          5
hold buffers of the timing ECO        2
all                                   329
====================================  =====

The new cells sit in the west column beside tile 0, among the register port and counter logic that
they read and drive. The script places each cell at the mean of its nets, where a start net counts at
its pin nearest the cell, and legalizes the new cells alone with every start cell locked. Decap cells
in the area are taken out first and put back where no new cell landed: 206 stay out, and fill is laid
again at the end (203 fill cells). No start cell moved, and none was resized or removed.

.. image:: 052-rev2-eco.png
   :width: 100%

New logic is red, the new flops yellow, the gate and its tree blue and the two hold buffers magenta.
The closer picture ``052-rev2-eco-close.png`` shows the column from 6 to 53 um.

Connections
-----------

The event logic takes ``fetch_valid`` from the output of its port buffer and ``fetch_ready`` from the
input of its port buffer, found from each pin's buffer, so neither pin gains a load. The script stops
if a port has no buffer of its own. The old D nets of READ_DATA and HOLD become inputs of the new
multiplexer terms, and the D pins move to the new outputs. The reset comes from the strongest driver
of ``rst_n``'s complement near the counters, and STATUS bit 0 from the copy of ``stream_active``
nearest the counters.

Clock and scan
--------------

The new gate hangs on the leaf that clocks the other counters' gates. Below it the ECO builds a root
buffer (BUFx8) beside the gate and four leaf buffers (BUFx4), each at the centre of 12 flops. The event
flop hangs on the nearest leaf that clocks registers directly, as MISPREDICTS' event flop does. At SS
(``make eco-rev2-records``, extracted wires) the new counter's flops arrive with the other four:

=================  =====  ================  ==================  ========
Register           Flops  Late arrival, ps  Early arrival, ps   Max slew
=================  =====  ================  ==================  ========
BLOCKS             48     314.7 to 316.7    269.2 to 271.9      26.5 ps
MISPREDICTS        48     316.5 to 318.7    270.7 to 272.2      34.3 ps
INCOMPLETE         48     312.5 to 314.2    266.9 to 268.4      28.9 ps
BACKPRESSURE       48     315.8 to 317.9    270.1 to 271.6      35.1 ps
FETCH_BUBBLES      48     312.7 to 314.8    267.1 to 268.9      35.6 ps
event registers    3      290.3 to 291.0    248.1 to 249.6      27.3 ps
=================  =====  ================  ==================  ========

At FF the counters read 187.3 to 191.2 ps late, FETCH_BUBBLES 187.2 to 189.1 ps.

The new flops are stitched into chain 32 right after the last counter flop, event flop first and the
counter in rows, and each takes ``scan_en`` from the net of its nearest flop in that chain. The gate's
test pin is on the net of the other counters' gates. Chain 32 grows from 547 to 596 flops.

Route and timing
----------------

Global and detailed route run incrementally on the 415 nets whose pins changed. The router ends with no
violation, and the routed database's timing ECO of the base flow follows. The nets rerouted, from the
start and final DEF:

=====  ====  ================  ===============
Layer  Nets  Wire before, um   Wire after, um
=====  ====  ================  ===============
M1     433   0.0               0.0
M2     495   286.9             596.8
M3     519   619.3             1438.3
M4     446   2016.3            2472.6
M5     273   1043.1            1529.5
M6     127   1653.5            1855.2
M7     54    194.4             433.8
=====  ====  ================  ===============

573 nets differ on some layer: 329 new, 88 start nets whose pins changed, and 156 start nets with the
same pins that the router moved around the change. The bound is 3,599: the 417 nets that the ECO
connects and the 3,182 start nets with wire in the 1,913 routing cells that those cross, since the
incremental router takes up wires only there.

===========================  =========================  ===================
Timing                       Release 1.1 (run 051)      Revision 2 (run 052)
===========================  =========================  ===================
Flow, SS setup               +45.1 ps                   +45.1 ps
Flow, FF hold                +12.1 ps                   +12.1 ps
Sign-off setup, SS           +44.3 ps                   +44.3 ps
Sign-off hold, FF            +11.1 ps                   +11.1 ps
Flat setup, SS               +37.3 ps                   +37.3 ps
Flat hold, FF                +12.1 ps                   +12.1 ps
Flat skew, all registers SS  67.2 ps (10,930)           67.2 ps (10,979)
===========================  =========================  ===================

The flow's figures are from its final reports (``6_corners.rpt``), the sign-off figures from the
whole sign-off of revision 2 in release 1.2's release run (commit abe5463, excerpt in
``signoff-rev2.txt``), and the flat figures from ``make checks-rev2`` in that run.
The worst paths are those of release 1.1 at both corners, so the new logic adds no worse path. The
project's own checks pass on revision 2: scan shift through all 41 chains (45 to 596 flops), the
four-state reset check with the new ID, flat timing, SLVT share (10.17% of 102,722 cells), virus
against workload power (59.0 against 36.2 mW, 1.63 times), the IR maps at 1.25 times the virus load
(tile 0.439%, top 1.910% on VSS) and the survivor proofs.

Sign-off's frozen figures: cells_added 329, cells_moved 0, cells_removed 0, cells_resized 0 and
nets_rerouted 573, all within the goals of ``signoff/ild_top_rev2.toml``::

    PASS  frozen       5 of 5 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ild_top-rev2: 31 passed; not applicable: antenna, rebuilt, faults

What failed on the way
----------------------

* The first run of the base flow's timing ECO on the ECO's route padded 454 start endpoints with hold
  buffers, although every start path met hold by 12 ps, since its hold repair also pads endpoints that
  meet hold narrowly. That moved hundreds of start nets and gave 790 added cells against the goal of
  644. The ECO now keeps start cells and start nets out of the repair, which then added 2 hold buffers on
  the new nets.
* The first ECO runs were made on a top that make had synthesized without the tile's timing view: one
  make call from an empty build looked for the view before the tile's layout had written it. The top
  differed from run 051 (21,417 against 21,227 cells at synthesis), and the ECO's route then left the
  HOLD path at -7.4 ps before repair. The top's synthesis now takes the view as a prerequisite, and
  the ECO was run again on the rebuilt top, whose figures equal run 051's.
* A ``frozen.except`` on the fill and decap cells' names was rejected by sign-off, which does not count
  those cells and so found no change for the pattern. The removed decap cells are listed in the ECO's
  record instead.
* The layout tool's GUI highlighting is not available in batch mode, so the picture is drawn by
  ``scripts/eco_picture.py`` from the DEF.

The whole sign-off of revision 2 gave SIGNOFF PASS under the release bars, its function group
included: 100% of lines and branches, 26 of 30 mutants and 19 of 20 in control logic caught, with
the five survivors of release 1.1 (section Verification of the specification). The bench's twelve runs took
44 s, over the 40 s that sign-off asks for. Release 1.2's figures from the release run are in the README.
