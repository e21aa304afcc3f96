First placement
===============

Both levels were floorplanned and placed on the first netlists of the RTL: the tile at ``FAST_LIMIT``
11 (9,467 cells, 1,134.8 um2 at synthesis) and the top with its band (19,436 cells). The tile was sized
for 58% at its expected placed area, which gave a core of 48.49 x 47.25 um and a die of 49.57 x
48.33 um. The top came out at 468.56 x 66.96 um (7.00:1), with 8 um channels, a 13.5 um band and a
3 um strip. The top read the placed tile's abstract and its views at both corners. The placement stage
then held only design repair (slew, load and long wires), with no setup repair before the clock tree.

Results
-------

The tile came within 6 ps, on a registered output against its 180 ps budget::

    d_entries[103]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     86.03   86.03 v
    _08869_/Y (INVx2_ASAP7_75t_SL)                     47.55  133.74 ^
    output551/Y (BUFx3_ASAP7_75t_SL)                   39.63  184.92 ^
    np_out[103] (out)                                   0.99  185.91 ^
                                                               -5.91   slack (VIOLATED)

The top missed by 604 ps. Grouped by start and end, the failing endpoints were:

======  ========  ================================================================
Ends    Worst     Start and end
======  ========  ================================================================
2       -604.1    ``rst_n`` to ``u_output.long_tiles``
4       -443.8    ``rst_n`` to ``u_cluster1.known``
13      -393.5    ``u_wrap.wrap_valid`` to ``u_tile7/la_valid_in``
4       -369.0    ``u_tile7/scan_out`` to ``scan_out``
158     -202.9    ``u_verifier.upper`` to ``u_output.g_lane``
14      -209.9    ``u_input.spare_valid`` to ``u_wrap.wrap``
1       -134.2    ``u_cluster1.known`` to ``u_verifier.mismatch`` (exit to verifier)
1       -456.3    ``u_resolver.window`` to ``u_output.carried`` (resolver)
======  ========  ================================================================

Diagnosis
---------

Every long path was a chain of weak repeaters that design repair had put on the wire, with no cell
sized for time. ``rst_n`` arrives 610 ps into the cycle at the west edge and resets registers at the
east end 460 um away, through a chain of BUFx2 repeaters of about 60 ps each. The exit-to-verifier
path spent about 380 ps in repeaters before its first gate. The picture shows a full band and empty channels, as
planned. A trial global route found 4,596 tracks over the adjusted capacity, nearly all on M2, M4 and M6, in
the strip over tiles 1 to 4 and in the band under tiles 6 and 7. Vertical layers were under 25% used.

.. image:: 001-top-placed.png

Fix
---

Setup repair was added to the placement stage, after design repair and before detailed placement, so
that placed timing is read after sizing and buffering (run 002).

Not checked: hold (clocks are ideal), detailed routing, and the sign-off corners other than SS.
