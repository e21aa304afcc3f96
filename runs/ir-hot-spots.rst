IR hot spots at the top
=======================

Run 031 left the top's static drop at 1.17% of 0.7 V in sign-off (0.98% in run 027), and the project's
map at 1.25 times the virus load read 1.48% on VDD, at a repair buffer in the north strip over tile 6.
This record names the worst spots of both levels and what draws there, counts the cells that the
layout adds to the top, and changes the top's grid. The work ran in a separate build made from copies
of the routed layouts of runs 030 and 031. Its figures are to be measured again on the final layouts.

Worst spots
-----------

The maps are those of ``make ir-maps`` at 1.25 times the virus load, now drawn with their worst spots by
``scripts/ir_picture.py``. A spot is the worst point more than 10 um from every worse one (5 um in the
tile). Distances are to the nearest feed point of the same net. The bumps form one row at y = 25 um,
VDD at x = 25, 125, 225, 325 and 425 um and VSS at 75, 175, 275 and 375 um, so the strip at y = 59.4 to
62.4 um is the farthest part of the top from them.

=====  =========  ===============  =======  ========================================================
Net    Drop       Place (um)       Feed     Cells there
=====  =========  ===============  =======  ========================================================
VDD    1.478%     (366.3, 59.7)    42 um    ``rebuffer40767`` (INVx13), buffer 7 of ``fetch_data[19]`` on
                                            its way to ``u_wrap.spare[19]``; 193 uW within 5 um, 145 uW
                                            of it in 31 setup repeaters
VDD    1.177%     (90.4, 59.7)     38 um    ``rebuffer40691``, buffer 2 of ``fetch_data[103]`` to the wrap
                                            register; 114 uW within 5 um, 84 uW in repeaters
VDD    1.161%     (377.8, 59.7)    51 um    ``load_slew39700``, buffer 4 of ``fetch_data[87]``; the same
                                            bank as the first
VDD    1.129%     (296.6, 59.7)    34 um    ``rebuffer41103``, buffer 5 of ``fetch_data[93]``; 142 uW
                                            within 5 um, 116 uW in repeaters
VDD    1.107%     (356.2, 59.7)    35 um    ``hold44954``, a hold buffer of ``fetch_data[416]`` into tile
                                            6, beside the first bank
VSS    1.270%     (361.4, 59.9)    28 um    ``rebuffer42007``, buffer 7 of ``fetch_data[21]`` to
                                            ``u_wrap.spare[21]``; 238 uW within 5 um, 179 uW in 37
                                            repeaters
VSS    1.088%     (31.1, 36.8)     35 um    tile 0's supply pins
VSS    1.070%     (4.9, 52.9)      64 um    ``clkbuf_leaf_0__08459_`` (BUFx8), the leaf of
                                            ``u_input.u_a_gate``, which clocks 17 fetch address
                                            registers at the west end
VSS    1.063%     (31.5, 59.4)     43 um    ``input328``, the port buffer of ``fetch_data[32]``
VSS    1.060%     (20.6, 59.4)     52 um    ``input161``, the port buffer of ``fetch_data[17]``
=====  =========  ===============  =======  ========================================================

The wrap bus carries fetch bytes 0 to 13 (112 bits) from the north pins over tiles 0 and 1 through the
strip to the wrap register, which is fenced east of tile 7. Every bit passes up to eight buffers in the
strip (584 in all), which repair spaced alike, so they stand in banks across the bus, the densest at
355 to 378 um with 59 repeaters of x3 to x16, 91 hold buffers, 31 port buffers and 7 slew buffers
drawing 376 uW in 23 x 3 um. The virus changes every byte every cycle, so each repeater switches every
cycle.

The drop is linear in the cells' currents, so a map with only some cells drawing shows their share.
At the worst VDD point the strip's own cells give 6.57 mV of the 10.34, the tiles 3.10, the band 0.56
and the channels and ends 0.11. Of the strip's share, 6.00 mV comes from cells within 11 um (the bank)
and 5.05 mV from setup repeaters. At the worst VSS point the strip gives 6.36 of 8.89 mV. The strip's
rows reach the grid only through their 0.018 um M1 and M2 rails and the via stacks at each M5 pair, and
each net had an M5 pair every 5.4 um, so the bank's current crowded a few rail segments and stacks.
Two relayouts of the same netlist, on other grids, moved the banks, and with run 031's grid put back
they read 1.14% and 1.23%. The rise from run 027 to run 031 therefore follows where repair happened to
put the last bank before the wrap register.

