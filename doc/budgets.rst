Port budgets
============

Shad-ILD runs ``clk`` at 1111 ps at the slow corner (SS, 0.63 V, 100 C) with 33 ps of setup
uncertainty, so a path from one register to the next has 1078 ps. Every port delay counts from the mean
clock arrival at the registers of its level. The top's clock tree balances the tiles' clock pins,
counting each tile's own insertion delay, against the band's registers, so one edge serves both levels.

All minimum delays are 0 ps: hold is judged against data that can change right at the clock edge.

Top level
---------

The specification gives the budgets of the top's ports. The delay is the time taken outside the block.

================================  =====  =========  ======================================
Ports                             Clock  Delay, ps  Origin
================================  =====  =========  ======================================
``fetch_*`` in and out            clk    500        specification
``dec_*`` in and out              clk    445        specification
``flush``                         clk    610        specification
``rst_n``                         clk    610        as ``flush``
``reg_*`` in and out              reg    4000       specification
``scan_in``, ``scan_out`` [39:0]  clk    556        half of the period
``scan_in``, ``scan_out`` [40]    reg    5000       half of the period
================================  =====  =========  ======================================

``rst_n`` comes from the core's reset controller, which sits with the retirement logic that sends
``flush``, so it gets the same budget. The scan ports are driven and strobed through the chip's test
routing, which we give half of the cycle. That is 5 ns at the 10 ns shift clock, and it is safe in
functional mode too, where ``scan_en`` is held at 0. In shift mode every other port also gets half of the
10 ns cycle.

The register port crossings (``reg_clk`` to ``clk`` and back) are bounded at 1111 ps with the clock
latencies ignored, and have no hold check. The request fields are held still from before the request
level reaches the core until the acknowledge returns, and the read data from the acknowledge's rise
until the core sees the request fall, a core reset included, so the bound only keeps their skew well
inside the two synchronizer cycles.

Tile
----

A tile port lies on a path that the tile shares with its neighbour, with the band, or with the top's
wiring from a north pin. We split each such path with a few round figures, estimated at the slow corner
in RVT.

=====  ======  ==============================================================================
Name   ps      Meaning
=====  ======  ==============================================================================
X      180     clock to a registered output pin: clock to QN (80), the inverter that restores
               the register's polarity, a port buffer, and up to 35 um of wire to the edge
c      10      the channel between two tiles (under 10 um)
F      120     a forwarded bit from pin to pin across the tile (about 70 um, two buffers)
N      100     the top's wiring from a north port to the tile's fetch pins
B      700     a stage enable: the band's registers, its enable logic, and the buffer tree along
               the band to the tile's south pin
=====  ======  ==============================================================================

When a register on one side drives a pin on the other, the receiving side gets an input delay of
X + c and the sending side an output delay of 1078 - X. The setup uncertainty is then counted once, and
the two delays add up to the whole path. A forwarded bit adds F and a second channel.

================================================  ===  =========================  =====
Tile pins                                         Dir  Derivation                 ps
================================================  ===  =========================  =====
``fetch_data``                                    in   500 + N                    600
``load_*``, ``a_from_spare``                      in   B                          700
``la_in[63:0]``, ``la_valid_in[7:0]``             in   X + c                      190
``la_in[111:64]``, ``la_valid_in[13:8]``          in   X + c + F + c              320
``la_out[63:0]``, ``la_valid_out[7:0]``           out  1078 - X                   898
``la_out[111:64]``, ``la_valid_out[13:8]``        out  1078 - (X + c + F)         768
``res4_*``, ``res5_*``, ``res6_*``                out  1078 - X                   898
``scan_in``, ``scan_out``                         any  half of the period         556
================================================  ===  =========================  =====

The numbers close on themselves. A forwarded byte enters at 190 ps and must leave by 1078 - 768 = 310 ps,
so the tile keeps exactly F for it. A stage enable leaves the tile 378 ps to reach its clock gates, which
take their enable some 100 ps before the registers' mean clock (the tree below each gate), so about
250 ps remain for the enable's buffer tree and the gate's setup. The band gets 898 ps after a result
pin for the cluster chains.

The lookahead bytes are the tight part. A position decoder that reads forwarded bytes (positions 2 to 7
for the prefix run) takes them at 320 ps, where its own bytes come from register B at about 80 ps. The
tile's synthesis is timed against these budgets, so the sizing runs show their cost.

Tile 7's ``la_in`` comes from the wrap register at the east end of the band, which is placed next to the
tile, so the same 190 and 320 ps hold there.
