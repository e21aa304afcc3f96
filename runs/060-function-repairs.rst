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
2.1 ps. The miss stands in ``tb/pending``.

Sign-off of release 1.4
-----------------------

See the run table's rows 060 and 061; the release run's figures follow.
