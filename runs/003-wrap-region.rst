Wrap register region
====================

The plan puts the wrap register at the east end, beside tile 7's lookahead inputs. Run 003 held its
227 flops (``u_wrap.*``) in a region from the channel west of tile 7 to the east edge, over the full
height of the core. Everything else was as in run 002.

Results
-------

=============================================  ==========  ==========
Path                                           Run 002     Run 003
=============================================  ==========  ==========
Worst slack                                    -63.6 ps    -154.7 ps
TNS                                            -565 ps     -2,404 ps
``u_wrap.wrap`` to ``u_tile7/la_in``           -20.3 ps    -154.7 ps
``fetch_data`` to ``u_wrap.wrap``              met         -96.2 ps
=============================================  ==========  ==========

The new worst path::

    u_wrap.wrap[38]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   184.1  184.1 ^   16.8 fF
    _25286_/Y (INVx1_ASAP7_75t_L)                     164.2  348.2 v   17.7 fF
    u_tile7/la_in[38] (ild_tile)                       29.7  377.9 v
                                                             -154.7   slack (VIOLATED)

Diagnosis
---------

Only the flops carry the unit's name, so the inverter after each flop (the flops have only QN) stayed
outside the region. The flop's output also feeds the resolver in the middle of the band, and the
inverter was placed between the two, with long unbuffered wires on both sides. On the input side the
fetch bytes now cross 400 um of band after their 500 ps budget, and with the repeaters of run 002
that does not fit.

Fix
---

The region was dropped. The placer's own choice, in the middle of the band, is closer to balanced for
a register with loads at both ends. The long wires themselves were then priced on the layers that
they will take (run 006).