The other spots are far from the bumps: tile 0 and the west end lie 45 to 75 um from the first VSS bump
at x = 75 um.

In the tile every point lies within 2.7 um of an M6 supply pin, so its spots are simply where it draws
most. The worst is the A register's corner at the north-west, where the virus loads new bytes every
cycle, against the tile's 0.875%:

=====  =========  ===============  ==============================================================
Net    Drop       Place (um)       Cells there
=====  =========  ===============  ==============================================================
VDD    0.273%     (6.0, 37.5)      ``clkbuf_leaf_0__00826_`` (BUFx12, 14.6 uW), the clock leaf of
                                   ``u_gate_a`` that drives 37 ``a_bytes`` flops; 176 uW within
                                   5 um
VDD    0.158%     (16.6, 38.6)     ``a_bytes[43]`` and its neighbours in the A register
VDD    0.132%     (31.6, 2.4)      ``clkbuf_leaf_4__00821_``, a clock leaf of the T6 register at
                                   the south edge, among the result port buffers
VSS    0.232%     (6.0, 37.3)      the same clock leaf as on VDD
VSS    0.134%     (17.6, 38.9)     ``clkbuf_leaf_1__00826_`` (BUFx8), the A register's second leaf
VSS    0.130%     (21.5, 42.1)     ``hold1055``, a hold buffer of ``fetch_data[32]`` at the north
                                   pins
=====  =========  ===============  ==============================================================

Cells added at the top
----------------------

``scripts/cell_breakdown.py`` reads the top's routed DEF, its synthesized netlist and the tile's netlist.
A cell keeps its synthesized name through the layout, and the prefix of every other name gives the step
that added it. The counts agree with the logs: 3,343 hold buffers inserted, 306 clock buffers, 1,646
port buffers of which one was removed again, and 292 scan enable buffers plus the 9 scan output buffers
of the stitching step. Repair inserted 2,078 buffers for setup and 1,224 for slew and load, and removed
1,004 buffers. It also took out 190 synthesized cells, mostly logic that setup repair rebuilt as 254
new cells. The script fails, as it must, on a copy of the DEF in which one hold buffer has a name of
no known prefix.

=====================  ======  ======  =====  ==============
Run 031, top           Cells   Band    Strip  Channels, ends
=====================  ======  ======  =====  ==============
synthesized            21,278  19,859  0      1,419
setup repair           2,032   1,472   535    25
hold repair            3,343   2,669   442    232
slew and load repair   523     478     43     2
port buffers           1,645   1,078   502    65
clock tree             306     280     4      22
scan                   301     275     9      17
ties                   0       0       0      0
=====================  ======  ======  =====  ==============

=====================  ======  ======  ======  ======  ======  ======  ======  ======
Added, by tile column  0       1       2       3       4       5       6       7
=====================  ======  ======  ======  ======  ======  ======  ======  ======
setup repair           109     232     301     306     254     312     341     177
hold repair            626     86      650     316     342     674     285     364
slew and load repair   16      37      79      56      72      90      120     53
port buffers           366     189     176     176     178     176     191     193
clock tree             86      27      44      46      33      20      21      29
scan                   74      22      55      46      34      18      19      33
=====================  ======  ======  ======  ======  ======  ======  ======  ======

That is 21,468 cells at synthesis less 190, plus 8,150 added, 29,428 in all. Fill (77,716), taps (594)
and end caps (826) are not counted. By tile column (to the middle of each channel) the added cells run
from 593 under tile 1 to 1,305 under tile 2. Hold buffers are the most uneven (86 under tile 1, 674
under tile 5). About half of them sit on the output lanes' register paths, and 429 on the fetch inputs
of tiles 5 to 7, whose clock pins are the latest. The channels and ends hold the wrap register's fence
and the west end's address registers.

The tiles drive 576 constant marks into the band (36 of ``res5_marks`` and 36 of ``res6_marks`` a
tile). No buffer sits on those nets, since the tile's views give those pins no timing arc. The band's
cells read 352 of them: 759 synthesized cells and one cell that setup repair rebuilt
(``remap43758``). The nets go away with the marks' removal from the tile ports, and synthesis can then
fold the cells that read them. The same script will count them again on that layout.

