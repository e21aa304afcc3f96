Clock skew of release 1.1
=========================

The top's clock tree drives the ``clk`` pins of the eight tile copies and the band's 4,370 registers,
nearly all of them behind one of 295 clock gates. The tree step balances each tile pin plus the tile's
insertion delay from its view (about 140 ps at SS) against the band, so a tile pin sees the clock about
150 ps before the band's registers do. ``make flat-timing`` takes the skew over all 10,930 registers of
``clk``, and sign-off's own figure counts only the top's own registers. Release 1.0 (run 039) read
39.3 ps over all registers at SS and release 1.1 (run 051) 67.2 ps, and sign-off read 29.0 and
58.2 ps. Arrivals below are late arrivals at SS after the edge at the ``clk`` port, in functional mode.

Cause
-----

Run 051's tree is early at the tiles and at the west end of the band, and late at the east end of the
band. Tile 2's registers see the clock from 282.1 ps and output lane 6's last registers at 349.3 ps.
Against release 1.0 the tile pins come 11 to 49 ps earlier (23 ps on average) and the band's early end
29 ps earlier, while its late end moved by 6 ps. Two steps made this, the tree step and the routing,
and nothing after the tree step changed the clock network.

The tree step times the data paths while it builds the tree, and on run 051's netlist and placement it
built a fast way to the tiles. The root buffer sits beside the port and splits the tree into a west and
an east half, and each half drives four tile pins through leaf buffers of their own (BUFx8 and BUFx12,
with 9 to 27 um of wire to the pin). By the flow's estimate after the tree step the tile pins saw the
clock at 150.1 to 167.5 ps and the band at 301.9 to 337.6 ps, where release 1.0's tree step gave 179.7
to 197.0 ps and 325.9 to 348.2 ps. The step put its own tree at 34.3 ps of skew against 19.8 ps in
release 1.0. Its limit of 30 ps (``-max_skew``) did not bound the tree, because the step keeps back a
reserve for what legalizing and routing add (48 ps here and 43 ps in release 1.0) that is larger than
the whole limit. We ran the tree step again on a copy of run 051's placed top, once as the flow runs
it, which repeated the tree exactly, and once told not to look at the data paths. That second tree has
four branches from a root 33 um from the port, and it gave the tile pins 182.5 to 196.6 ps and the band
322.3 to 349.0 ps, as release 1.0's tree did, and 25.4 ps by the step's own figure.

Routing then moved the east half later and the west half earlier. The global route took the east
half's trunk (the net of ``clkbuf_1_1__f_clk``, which drives the leaf buffers of tiles 4 to 7 and the
east band's branch) along the south edge of the die and reached each load by 7 to 15 um of M7, and the
detailed route followed it. The net has 238 um of wire against a box of 166 um, and from the
trunk's driver to the five buffers it drives the clock now takes 11 to 16 ps longer than estimated. The
east half's sinks came 4 to 19 ps later than the estimate (11.5 ps at the median of the band), and the
west half's 8 ps earlier at the median. The band's spread grew from 35.6 ps at the tree step to
59.0 ps routed, and lane 6, behind ``u_output.g_lane[6].u_skid_gate`` in the east half, ended last.
Release 1.0's routing moved its tree the same way by less (22.3 to 36.0 ps), and none of its clock nets ran
more than 31 um over its box.

The same 517 clock buffers and 295 clock gates, with the same cells and places, stand in the base
top's databases after the tree step, after global routing, after detailed routing and in the final
layout, so no repair after the tree step touched the clock. The timing ECO on the routed database moved
the arrivals by 0.35 ps at most. The early tiles also bought little. The trial with the tree blind to
the data paths ended at +36.4 ps of flat setup against run 051's +37.3 ps.

One earlier rebuild in the working build synthesized the top before the tile's slow view existed,
because the synthesis rules looked for the view once, as make started. That top (21,417 cells at
synthesis) is not run 051's, and it read 42.1 ps. The rules now take the tile's slow view as a
prerequisite, and the top rebuilt with them is run 051's in every figure compared (see below).

Since which run
---------------

The skew was read in runs 039 (39.3 ps), 042 (39.1 ps), 045 (44.0 ps), 046 (33.4 ps) and 051
(67.2 ps) only. Between runs 046 and 051 the flow took the top's M6 pitch of 10.8 um (from run 047) and
port buffers that keep the port's net (from run 050), both in commit 630699a, and the tile's setup
repair to 20 ps (commit 5e181d2). The tile of that last change first went into top run 051 and changed
the tile's view, and through it the top's netlist and placement. Neither change raises the skew by
itself. The top synthesized without the tile's view, laid out by the same flow with the same tile, read
42.1 ps, and run 051's own placement with a tree blind to the data paths read 42.9 ps.

