Long nets on thick layers
=========================

Runs 004 to 006 went back to the settings of run 002 and tried three changes on the top, one at a time.

Run 004 set a higher effort for the repairs. Its results were those of run 002 to the picosecond, so it
was dropped.

Run 005 gave every net of the top longer than 100 um (pin box, half perimeter) the routing layers M4 to
M7 before design repair, with the router's own layer command (in ``tools/``). The global router keeps
such nets on those layers, and estimates and repairs price them there. A trial on the placed database
of run 002 showed the gain for the worst path alone::

    scan_out[28] (output)   required 522.00   arrival 585.56   slack -63.56   (average layer)
    scan_out[28] (output)   required 522.00   arrival 541.01   slack -19.01   (M4 to M7)

In the run itself the worst slack only moved from -63.6 to -62.8 ps (TNS from -565 to -334 ps). The
hook found 332 long nets, but not the scan output of tile 7: timing-driven global placement had
already cut that net into 25 um pieces between repeaters of its own, each below the threshold, so they
kept the average layer.

Run 006 let global placement weight nets by timing without keeping its buffers, so that the long nets
reach the placement repairs whole. The hook then found 687 nets over 100 um, and the repairs buffered
them once, for the thick layers.

Results
-------

==========================================  ==========  ==========  ==========
Top                                         Run 002     Run 005     Run 006
==========================================  ==========  ==========  ==========
Worst slack                                 -63.6 ps    -62.8 ps    met
TNS                                         -565 ps     -334 ps     0 ps
``u_tile7/scan_out`` to ``scan_out``        -63.6 ps    -62.8 ps    +62.2 ps
``u_wrap.wrap_valid`` to ``u_tile7``        -38.9 ps    -30.1 ps    +57.7 ps
exit to verifier                            +8.0 ps     \-          +71.0 ps
slow path (resolver)                        +17.2 ps    \-          +41.6 ps
``dec_ready``                               +165.9 ps   \-          +301.2 ps
SLVT cells                                  9.9%        \-          9.9%
Trial global route, tracks over capacity    \-          \-          3,682
==========================================  ==========  ==========  ==========

Against run 001, the congestion moved out of the strip (from about 2,700 tracks over capacity to 950)
into the band under tile 6 (x 350 to 400 um, from about 1,500 to 2,600). Every edge still had free
tracks.

Not checked: whether the detailed router keeps the 687 nets on M4 to M7 where the band is crowded.