Power grid
----------

Each change was first judged on run 031's layout, with the grid built again by the same script and the
same power (table 1). The promising ones were then laid out again from the grid stage and their maps
made anew (table 2).

=============================================  ============  ============
Grid, on run 031's layout                      VDD           VSS
=============================================  ============  ============
as run 031                                     1.478%        1.270%
M7 at 5.4 um                                   1.39%         1.14%
M6 at 2.7 um                                   1.47%         1.26%
M8 2.0 um wide                                 1.38%         1.22%
M5 0.216 um wide                               1.27%         1.19%
M5 at 2.7 um                                   1.14%         1.09%
M5 at 1.8 um                                   1.03%         1.09%
M5 at 2.7 um and M8 2.0 um wide                1.05%         0.96%
M5 at 2.7 um and M7 at 5.4 um                  1.04%         0.94%
M5 at 1.8 um and M7 at 5.4 um                  0.92%         0.93%
=============================================  ============  ============

Shorter rails and more via stacks help most, while wider M5 or more M6 in the strip do little. M7 and M8
lower the drop across the whole block, since they carry the current from the bumps along the row.

=========================  ========  ========  ========  ========  ========  ========
Top, separate build        Run 031   M5 2.7    M5 2.7,   M5 2.7,   M5 1.8,   M7 5.4
                                               M8 2.0    M7 5.4    M7 5.4
=========================  ========  ========  ========  ========  ========  ========
Peak VDD at 1.25 times     1.478%    0.996%    0.985%    0.905%    0.813%    1.051%
Peak VSS at 1.25 times     1.270%    1.100%    0.966%    0.946%    0.940%    1.026%
Setup, global route        +18.3 ps  +17.8 ps  +22.8 ps  +32.9 ps  +21.1 ps  -2.3 ps
Hold, global route         +5.8 ps   +5.7 ps   +5.1 ps   +7.2 ps   +6.2 ps   +6.4 ps
Overflow, global route     21        15        17        12        33        18
Setup, flow, final         +28.1 ps  +36.8 ps  +23.0 ps  +11.2 ps  +9.8 ps   +8.6 ps
Hold, flow, final          +12.1 ps  +12.1 ps  +12.1 ps  +12.1 ps  +12.1 ps  +12.1 ps
Flat setup, func SS        +24.0 ps  +24.0 ps  +19.4 ps  +12.9 ps  -2.1 ps   +3.2 ps
Flat hold, FF              +10.3 ps  +10.3 ps  +7.3 ps   +10.3 ps  +10.3 ps  +8.1 ps
Sign-off setup             +49.3 ps  +38.1 ps  +22.4 ps  \-        \-        \-
Sign-off hold              +10.6 ps  +11.1 ps  +10.5 ps  \-        \-        \-
Sign-off IR, virus load    1.17%     0.86%     0.77%     \-        \-        \-
Router violations          0         0         0         0         0         0
Top's own cells            29,428    28,706    28,899    28,558    28,615    28,557
=========================  ========  ========  ========  ========  ========  ========

Every grid with M7 at 5.4 um lost setup on long nets to the east end: ``scan_out[36]`` at -2.1 and
+3.2 ps, and ``fetch_start`` to ``u_wrap.wrap_valid`` at +12.9 ps. These nets are held to M4 to M7, and
the doubled M7 straps take 15% of the layer's tracks. We keep M7 at 10.8 um, set the M5 pairs at 2.7 um
and widen the M8 straps to 2.0 um, the layer's widest (``flow/top_pdn.tcl``). On run 031's layout that
takes the peak from 1.48% to 1.05%, and on the rebuilt layout to 0.99% on VDD and 0.97% on VSS, with
setup and hold still met. The strip's banks and tile 0's pins now set the peak about equally. M8 carries
no signals, so its part costs no tracks, and the via arrays from M7 to M8 and from M8 to M9 grow from
21 x 7 to 26 x 7 and from 14 x 14 to 17 x 14 cuts. The M5 part doubles the M2 to M5 via stacks (6,184 to 12,037)
and the M5 to M6 vias (920 to 1,712), and takes 9% of M5's capacity and 3% of M3's and M4's from the
global router, which still ends with less overflow than run 031. The M9 straps and with them the bump
feed points in the sign-off configuration are unchanged.

