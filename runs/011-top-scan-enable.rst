Scan enable at the top
======================

Run 011 placed the top on the tile of run 010 with ``scan_en`` free in the layout's constraints and
given the scan ports' budget of 556 ps, as in the tile. Placement missed the clock by 213 ps, with a
TNS of -14,361 ps, all of it on paths from ``scan_en``::

    scan_en (in)                                    556.00 external delay     571.40 v
    load_slew39403/Y ... load_slew39411/Y           7 repeaters along the band  750.99 v
    scan_enable_buffer_2_3/Y, _1_31/Y, _0_249/Y     the enable's own tree     974.96 v
    u_tile7/scan_en (ild_tile)                                               1002.53 v
    u_tile7/clk, library setup time                 -169.20                   789.71
                                                                   slack     -212.82

Diagnosis
---------

The enable crosses 430 um of band to tile 7 and then needs 169 ps inside the tile before its flops.
None of this has to fit in a core cycle: ``scan_en`` changes only from one tester cycle of the 10 ns
shift clock to the next, and sign-off holds it constant in both of its modes. A multicycle path of 9
was tried first. It left the enable's paths into the ``reg_clk`` domain under the crossing bound of
1111 ps, which takes precedence, and the clock tree stage then missed by 43 ps on the register port's
SE pins.

Fix
---

The top's layout reads ``constraints/ild_top.flow.sdc``: the functional constraints and one bound of
9,999 ps (nine core periods) on every path from ``scan_en``. Hold stays as usual, and sign-off never
reads the file. The tile needs no such bound, since its enable tree meets the core clock.

==========================  ===============  ===============
Top                         Run 011          Run 012
==========================  ===============  ===============
Placed WNS                  -212.8 ps        +48.4 ps
Placed TNS                  -14,361 ps       0
After the tree, setup       \-               +26.1 ps
After the tree, hold        \-               +10.0 ps
==========================  ===============  ===============
