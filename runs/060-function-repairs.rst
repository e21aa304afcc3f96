Function repairs: release 1.4
=============================

Release 1.3 broke three rules of its own documents at the ports. The decoder took MOV to and from
control and debug registers (0F 20 to 0F 23) with mod != 3 as a memory form, so ``0F 20 05`` came out
as 7 bytes with a RIP-relative displacement instead of 3, and every later boundary in the block moved.
A core reset after the core had performed a register access but before ``reg_ack`` rose let the core
perform it a second time, because the front end still held its request: a write of CONTROL was applied
again after the reset had undone it, and the read data was loaded again while the front end could be
sampling it. And the front end loaded ``reg_rdata`` at an edge where ``reg_rst_n`` was sampled low.

The decoder now drops the SIB and displacement after the ModRM of form 0F for these four opcodes, in
the module that the tiles and the resolver share. The core's request synchronizer and acknowledge run
through a core reset and no access is performed while ``rst_n`` is low, so an access performed before
the reset is acknowledged once with its own data. The front end's loads of the fields and of
``reg_rdata`` are qualified by ``reg_rst_n``. The tile and the band both change, so both levels were
laid out again from the mended RTL with release 1.3's scripts (runs 060 and 061), and release 1.4 is
run 061.

.. image:: 061-top-routed.png
   :width: 100%

Runs
----

Run 060 used the scripts as they were. The mended decoder synthesized to 8,371 cells against 8,398,
and the tile's outline, which the floorplan derived from the cell area, came out one site narrower
(die 46.062 um wide against 46.116). That moved every tile and shrank the top to 440.48 um, which
breaks the promise of release 1.1's pins and outline. The tile's core is now frozen at release 1.1's
45.036 x 41.850 um (``flow/outline.tcl``), and run 061 is the same flow with it: the top is 440.91 x
62.91 um and ``make lef-pins`` finds its 1,696 signal pins, their order, the supply pins and the
outline equal to release 1.3's.

Release 1.3's scripts on release 1.3's netlist (commit fb4c0dc) rebuild run 059 exactly on this
machine (203 and 171 tracks, the clock ECO's 45.8 to 35.7 ps, flat skew 25.9 ps), so the differences
below come from the new netlists.

==================================  ===============  ===============  ===============
Figure                              Run 059 (1.3)    Run 060          Run 061 (1.4)
==================================  ===============  ===============  ===============
top outline (um)                    440.91 x 62.91   440.48 x 62.91   440.91 x 62.91
tile cells, synthesized             8,398            8,371            8,371
top cells, synthesized              21,596           21,633           21,688
global route, first and end         203, 171         240, 243         84, 84
clock ECO, tree skew (ps)           45.8 to 35.7     58.8 to 54.3     57.2, no round kept
flat setup SS, hold FF (ps)         +36.8, +13.1     +32.5, +11.9     +26.4, +11.6
flat skew SS (ps)                   25.9             42.8             47.2
tile clock pins, spread SS (ps)     9.5              24.7             21.1
tile view, worst kindness SS (ps)   +2.1             +6.5             +6.7
hold buffers (chains)               800 (629)        \-               885 (751)
==================================  ===============  ===============  ===============

All of run 061's overflow lies in the band on the strap columns under tiles 5 and 6 (x = 307.8 and
361.4 um). The east end, where release 1.3's hold repair at global routing had stacked buffers on the
resolver's head registers, is clear.

.. image:: 061-top-congestion.png
   :width: 100%

The clock
---------

The tree step groups the band's sinks under the trunk's column drivers by their placement, and on the
new netlist it left the tile pins 21.1 ps apart at SS (tile 5 at 267.3 ps, tile 3 at 288.4 ps) and
the band's registers over 419.3 to 452.9 ps. The clock ECO on the routed top undid its only round
(57.2 to 58.5 ps), where on release 1.3's netlist it had taken 45.8 to 35.7. Flat skew over all
registers is 47.2 ps at SS, within the 100 ps limit and over the 45 ps aimed at. No change was made to
the clock scripts for this release.

The tile's view
---------------

``make view-compare`` fails on run 061's tile view at SS: 11 setup checks are kinder than flat timing by
over 5 ps, the worst at tile 7's ``la_in[61]`` (view 70.4 ps, flat 63.8 ps). All lie on lookahead pins
whose late edge rises. Run 060's tile gave the same (+6.5 ps at tile 7's ``la_in[1]``), with the rise
kinder by 5.2 to 6.5 ps in every tile copy and the fall within 0.7 ps.