The timing differences between the rebuilt layouts are mostly those of a new placement. The M8 straps
change no routing layer, yet that layout came out with other repairs, and it reads less setup and hold
than the one with only the M5 change. Its worst setup in sign-off is ``rst_n`` to
``u_cluster1.known[5]`` (+22.4 ps), and its worst flat hold ``fetch_data[109]`` into tile 1's
``spare_bytes[45]`` (+7.3 ps). Sign-off's partial runs passed slack, power and IR on both layouts,
electrical and clocks on the first, and DRC on the second, on the 63 of the die's 315 windows that it
draws.

Clock buffers do not set the peak on these grids. With every clock buffer in the west 60 um drawing
nothing (98 buffers, 243 uW), the VSS peak of the layout with the M5 and M7 change fell only from 0.946%
to 0.886%, where tile 0's pin took over, so no spacing of them was tried.

The tile's drop is a third of its share, so its grid is unchanged.

Grid taken into the layouts
---------------------------

The comparison above used the virus's power over its whole run, of which the stream was only 406
cycles in 1,146. Over its stream alone the virus draws about 2.3 times as much (record Virus activity),
and at that load this record's estimate for the grid with M5 at 2.7 um and M8 at 2.0 um was 2.10% on VDD
and 2.26% on VSS at 1.25 times, over the top's 2.125%. With M7 at 5.4 um as well it was 1.68% and
1.88%. The virus run now ends with its stream, so sign-off sees nearly that load, and the layouts from
run 036 on take all three changes (M5 pairs at 2.7 um, M7 at 5.4 um, M8 2.0 um wide). The setup cost of
the M7 straps on the long nets to the east end is measured there, on the current RTL, and is given in
the run record of runs 032 to 039.

On the final layouts (tile run 033, top run 039) and at 1.25 times the virus stream's load, ``make
ir-maps`` reads 0.385% on VDD and 0.395% on VSS in the tile (limit 0.875%), at a clock leaf of the T6
bytes, and 1.789% on VDD and 1.856% on VSS at the top (limit 2.125%). The top's worst VDD spot is again
a bank of wrap-bus repeaters in the north strip at (357.7, 59.7) um, 36 um from its feed point
(``load_slew37852``, a slew buffer of ``fetch_data[79]`` on its way to ``u_wrap.spare[79]``, with
319 uW within 5 um), and the worst VSS spot is tile 0's supply pins at (31.1, 36.8) um.

.. image:: ir-top-039.png
   :width: 100%

.. image:: ir-tile-033.png
   :width: 50%

Not done
--------

* The runs above were made in the separate build, on the netlists of runs 030 and 031, not on the
  current RTL, whose tile no longer has the constant marks. The table's peaks depend on where repair
  puts the wrap bus's banks, so they must be read again on the final layouts.
* Sign-off ran only some checks on the rebuilt tops (slack, electrical, clocks, power and IR with the
  M5 change, and DRC, slack, power and IR with M5 and M8). LVS and the rest of the whole sign-off were
  not run on them.
* The maps and sign-off take the virus's power over its whole run. Over its stream alone (the record Virus activity) the
  tile draws 5.43 mW and the band 17.22 mW, about twice as much, and the top's map on run 031's grid
  reads 2.725% on VDD and 2.544% on VSS. With the load of the stream the grid was built again on the
  layout with the M5 change only: 2.36% and 2.56% with that grid, 2.10% and 2.26% with the M8 straps
  widened as well, and 1.68% and 1.88% with M7 at 5.4 um too. If the stream's load is taken, VSS stays
  over the top's 2.125% on this record's grid, and M7 at 5.4 um, with its setup cost on the east end's
  long nets, is needed as well.
* No row of the run table was added for these runs.
* Spreading the wrap bus's repeaters (placement padding in the strip) was not tried, since the flow's
  repair scripts were outside this work.

.. image:: ir-top-031.png
   :width: 100%

The top of run 031 at 1.25 times the virus load, VDD above and VSS below: tiles flat in the colour of
their pins, feed points as crosses, the worst spots ringed.

.. image:: ir-top-grid.png
   :width: 100%

The same with the grid of this record, M5 pairs at 2.7 um and M8 straps 2.0 um wide, in the separate
build from copies of runs 030 and 031.

.. image:: ir-tile-030.png
   :width: 40%

The tile of run 030.