The evidence supports that the rise belongs to run 051's top, whose netlist and placement led the tree
step to the tree above, and whose east trunk the router lengthened. It does not show whether runs 049
and 050, whose skew was not read and whose databases are gone, had the same tree. It does not tell
which change made run 051's placement lead the tree step this way either, since no top was built with
run 051's flow and run 050's tile.

Fix
---

A later base release should take the following. Revision 2 keeps release 1.1's tree.

* The top's tree is built without timing the data paths. The tree step's own option for that goes
  into the tools folder with the layout tool's other settings, since the flow's keep to OpenROAD's. On
  a copy of run 051's placed top, the flow from the tree step to the final layout with this one change
  read 42.9 ps over all registers at SS and 36.5 ps over the band, with flat setup +36.4 ps and hold
  +12.0 ps at FF. It took 507 hold buffers against 343 (124 of them on input ports into the tiles,
  which now see a later clock), and its first global route was 580 tracks over against 861.
* The skew is read in every run that reaches the final stage, and flat timing fails a run well below
  the specification's 100 ps. A bar of 50 ps at SS would have stopped run 051 and passes every other
  layout measured here.
* The global route of the top's clock trunks is looked at. In each of the three release 1.1 layouts
  routed here one or two trunks ran 44 to 80 um over their box, against 31 um at most in release 1.0.

Evening out the routed tree of a copy of run 051 (the tree repaired in place, rerouted and extracted)
brought the skew to 48.5 ps at SS, but hold at FF fell to +3.3 ps with no hold repair behind it, so it
is the weaker fix.

Arrivals
--------

Late arrivals at SS (ps), registers timed flat with each copy's own parasitics and tile pins with the
tile's view. The half is that of run 051's tree below its root.

=================================  ======  ================  ================
Sinks                              Half    Release 1.0       Release 1.1
=================================  ======  ================  ================
Tile pins                          both    174.2 to 202.4    144.7 to 176.1
Tile 2's registers                 west    330.5 to 339.3    282.1 to 291.9
Tile 3's registers                 west    317.2 to 326.1    291.5 to 301.3
Tiles 0 and 1, registers           west    317.9 to 326.9    296.2 to 306.4
Tile 4's registers                 east    316.2 to 325.1    298.7 to 308.5
Tiles 5 and 6, registers           east    327.4 to 348.5    302.3 to 312.9
Tile 7's registers                 east    329.8 to 338.6    314.8 to 324.6
``u_regs.hold`` (16, no gate)      west    319.8 to 320.9    290.3 to 292.0
``u_cluster0`` (65)                west    331.8 to 333.2    299.2 to 301.6
Output lane 5 (224)                west    349.6 to 354.4    311.5 to 314.4
Output lane 6 (224)                east    331.3 to 355.6    344.0 to 349.3
Output lane 7 (224)                east    337.4 to 347.8    330.8 to 338.7
``u_wrap`` (225)                   east    345.9 to 351.4    324.8 to 345.2
``u_resolver`` (340)               east    343.3 to 349.6    327.8 to 348.4
Band, 4,370 registers                      319.6 to 355.6    290.3 to 349.3
All 10,930 registers                       316.2 to 355.6    282.1 to 349.3
=================================  ======  ================  ================

The tree at each stage, tile pins by the tile's view and the band's registers, late at SS (ps). The
global route's estimate prices the clock nets by the layers it gave them and reads the band late, as
the run record Release 1.1 says. The tree itself did not change there.

=============================================  ================  ================  ======
Stage                                          Tile pins         Band              Spread
=============================================  ================  ================  ======
Release 1.0, tree step (estimate)              179.7 to 197.0    325.9 to 348.2    22.3
Release 1.0, final                             174.2 to 202.4    319.6 to 355.6    36.0
Run 051, tree step (estimate)                  150.1 to 167.5    301.9 to 337.6    35.6
Run 051, global route (estimate)               163.8 to 233.0    332.7 to 444.1    111.4
Run 051, detailed route before the ECO         144.7 to 176.1    290.3 to 349.3    59.0
Run 051, final                                 144.7 to 176.1    290.3 to 349.3    59.0
Tree blind to data paths, tree step            182.5 to 196.6    322.3 to 349.0    26.7
Tree blind to data paths, final                181.1 to 209.5    316.8 to 353.3    36.5
=============================================  ================  ================  ======

