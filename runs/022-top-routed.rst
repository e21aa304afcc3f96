Top routed
==========

Run 022 took the top from the congestion runs (`Top congestion <013-top-congestion.rst>`_) through
detailed routing, fill and GDS with the tile's GDS merged, with 23 tracks of overflow left at global
routing and no detailed-routing violation. Run 023 repeated it on the final band RTL and ran the whole
sign-off of both levels. The check lines are in ``signoff-tile.txt`` and ``signoff-top.txt``.

========================  ==========  ==================
Figure                    Run 022     Run 023
========================  ==========  ==================
setup, SS (ps)            +3.5        +37.4 (sign-off)
hold, FF (ps)             +6.5        +7.5 (sign-off)
overflow at global route  23          54
router violations         0           0
static IR, top            \-          1.11% (limit 1.7%)
========================  ==========  ==================

The tile gave SIGNOFF PASS. The top failed on three items, each in ``signoff/pending``: 30 register
port write data bits that no register reads (``reg_wdata[31:2]``) lack their written reason, the
tile's constant mark outputs have no clock arc in its timing view and so count as asynchronous inputs
of the band, and ``scan_out[32]`` has no port buffer. Not checked on this layout: the project's own
flat timing, scan shift, SLVT share, power comparison and IR maps.