Timing the tile alone with its routed netlist, parasitics and the view's own constraints gives the
cause. For ``la_in[61]`` at zero input and clock slew, the worst rising path (into ``d_lengths[5]``)
needs a setup of 674.4 ps before the clock at the pin, and the view's rise constraint there is 669.5
ps. The fall constraint (670.5 ps in the view, 669.8 ps timed) agrees. The view writer thus drops
about 5 ps from the rise constraints of these pins, and the top's sign-off, which times the tiles by
their views, reads those paths that much kinder. Flat timing across both levels passes (+26.4 ps at
SS), and the flagged pins have 63.8 ps or more of flat slack. Release 1.3's tile view agreed within
2.1 ps. Run 062 mends it (below).

Sign-off of release 1.4
-----------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit b36ad56 rebuilt run 061 exactly
(the recorded figures compared, 18 of 18 at the tile and 19 of 19 at the top) in 61 minutes. The tile
gave SIGNOFF PASS (28 checks). The top failed the mutants check alone (29 of 30 checks passed):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1324 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
         note: survivor 28 (all): rtl/ild_decoder.sv:211: bit 0 of a constant inverted in
         'if (code[1].two_control_move) begin', in the logic of u_tile3.g_position[7].u_decoder.start

Survivor 28 is new with the repair. It inverts one constant of the new rule in one candidate of the
decoder at byte 31, the candidate for one length of prefix run. The bench's MOV blocks had first held
the instruction at byte 0 only; before the release run they were given every byte of a block, but
with prefix runs of 0 and 1 byte only, so the mutated candidate was still never chosen. The other
five survivors are release 1.3's. The directed blocks stood in ``+test=straight``, which is not among sign-off's twelve runs. With the four MOV forms added to the decoder sweep of ``+test=long``, ``make test`` at commit 814fd89 still caught 25 of the 30, and so did commit 2bc2e87, which adds forms whose second byte is 20 to 23 outside map 0F. Survivor 28 stands; whether it can reach an output was not decided, since sign-off's proofs were killed for memory.

Of the project's own checks, all passed but the views against flat timing (above). Sign-off's figures
against release 1.3:

===============================  ===========================  ===========================
Figure (top)                     Release 1.3 (run 059)        Release 1.4 (run 061)
===============================  ===========================  ===========================
setup, hold (worst corner)       +46.0 ps, +13.4 ps           +30.1 ps, +13.3 ps
static drop at the virus load    1.36%                        1.36%
clock skew, top's registers      26.7 ps                      37.8 ps
flat skew, all registers (SS)    25.9 ps                      47.2 ps
power on the virus run (TT)      53.42 mW                     52.78 mW
placed cells at the top          26,892                       27,215
wire length                      316,528 um                   318,899 um
DRC, router violations           0, 0                         0, 0
===============================  ===========================  ===========================

The tile: setup +27.3 ps, hold +11.1 ps, drop 0.39% (release 1.3's tile: +25.7, +12.6 ps, 0.32%).
At 1.25 times the virus load ``make ir-maps`` reads 0.537% in the tile and 1.887% at the top, and the
routed top's worst via stacks carry 0.057 mA in the band and 0.062 mA in the strip (release 1.3: 0.063
and 0.056 mA). The check lines are in ``signoff-tile.txt`` and ``signoff-top.txt``.

.. image:: ir-top-061.png
   :width: 100%

Survivor 28 and the tile's view: run 062
----------------------------------------

Survivor 28 sits in the candidate that decodes byte 12 of the window of tile 3's position 7, that is
block byte 43 as the first byte after the prefixes of an instruction that starts at byte 31. That
candidate is chosen only behind a run of exactly 12 prefixes, and the mutated constant adds a
displacement byte to 0F 20 to 0F 23 there. With 12 prefixes the instruction is 15 bytes long, so the
extra byte makes it over-long: the length stays 15, but the predecode bits of byte 31 drop to 0. The
decoder sweep of ``+test=long`` bounds each form's prefix run by the bytes drawn for the form, and the
MOV forms were drawn with four or five bytes after the ModRM, so their runs stopped at 7 to 10
prefixes and the candidate was never chosen. The sweep now also holds the four forms alone (``0F 20
05``, ``0F 22 44``, ``0F 21 80``, ``0F 23 C4``), whose runs reach 12 (commit 4bac70a). The bench of
sign-off's mutant check, built against its mutated netlist of release 1.4, passes ``+test=long`` with
no mutant on and fails it with mutant 28 on (``dec_predecode: byte 31 expected 5 got 0``).