=================================  ===========  ===========  ===========  ===========
Figure                             Release 1.0  Run 051      Blind tree   051 evened
=================================  ===========  ===========  ===========  ===========
Skew over all registers, SS        39.3 ps      67.2 ps      42.9 ps      48.5 ps
Skew over all registers, TT        29.7 ps      57.1 ps      38.5 ps      43.0 ps
Skew over all registers, FF        25.5 ps      51.5 ps      35.4 ps      42.5 ps
Band's late spread, SS             36.0 ps      59.0 ps      36.5 ps      34.9 ps
Flat setup, SS                     +8.8 ps      +37.3 ps     +36.4 ps     +37.1 ps
Flat hold, FF                      +10.3 ps     +12.1 ps     +12.0 ps     +3.3 ps
Tree step's own skew               19.8 ps      34.3 ps      25.4 ps      \-
Top hold buffers                   3,308        343          507          \-
=================================  ===========  ===========  ===========  ===========

Flat timing of run 051, of release 1.0 and of the blind tree at SS::

    FLAT func  slow setup     37.3 ps  hold    28.4 ps  skew   67.2 ps over 10930 registers (6560 in the 8 ild_tile copies)  PASS
      earliest clock pin u_tile2/spare_bytes[45]$_DFF_P_/CLK, latest u_output.g_lane[6].skid_lane[22]$_DFF_P_/CLK
    FLAT func  slow setup      8.8 ps  hold    33.0 ps  skew   39.3 ps over 10930 registers (6560 in the 8 ild_tile copies)  PASS
      earliest clock pin u_tile4/a_bytes[42]$_DFF_P_/CLK, latest u_output.g_lane[6].out_lane[63]$_DFF_P_/CLK
    FLAT func  slow setup     36.4 ps  hold    32.0 ps  skew   42.9 ps over 10930 registers (6560 in the 8 ild_tile copies)  PASS
      earliest clock pin u_control.valid5$_SDFFE_PP0P_/CLK, latest u_tile7/d_lengths[3]$_DFF_P_/CLK

``make clock-arrivals`` on run 051::

    SS  late at the pins 144.7 to 176.1 ps (spread 31.4 ps), band registers 290.3 to 349.3 ps (4370 registers)

The two ends of run 051's tree, as cell, late arrival at its output (ps) and routed wire of the net it
drives (um), and the east trunk's wire by layer::

    u_tile2/clk: clkbuf_0_clk 37.4, 164.6 > clkbuf_1_0__f_clk 97.7, 181.2 > clkbuf_leaf_2_clk 142.8, 8.7
      > pin at 144.7 > tile 2's registers from 282.1
    u_output.g_lane[6].skid_lane[22]: clkbuf_0_clk 37.4, 164.6 > clkbuf_1_1__f_clk 95.1, 238.2
      > clkbuf_leaf_8_clk 173.9, 89.8 > clkbuf_leaf_18_clk 219.1, 127.3 > u_output.g_lane[6].u_skid_gate.u_icg 265.2, 0.5
      > clkbuf_0__07630_ 302.6, 63.0 > clkbuf_leaf_4__07630_ 347.1, 24.1 > register at 349.3
    the same at the tree step: clkbuf_1_1__f_clk 99.7, box 166.2 > clkbuf_leaf_8_clk 162.7 > register at 330.2
    clknet_1_1__f_clk  238.1 um: M6 167.4, M7 66.9, M5 3.3, M2 to M4 0.4

What was measured
-----------------

Everything that is not quoted from the records was measured on copies. Run 051's top is the working
build's rebuild with the fixed synthesis rules, from the flow of commit 1b50869 with the tile of the
same build. It repeated run 051 in every figure compared: 21,219 cells at synthesis and 26,249 placed,
149, 131 and 62 hold buffers after the tree, at global routing and in the ECO (343 in all, in the
record's classes), a first global route 861 tracks over, flat setup +37.3 ps, skew 67.2, 57.1 and
51.5 ps, hold +12.1 ps at FF, and every tile pin and band range of ``make clock-arrivals``. Release
1.0's figures come from a separate build of commit a6799d6 at four threads, which repeated run 039.
``make flat-timing`` and ``make clock-arrivals`` ran on copies of the final databases. A dump of every
register's arrival and a trace of every sink through the tree were made at SS on the tree stage with
the flow's placement estimate, on the global route with its estimate, on the detailed route before the
ECO extracted afresh and on the final layout with its own parasitics.

The trials ran on copies at four threads. The tree step ran on run 051's placed top as the flow runs
it and blind to the data paths, and the second tree went on through the flow's stages to the final
layout (no router violations). The routed tree of run 051 was evened out at SS alone. Sign-off was not
run on any of these, so its own figure for the top was not read again, and neither trial layout was
checked for equivalence, scan or IR. Runs 049 and 050 were not measured. Which data paths led the tree
step to run 051's tree, and why the router took the east trunk along the south edge, were not traced.
