Scan ports east and the clean build
===================================

Runs 028 (tile) and 029 (top) are the first ``make signoff`` from a clean checkout: an empty build
folder, both levels from their sources to GDS, the whole sign-off of each and the project's own checks
of the layout. They also carry the two fixes for the checks that run 027 left open.

Flat timing
-----------

In run 027, flat timing missed setup at the slow corner on one path::

    u_tile7 scan_out[3] through the band to scan_out[31] on the west edge      -18.2 ps (func, SS)

All 41 scan port pairs sat on the west edge, so the chains of tile 7 crossed the whole band, about
400 um, to reach their ports. The functional mode gives the scan ports half of the clock period (the
Port budgets document), which such a wire cannot meet. Timed with the tile's view, as sign-off does,
the path read 35 ps better than flat, so the flow's repair never saw it.

The ports of the chains in the east half of the block (tiles 4 to 7, chains 16 to 31, and the band's
eastern columns, chains 36 to 39) now sit on the east edge beside the band, and the rest stay west.
No chain now runs more than half the block's width to its port. The floorplan check expects the new
sides, and it rejects a layout with ``scan_out[31]`` moved back to the west edge.

Scan shift script
-----------------

The band's hold repair had put clock inverters (``CKINVDC``) on two chain nets, and the scan shift
script only followed ``BUF``, ``HB`` and ``INV`` cells, so it stopped chains 27 and 38. It now follows
``CKINVDC`` too, counting the inversion. The floorplan check's chain trace takes the same cells as
repeaters.

Results
-------

The tile's layout and sign-off figures equal those of run 026, as its inputs did not change. The top's
global route ends 21 tracks over the adjusted capacity on 21 gcell edges, all with free tracks, against
111 in run 027. Detailed routing left no violation at either level.

=============================  =====================  =====================
Top                            Run 027 (west pins)    Run 029 (east pins)
=============================  =====================  =====================
Sign-off setup, worst          +17.3 ps               +49.3 ps (func, SS)
Sign-off hold, worst           +4.3 ps                +10.6 ps (FF)
Flat setup, func SS            -18.2 ps               +24.0 ps
Flat hold, FF                  +3.3 ps                +10.3 ps
Skew over all registers        39.0 to 40.4 ps        27.2 to 28.9 ps
Static IR drop (sign-off)      0.98%                  1.17%
IR at 1.25 times the virus     1.25%                  1.48% (of 2.125%)
Top's own placed cells         31,192                 29,428
Global route overflow          111                    21
=============================  =====================  =====================

The flat setup worst is now inside tile 1 (``b_bytes[41]`` to ``d_lengths[18]``, +24.0 ps), which the
tile alone reads at +23.1 ps. The top's netlist was the same in both runs (21,468 cells at
synthesis), so the 1,764 fewer placed cells all come from the layout's buffering and repair. The worst
static drop is now at a repair buffer in the north strip over tile 6 (366 um, 59.7 um), within the
top's share of the limit. We have not traced why it rose.

The project's own checks all passed on these layouts::

    scan shift: PASS (4 chains of 205 to 205 flops, 256 bits each)
    scan shift: PASS (41 chains of 45 to 517 flops, 256 bits each)
    FLAT func  slow setup     24.0 ps  hold    27.3 ps  skew   28.9 ps over 10694 registers (6560 in the 8 ild_tile copies)  PASS
    FLAT func  fast setup    181.1 ps  hold    10.3 ps  skew   27.2 ps over 10694 registers (6560 in the 8 ild_tile copies)  PASS
    slvt share: PASS (8.50% of 104708 cells, at most 32%)
    power compare: PASS (the virus draws 1.66 times the workload's power)
    ir map top: limit 2.125% of 0.7 V (1.7% at the virus load, times 1.25)
      VDD: worst drop 10.34 mV (1.478%) at (366.3, 59.7) um, rebuffer40767; map build/checks/ir/ild_top.VDD.png (2.93 um squares)

The first whole run of the top failed only its ``record`` check, since runs/signoff.csv still held the
figures of run 027 (setup, cell area and wire length differed by more than 2%). A second run with
``--record`` wrote the new figures, and gave SIGNOFF PASS. The clean clone had no locked limits beside
it, so ``lock`` read N/A in both runs; ``signoff lock`` in the working tree passed.

Runs 030 and 031
----------------

Runs 030 (tile) and 031 (top) are ``make signoff`` once more, from a clean checkout of commit 950901e,
which adds the proofs of the surviving mutants to the project's checks and the typical corner to flat
timing. This time the clone sat beside the locked limits, so ``lock`` was compared. Both levels gave
SIGNOFF PASS with ``lock`` and ``record`` passed. The layouts and every figure but the simulation time came out as in runs
028 and 029. Flat timing read at the typical corner::

    FLAT func  typical setup    147.1 ps  hold    18.6 ps  skew   24.9 ps over 10694 registers (6560 in the 8 ild_tile copies)  PASS

The excerpts in ``signoff-tile.txt`` and ``signoff-top.txt`` are from these two runs.

The tile's mutants check passed at 28 of 30 in runs 028 and 030. Its survivors were
``one_byte_immediate`` of the window byte that holds opcode 0x14 behind 11 prefixes, and the 0xC5 compare
of ``vector_imm8`` behind a two-byte VEX and five prefixes, both in the decoder of a tile's last
position. The long run never placed these forms there. Two directed patterns of exactly these forms
(commit 38833b1) catch both in the long run, so the tile's draw is caught 30 of 30, with the bench's
figures unchanged. The top's draw is unchanged at 26 of 30, its four survivors explained in the
specification's Verification section.

.. image:: 029-top-routed.png
