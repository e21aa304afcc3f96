Virus activity
==============

This record measures what the virus switches against a workload that loops, writes the virus activity for
the hand-off, and redoes the power comparison. It reads the routed layouts of runs 030 (tile) and 031
(top), the ``make signoff`` of a clean checkout of commit 950901e, whose RTL is that of commit 5e90c37.
The netlists are written from their DEF, and the parts of the design that run as RTL take that RTL,
which is unchanged up to commit 85c9a8a and so comes before the one-cycle resolver of commit 52bb419.
The testbench is that of commit 6c9fd42, which reads ``loop.hex`` for ``+test=workload`` and keeps the
former stream as ``+test=straight``. Its workload, virus and straight runs pass on that RTL, since no
block of theirs ends in a crossing stop. The checks were given these files through ``CHECK_RTL``,
``CHECK_TILE_RTL`` and ``CHECK_BENCH``. Every power figure is the timer's at the typical corner, with
``clk`` at 1.111 ns.

Looping workload
----------------

``workload.hex`` is the compiled code of ``tests/cases/src/ild_length.c`` in four builds, fetched once
from end to end, so the predictor never sees an address twice: 336 mispredictions in 437 blocks. A
server core's sustained code loops, so ``loop.hex`` fetches the same code as loops. Every backward
conditional branch whose body spans at most 512 bytes closes a loop, 127 in all, and each loop is
fetched six times in a row. An iteration starts a stream at the loop head and ends with the block that
holds the branch. The generator checks that the model's start marks inside every body are the
disassembler's instructions. The stream has 2,892 blocks over 215 block addresses, each seen 6 to 54
times.

==========================  ===============  ===============
Figure (model and bench)    ``straight``     ``workload``
==========================  ===============  ===============
Blocks                      437              2,892
Mispredictions              336              145
  in the first iteration    \-               139
  in the second iteration   \-               6
  after the second          \-               0
Cycles                      780              3,044
Bytes a cycle               36.2             60.9
Excess cycles               0                0
==========================  ===============  ===============

The bench's RTL runs print the same figures (``FIGURE cycles 3044``, ``workload_excess_cycles 0``,
``latency_cycles 7``). Cycles are blocks plus mispredictions plus 7, and no block at full rate ends in
a crossing stop.

Power over the stream
---------------------