The view writer's misses were found pin by pin. Timing each input of the routed tile in the view's own
session, to the registers alone, with zero slews, no uncertainty and the clock at the pin, six of the
slow view's setup tables lie below the timer: ``la_in[2]`` falling by 9.8 ps, ``la_in[41]``,
``la_in[61]`` and ``la_in[59]`` rising by 6.0, 5.6 and 5.2 ps, ``la_in[1]`` and ``la_in[60]`` rising
by 4.0 and 2.5 ps; three tables of the typical view and one of the fast view lie up to 2.8 ps below,
and every hold table agrees. ``flow/views.tcl`` now does that timing after the writer and raises each
such table by its difference, never lowering one (commit f52cde3); it does so at a level with one
clock, so the top's view, within 1.4 ps of flat timing, is left as written. Against run 061's routed
top the raised tile view is within 3.8 ps of flat timing at SS and 2.7 ps at FF.

The top is timed by the tile's views in its own flow, so the top was laid out again with them (run
062, the same scripts; the tile is run 061's). Both levels pass a whole sign-off with their figures
recorded, and every own check passes:

===============================  ===========================  ===========================
Figure (top)                     Run 061                      Run 062 (release 1.4)
===============================  ===========================  ===========================
setup, hold (sign-off, worst)    +30.1 ps, +13.3 ps           +26.0 ps, +14.7 ps
flat setup SS, hold FF           +26.4 ps, +11.6 ps           +15.8 ps, +11.6 ps
tile view, worst kindness SS     +6.7 ps                      +4.2 ps
flat skew, all registers (SS)    47.2 ps                      53.2 ps
clock ECO, tree skew             57.2 ps, no round kept       71.0 to 64.3 ps
tile clock pins, spread (SS)     21.1 ps                      28.4 ps
global route, first and end      84, 84                       221, 478
hold buffers (chains)            885 (751)                    1,326 (982)
static drop at the virus load    1.36%                        1.38%
drop at 1.25 times (ir-maps)     1.887%                       1.921%
power on the virus run (TT)      52.78 mW                     53.34 mW
placed cells at the top          27,215                       27,755
mutants caught                   25 of 30                     26 of 30
===============================  ===========================  ===========================

The worst flat path at SS runs from tile 3's ``d_bytes[40]`` through its ``scan_out[13]`` to the top's
``scan_out[13]`` port in the functional mode, +15.8 ps against the +20 ps aimed at. The port's budget
counts from the register nearest the mean clock arrival. Flat timing picks it among all registers
(``u_tile4``'s ``d_lengths[18]``, 381.0 ps at SS), whose clock path leaves tile 3's at the root, so the
path gets 4.1 ps of reconvergence credit. Timing with the tile views picks it among the band's (lane 3's
``out_lane[44]`` in the output stage, 390.7 ps), which shares more of tile 3's clock path and gets 32.2
ps, so the views read the same path at +51.3 ps. The top's repair and its sign-off (+26.0 ps at worst)
time by the views. Run 062's overflow at the end of global routing lies mostly in the channel east of
tile 7 below the north edge (353 of 478 tracks, x = 433 to 440 um, y = 49 to 52 um), over the wrap
register and its spare copies, which stand there in both runs; the rest is in the band under tiles 5 and
6 as before. The detailed router leaves no violation. The top holds 542 hold buffers after the tree
step, 787 after global routing and 1,326 when routed (``make hold-buffers``), none on a fetch input into
the tiles. The flat margin, the skew and the overflow are listed in ``tb/pending``.

.. image:: 062-top-routed.png
   :width: 100%

.. image:: 062-top-congestion.png
   :width: 100%

Sign-off of release 1.4 at commit 4820a2a
-----------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 4820a2a rebuilt tile run 061
and top run 062 from their sources in 56 minutes at 8 threads, with every figure of both sign-off
reports equal to the working build's. Both levels gave SIGNOFF PASS, the recorded figures compared
(18 of 18 at the tile, 19 of 19 at the top):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1216 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ild_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed, the views against flat timing among them (tile +4.2 ps at SS and +2.8 ps at
FF, top +1.4 ps at worst). ``make views`` then wrote the hand-off views in the same checkout. The
check lines are in ``signoff-tile.txt`` and ``signoff-top.txt``; the routed top's IR map at 1.25
times the virus load:

.. image:: ir-top-062.png
   :width: 100%
