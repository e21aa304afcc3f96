Setup repair at placement
=========================

Run 001 was repeated with a setup repair after the placement's design repair (``place_repair.tcl``).
Netlists, floorplan and constraints were those of run 001.

Results
-------

========  ==============  ==============
Level     Run 001 WNS     Run 002 WNS
========  ==============  ==============
tile      -5.9 ps         +25.9 ps
top       -604.1 ps       -63.6 ps
========  ==============  ==============

The tile met the clock with 26 ps in hand and 10% SLVT cells. The top's TNS fell from -36,688 to
-565 ps. The reset paths came within 7 ps, and what remained was:

======  ========  ================================================================
Ends    Worst     Start and end
======  ========  ================================================================
2       -63.6     ``u_tile7/scan_out`` to ``scan_out`` (west pins)
4       -38.9     ``u_wrap.wrap_valid`` to ``u_tile7/la_valid_in``
26      -20.3     ``u_wrap.wrap`` to ``u_tile7/la_in``
1       -12.9     ``scan_in`` to ``u_tile7/scan_in``
1       -11.2     ``u_control.addr4`` to ``u_predictor.guess``
======  ========  ================================================================

The worst path is tile 7's scan output on its way to the west edge::

    u_tile7/scan_out[0] (ild_tile)                    158.3  158.3 v
    17 x BUFx6f_ASAP7_75t_SL                                         about 25 ps each
    scan_out[28] (out)                                  0.9  585.6 v
    output external delay                            -556.0  522.0
                                                              -63.6   slack (VIOLATED)

Diagnosis
---------

The paths that remained all cross the band, tile 7 to the west pins or the wrap register to tile 7.
Their repeaters stand about 35 um apart and take 25 to 47 ps each, because a net is priced at the
average resistance of all routing layers until it is routed. A net of 450 um then costs over 400 ps.
The wrap register's flops stood between x 30 and 380 um (median 253 um in run 001), so both its input
from the fetch pins over tiles 0 and 1 and its output to tile 7 were long.

Fix
---

Two ways were tried: a region that holds the wrap register at the east end (run 003, rejected) and
routing layers for the long nets (runs 004 to 006).