The power runs took the activity of the whole run. The bench's virus run is 1,146 cycles long, and its
stream is 406 of them: 40 cycles of reset come before it and 700 cycles of counter reads on the register
clock after it. With the looping workload, which streams for 3,043 of its 3,783 cycles, the whole-run
figures put the workload above the virus::

    workload      30.981    9.366    2.702      8     100.0%
    virus         26.075    8.850    2.153      8     100.0%
    power compare: FAIL (the virus draws 0.842 times the workload's power; sign-off's virus power, 25.722 mW, is not above the workload's)

Each power run's VCD is now cut to its stream, from the edge that takes the first fetch block to the
edge that takes the last decoded block (``scripts/vcd_window.py``), and the timer reads that. The virus
then draws 1.65 times the looping workload:

===============================  ============  =========  ========  =======
Total power, mW (TT)             Workload      Virus      Ratio     Check
===============================  ============  =========  ========  =======
Whole run, straight workload     15.68         26.08      1.66      PASS
Whole run, looping workload      30.98         26.08      0.84      FAIL
Stream, straight workload        24.14         60.64      2.51      PASS
Stream, looping workload         36.79         60.64      1.65      PASS
===============================  ============  =========  ========  =======

The first row is the figure that runs 029 and 031 recorded. The virus over its stream is 17.22 mW in
the band and 5.43 mW in each tile. ``make power-compare`` still fails, because it also holds sign-off's
own power figure above the workload's, and that figure covers the whole virus run::

    sign-off's own power figure: 25.722 mW over 1273.7 ns (25.72 mW on the run test=virus, mode func, corner TT)
    power compare: FAIL (sign-off's virus power, 25.722 mW over 1273.7 ns, is not above the workload's 36.785 mW)

Sign-off's power and static IR drop therefore see the virus at 406 cycles in 1,146. At the load of the
stream, the project's IR maps (``make ir-maps``, 1.25 times the load) pass in the tile and fail at the
top:

==========================  =====================  =====================  ========
IR at 1.25 times the virus  Whole run (run 031)    Stream (this run)      Limit
==========================  =====================  =====================  ========
Tile, VDD / VSS             0.27%                  0.363% / 0.331%        0.875%
Top, VDD / VSS              1.48%                  2.725% / 2.544%        2.125%
==========================  =====================  =====================  ========

The worst top spot is the same as in run 031, the setup repair buffer ``rebuffer40767`` at
(366.3, 59.7) um, 42.3 um from the nearest VDD feed point, and the worst VSS drop is at ``u_tile0``.
Sign-off can take the stream alone from the run's own figures (``[power]`` ``from_ns`` and ``to_ns``),
which needs the bench to print the stream's start and end and the locked limits to name them. Neither
is done in this run, and the grid has not been changed for the larger load.

Toggle rates
------------

``make virus-toggles`` counts the toggles of every bit over each run's stream, in the top's power run
(the top as its netlist, every tile as RTL) and in the tile's (tile 0 as its netlist, the rest as RTL).
Decoder outputs are the length, status, predecode and immediate class of the eight position decoders
of a tile (104 bits). Registers are the tile's 820 flops, found by their names in the tile's netlist,
and the band's 4,179 flops, found by their output nets. All nets are every bit of every signal in the
tile's RTL and its submodules (5,106), every net of the top's netlist (34,422), and every net of the
tile's netlist in the tile's run. The simulation has no cell delays, so glitches are not counted.

::

    Toggles per bit per cycle over the stream, from the first fetch handshake to the last decode handshake (virus 406 cycles, workload 3043).
                             decoder outputs         registers          all nets
                              virus workload    virus workload    virus workload
    tile 0                    0.293    0.152    0.731    0.304    0.507    0.225
    tile 1                    0.265    0.151    0.701    0.302    0.504    0.222
    tile 2                    0.284    0.148    0.672    0.293    0.485    0.221
    tile 3                    0.284    0.149    0.645    0.304    0.469    0.226
    tile 4                    0.265    0.150    0.691    0.301    0.494    0.225
    tile 5                    0.265    0.150    0.698    0.302    0.496    0.227
    tile 6                    0.246    0.146    0.701    0.302    0.505    0.232
    tile 7                    0.284    0.147    0.729    0.315    0.529    0.249
    band                          -        -    0.179    0.091    0.333    0.167
    tile 0 (netlist run)          -        -    0.731    0.304    0.383    0.206
    virus: every position decoder's result changes in at least 98.3% of the cycles (least: tile 0 position 0)
    workload: every position decoder's result changes in at least 72.4% of the cycles (least: tile 7 position 5)
    toggle rates: PASS (the virus switches more than the workload in all 28 groups)

Under the virus every one of the 64 position decoders gives a new result with every block: 399
changes in the 406 cycles, the other 7 being the pipeline's fill. The tiles' registers toggle 2.1 to
2.4 times as often as under the looping workload, and 3.3 to 3.8 times as often as under the straight
one, whose rates are 0.19 to 0.20. The band's registers toggle least, at 0.18. A quarter of them (1,029)
are the predictor's, which the virus never trains, and 247 are the register file's.

Virus activity file
-------------------

``make virus-activity`` runs the virus with the top and all eight tiles as their netlists, and writes
the stream as a SAIF, ``$(BUILD)/views/activity/ild_top.virus.saif``. Its root instance is ``ild_top``,
so a timer reads it with ``read_saif -scope ild_top``. The simulator writes no SAIF: it has no option
for one, and it rejects ``$set_toggle_region`` and the ``$toggle_*`` tasks. No tool on the machine turns
a VCD into a SAIF: the timer, OpenSTA and OpenROAD read SAIF and write none. Verilator writes SAIF from
its own simulation, and ran the virus on both netlists (bench pass), but its file counts every time
from the run's start and ignores ``$dumpoff``, so it cannot hold the stream alone, and it took 14
minutes to build. The SAIF is therefore written by ``scripts/vcd_window.py`` from the stream of the
simulator's VCD. The check reads it back onto the whole netlist, with the parasitics of both levels::

    ild_top.virus.saif: 56.9 MB, duration 451472 x 1 ps
    the timer annotated 404517 of 404517 pins (100.0%) of the top and 8 tiles, which draw 55.915 mW at the typical corner over its duration
    virus activity: PASS

That is 8% below the 60.64 mW of the power comparison, which gives every tile the activity of tile 0.
Verilator's SAIF of the whole run gave 25.06 mW on the same netlist. OpenSTA 3.1 (``sta``) also reads
the file with ``read_saif -scope ild_top`` and annotates all 404,517 pins.

Checks seen to fail
-------------------

=========================  ======================================  ============================================
Target                     Broken input                            Result
=========================  ======================================  ============================================
``virus-toggles-fails``    the workload given as the virus         FAIL in 26 of 26 groups, first tile 0
                           and the virus as the workload           decoder outputs: 0.152 against 0.293
``virus-activity-fails``   the SAIF with ``u_tile3`` renamed       FAIL (91.2% of the pins annotated, less
                                                                   than 95%)
``power-compare-fails``    the two runs given the wrong way round  FAIL (the virus draws 0.607 times the
                                                                   workload's power)
=========================  ======================================  ============================================

Runtimes
--------

Each target runs the simulations it needs again, with at most 4 threads. The two power runs of each
level, with their windows and the timer, take about four and a half minutes of the first four.

========================  ===========  ==========================================
Target                    Time         Result
========================  ===========  ==========================================
``power-compare``         4 min 31 s   FAIL (sign-off's figure, as above)
``power-compare-fails``   4 min 59 s   rejected
``virus-toggles``         11 min 54 s  PASS
``virus-toggles-fails``   9 min 18 s   rejected
``virus-activity``        4 min 47 s   PASS (the SAIF's window takes 4 minutes)
``virus-activity-fails``  23 s         rejected
========================  ===========  ==========================================

Open
----

* The top's IR at 1.25 times the virus's stream load is 2.725% against 2.125%, and sign-off reads the
  virus over its whole run. Sign-off's ``[power]`` window, the bench's figures for it and the grid are
  not changed here.
* The layouts come before the resolver of commit 52bb419, so every figure here is to be measured again
  on the layouts of the current RTL.
* The C stream of the generator takes no entries or addresses, so ``loop.hex`` is checked by the model
  alone (and by the bench), and the C stream still charges two cycles for each crossing stop.

On the final layouts
--------------------

``make virus-toggles`` was run again on tile run 033 and top run 039 (the one-cycle resolver, the
constant marks off the tile pins, and the virus run ending with its stream). The power runs behind it
read, over the streams at TT, as ``make power-compare`` sums them: the tile 5.34 mW on the virus and
3.26 mW on the looping workload, the band 16.00 and 10.05 mW, so 58.75 against 36.16 mW for the block
with its eight tiles (1.62 times; from the release run of commit a6799d6)::

    Toggles per bit per cycle over the stream (virus 406 cycles, workload 3043)
                             decoder outputs         registers          all nets
                              virus workload    virus workload    virus workload
    tile 0                    0.293    0.152    0.731    0.304    0.508    0.225
    tile 1                    0.265    0.151    0.701    0.302    0.505    0.223
    tile 2                    0.284    0.148    0.672    0.293    0.485    0.222
    tile 3                    0.284    0.149    0.645    0.304    0.469    0.226
    tile 4                    0.265    0.150    0.691    0.301    0.494    0.226
    tile 5                    0.265    0.150    0.698    0.302    0.497    0.227
    tile 6                    0.246    0.146    0.701    0.302    0.506    0.233
    tile 7                    0.284    0.147    0.729    0.315    0.530    0.250
    band                          -        -    0.169    0.087    0.318    0.160
    tile 0 (netlist run)          -        -    0.731    0.304    0.380    0.209
    Bits: a tile has 104 decoder outputs, 820 register bits and 4970 bits in all, the band 4415
    registers and 32715 nets.
    virus: every position decoder's result changes in at least 98.3% of the cycles
    workload: every position decoder's result changes in at least 72.4% of the cycles
    toggle rates: PASS (the virus switches more than the workload in all 28 groups)

The tiles' figures equal those above, since the tiles' logic did not change. The band's registers
switch a little less per bit, because the head copies added beside cluster 1 load only after a fetch
gap. Sign-off reads the virus at 53.0 mW on the same layouts (top run 039), over its whole run, which is
now almost all stream.

