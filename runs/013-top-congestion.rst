Top congestion
==============

Once every tile pin had access (run 012), the top's global route ended 7,810 tracks over the adjusted
capacity, and setup missed by 163 ps after the repairs at global routing. Runs 013 to 022 changed one
thing at a time. Overflow is counted after the last repair of the global-routing stage, and the first
route's figure is given where it differs much. Setup is the slow corner's and hold the fast corner's,
both on global routes after repair.

East-west wires can run only in the band and in the north strip, because the tiles take M1 to M6 and
M7 is vertical. All overflow was horizontal, on M2, M4 and M6.

=====  =====================================  ==========  =========  =======  ============
Run    Change                                 Overflow    Setup      Hold     Hold buffers
=====  =====================================  ==========  =========  =======  ============
013    none (strip 3,893, band 2,111)         7,810       -163.1     +1.3     1,986
014    strip kept for repeaters               7,645       -398.8     +10.1    3,125
015    M4 and M6 reserve 15% (was 25%)        3,804       -331.9     +7.9     3,529
016    no buffering against coupling          1,114       -60.5      +1.7     2,960
017    wrap register fenced east of tile 7    954         +17.1      +10.6    2,326
018    band 14.85 um (was 13.5 um)            29          +0.5       +10.8    2,446
019    hold margin 5 ps (was 10)              36          -5.0       +7.7     2,102
020    delay cells allowed for hold           53          +0.9       +9.2     2,137
021    M2 reserve 20%                         44          +10.3      +7.7     1,963
022    skew bound 30 ps (was 50)              23          +30.2      +6.5     2,374
=====  =====================================  ==========  =========  =======  ============

North strip (run 014)
---------------------

The strip above the tiles was planned for the wrap bus and its repeaters, but placement filled it
with the input stage's address registers and the wrap register, next to the fetch pins over tiles 0
and 1 (``u_input.spare_addr[50]`` at y = 60.9 um, ``u_wrap.spare[74]`` at 60.6 um). A soft blockage
over the strip keeps global placement out and lets repairs put buffers there. The strip's overflow
went to zero, but the registers moved into the band, and the wrap register spread along it.

Layer reserve (run 015)
-----------------------

The platform keeps a quarter of every layer back for the detailed router. M4 and M6 carry no cell
pins, so the top's global route now keeps back 15% there (``flow/top_routing.tcl``). The first route's
overflow fell from 5,546 to 1,546 tracks.

Coupling buffers (run 016)
--------------------------

Design repair at global routing added 6,822 buffers on 5,999 nets: every net into a tile or over one
was buffered for sharper edges against coupling, which no limit asks for. With that turned off (in
``tools/``) the same step added 75 buffers. Slew, load and timing are still repaired, and sign-off
judges them on the extracted wires.

Wrap register (run 017)
-----------------------

The worst path was now the wrap register into tile 7's lookahead::

    u_wrap.wrap[93]$_DFF_P_/CLK      clock through the wrap register's own gate    556.93 ^
    u_wrap.wrap[93]$_DFF_P_/QN                                                     652.55 v
    8 inverter pairs along the band                                               887.37 ^
    u_tile7/la_in[93] (ild_tile)                                                   903.06 ^
                                                                        slack     -60.54

The register's 227 flops stood along the band, so its gated clock tree reached them 150 ps after the
mean and its outputs crossed 300 um to tile 7. The rows east of tile 7 face exactly the pins that the
register drives. A fence there now holds the flops, their two clock gates, the selects before them and
the inverters after them (565 cells), which the netlist does not name after the register. The input
bus from the fetch pins now takes the strip east instead. Setup went to +17.1 ps.

Band height (run 018)
---------------------

The first plan sized the band for 600 horizontal wires (13.5 um). The remaining overflow lay in the
band under tiles 1, 2 and 6, at up to 127% of what the detailed router can fill. The band is now sized
for 660 wires (14.85 um, 55 rows), and the tile's outline follows so that the top stays at 7:1: the
tile is 46.1 x 42.9 um and the top 440.9 x 62.9 um. The first route's overflow fell from 1,144 to 10
tracks.

Hold buffers (runs 019 to 022)
------------------------------

What was left came from the 2,000 to 2,400 hold buffers that the global-routing stage adds, nearly all
on scan inputs. On global routes the capture clock of a flop arrived up to 76 ps after the launching
flop's (fast corner), for example through four leaf buffers in a row to ``u_control.valid6``. A lower
hold margin, the delay cells and less reserve on M2 changed little. A skew bound of 30 ps (the tree's
registers then lay 60 ps apart by the timer, derates included, against 71 ps) gave the best setup and
the least overflow. The settings of run 022 were kept, M2's reserve of 20% included.

Result
------

Run 022 ended global routing 23 tracks over the adjusted capacity, on 23 gcell edges of one track
each, all within the reserve (no edge short of real tracks), with the first route at 4 tracks. Setup
was +30.2 ps and hold +6.5 ps, and it was routed in detail (`Top routed`_).

.. _Top routed: 022-top-routed.rst
