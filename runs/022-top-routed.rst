Top routed
==========

Run 022 took the top from the congestion runs (`Top congestion <013-top-congestion.rst>`_) through
detailed routing, fill and GDS with the tile's GDS merged. Detailed routing took 4.5 minutes on
8 threads and left no violation. The extracted layout then missed setup by 14 ps on the wrap bus::

    fetch_data input through the north strip to u_wrap.wrap[104]$_DFF_P_/D       -13.55  slack (VIOLATED)

It had met by 30 ps on global routes, so the strip's long wires read worse once extracted.

Timing ECO
----------

A stage between detailed routing and the fill cells now repairs timing on the extracted wires of the
routed database, routes what changed, extracts again and keeps a round only if it gains (the script
is in ``tools/``). On run 022 one round took setup from -13.6 to +3.5 ps with hold at +6.5 ps and no
router violation. On the tile it finds nothing to repair.

Runs 023 to 027
---------------

Run 023 built both levels again on the band RTL of that time, with the ECO stage in the flow, and ran
the whole sign-off of both. The tile passed. The top failed on four checks:

============================  ===================================================================
Check                         Cause
============================  ===================================================================
``structure:unread_input``    ``reg_wdata[31:2]``: CONTROL holds two bits, and no reason was listed
``crossings:unlisted/func``   the tiles' constant marks have no arc in the tile's view, so the band
                              read 5,224 paths from them as asynchronous
``electrical:port_buffers``   ``scan_out[32]`` left the band's last scan flop with no buffer
``mutants``                   a pending row for survivors that the bench now catches
============================  ===================================================================

The unread inputs are listed with their reason. The constant marks (on and below the diagonal of
each entry) are held by case analysis at the tiles' pins, in ``constraints/ild_top.marks.sdc``, which
only sign-off reads. Run 024 had first put them into the functional constraints, which synthesis
reads too. Synthesis then built the band for constant marks, and the cluster 1 path from the guess to
``u_cluster1.known`` missed by 99 ps after the ECO, so the constants moved to their own file. The scan
ports were buffered by the placer while ``scan_out`` was still tied, before the chains were stitched.
The stitching step now gives every ``scan_out`` port a buffer of its own. Run 025 placed it at the
chain's last flop, and the buffer of ``scan_out[38]`` then drove 400 um of band and broke its slew
limit. Run 026 places it beside the port.

Run 026 passed every check of the tile and every check of the top but one: hold missed by 2.5 ps on
14 input paths at the fast corner and 7 at the typical one, in both modes::

    fail hold/func/FF: -0.002549 ns, flush to u_control.flushing$_SDFF_PP0_/D; 14 of 10174 endpoints miss
    fail hold/func/TT: -0.002096 ns, fetch_addr[62] to u_input.spare_addr[62]$_DFF_P_/D; 7 of 10174 endpoints miss

The input delays count from the registers' mean clock arrival, which sign-off measures anew on the
extracted tree, while the flow's constraints keep the reference register chosen after the tree. The
port registers that missed are clocked 30 ps after the mean, and the flow does not time the typical
corner. Run 027 has the ECO stage aim at 12 ps of hold on the top (the flow's other stages keep 5 ps).
Two rounds of the ECO took hold to +12.1 ps at the cost of 3 ps of setup in the flow's reading, and
the whole sign-off of the top then passed in 32 minutes (``runs/signoff-top.txt``). By corner:

===============  ===========  ===========  ===========
Sign-off         SS           TT           FF
===============  ===========  ===========  ===========
Setup, func      +17.3 ps     +137.8 ps    +195.5 ps
Hold, func       +22.8 ps     +11.0 ps     +4.3 ps
Setup, shift     +209.2 ps    +497.9 ps    +642.8 ps
Hold, shift      +22.8 ps     +11.0 ps     +4.3 ps
===============  ===========  ===========  ===========

The band's registers see 40 ps of skew and 358 ps of latency, and the port registers lie within 27 ps
of their mean. Power at the virus load is 26.1 mW, of which the eight tiles take 17.0 mW, and the
static drop from the bumps is 0.98% (6.9 mV) against the top's 1.7%.

===========================  ==========  ==========  ==========  ==========
Top                          Run 022     Run 023     Run 026     Run 027
===========================  ==========  ==========  ==========  ==========
Overflow at global route     23          54          111         111
Router violations            0           0           0           0
Setup, flow (ps)             +3.5        +19.6       +1.0        -2.0
Hold, flow (ps)              +6.5        +5.9        +5.0        +12.1
Setup, sign-off (ps)         \-          +37.4       +17.3       +17.3
Hold, sign-off (ps)          \-          +7.5        -2.5        +4.3
Static IR drop               \-          1.11%       0.98%       0.98%
Cells of the top's own       \-          28,754      30,951      31,192
===========================  ==========  ==========  ==========  ==========

The overflow at global routing is counted against the reserve that the global router keeps for the
detailed router: no gcell edge was short of real tracks in any of these runs, and every one routed
without a violation. Each rebuild of the tile changes its slow view, which synthesis of the top reads,
so the top's netlist changed between runs 023 and 026 (21,621 and 21,476 cells at synthesis), and with
it the overflow and the cluster 1 path.

.. image:: 023-top-routed.png

The project's own checks (``make checks``) then ran on the layouts of runs 026 (tile) and 027 (top):

==================  ========  ======================================================================
Check               Result    Figures
==================  ========  ======================================================================
Four-state start    pass      no control output unknown after reset
SLVT share          pass      8.3% of 106,472 cells, at most 32%
Power comparison    pass      the virus draws 1.67 times the workload's power (26.4 against 15.8 mW)
IR maps             pass      tile 0.27% (of 0.875%), top 1.25% (of 2.125%) at 1.25 times the virus
Flat timing         fail      setup -18.2 ps (func, SS), hold +3.3 ps (FF), skew 39 to 40 ps over all
                              10,694 registers, within 100 ps
Scan shift          fail      the tile's four chains shift; the top's chains 27 and 38 stop at clock
                              inverters (CKINVDC) that the band's repair put on the chain nets
==================  ========  ======================================================================

The flat setup miss is tile 7's ``scan_out[3]`` through the band to ``scan_out[31]`` on the west edge,
against the scan ports' 556 ps in functional mode. Timed with the tile's view, as sign-off does, the
same path meets. The scan shift script stops at the repair's CKINVDC cells, which are inverters:
followed through them, chain 38 reaches ``u_output.g_lane[5].skid_lane[64]`` and chain 27 reaches
``scan_out[27]``. Both stand in ``signoff/pending``.
