Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row gives the
failing case, its severity, the fix or the reason for none, and the run that covers it. Bench runs are
``+test=NAME`` runs of the top-level testbench, and placement and routing runs are recorded in runs/,
where their results are reported.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - The output register loaded on the same edge as the mismatch register. A block guessed at 32 whose
       first start at or after 32 is 34 went out with wrong marks for bytes 32 to 63, and then a second
       time after the re-chain.
     - high
     - The output register loads at the end of stage 6, after the compare is registered. Latency 7.
     - ``+test=workload`` (cold predictor, many mispredictions), ``+test=random``
   * - DR-2
     - With ``dec_ready`` only registered, the output could not know whether the block on the link had
       been taken, so it lost it, sent it twice or halved the throughput.
     - high
     - ``dec_ready`` drives the output register's load enable from its pin at the middle of the south
       edge, and its registered effect stalls the pipeline behind a skid buffer.
     - ``+test=backpressure``, ``+test=random``, placed timing of ``dec_ready`` against 445 ps
   * - DR-3
     - A stall known only from a register came a cycle after ``fetch_ready`` was loaded as 1, so the
       block taken in the first stall cycle had nowhere to go.
     - high
     - A spare entry beside A (bytes, wrap bytes, address, entry, start, valid), and ``fetch_ready``
       low while it is full.
     - ``+test=backpressure`` (full fetch rate with mispredictions, crossing stops and backpressure),
       ``+test=random``
   * - DR-4
     - The hold copy loaded every cycle, so a block with a misprediction and a stall in tiles 4 to 7
       finished its chain on the next block's tile results.
     - medium
     - T6 loads only when stage 5 passes a block on.
     - ``+test=predictor`` (a misprediction with long instructions in tiles 4 to 7, and two long
       instructions in one block)
   * - DR-5
     - With toggle synchronizers, ``reg_rst_n`` alone after an odd number of accesses made the core see a
       new request, and ``rst_n`` alone replayed the last access.
     - medium
     - Request and acknowledge cross as levels through ``ild_sync``, and a new request waits for the
       acknowledge level at 0. The core's request synchronizer and acknowledge run through a core reset,
       so an access performed before it is acknowledged once with its own data and not performed again,
       and the front end loads nothing at an edge where ``reg_rst_n`` is low.
     - ``+test=resets`` (each reset alone, idle and in mid-handshake, a write and a read of CONTROL with
       ``rst_n`` low for 1 to 14 cycles from every core cycle between the start edge and the
       acknowledge, ``reg_rst_n`` low at each edge of a read, then an access in the first cycle after
       each reset), ``+test=regs``
   * - DR-6
     - At ``FAST_LIMIT`` 11 a decoder needs 10 bytes of lookahead but got one neighbour's 8, so a 15-byte
       NOP at byte 31 was decoded as 10 bytes.
     - medium
     - Every tile gets the 14 bytes after it (its neighbour's 8 and 6 forwarded), with the wrap register
       behind tile 7, and every decoder reads 15 bytes.
     - ``+test=long`` (the 15-byte NOP and long patterns at every position, with and without a successor)
   * - DR-7
     - On a redirect to entry 10, ``end[9]`` was set from ``start[10]``, so the queue could join the
       cut-off instruction of the old stream with bytes 0 to 9 of the target.
     - medium
     - A block that starts a stream at E > 0 has ``end[E-1]`` = 0.
     - ``+test=redirect``, ``+test=long`` (successor that starts a new stream)
   * - DR-8
     - A block with a misprediction and a long instruction, or with two long instructions, left in
       cycle 8.
     - medium
     - Latency is 7 for a block with no contention. With a 15-byte window no instruction is long, and a
       misprediction does not delay its own block, so no block has two stalls of its own. A block
       behind a crossing stop left in cycle 9 until the resolver moved into its stage 4 (DP-2, DR-14).
     - ``latency_cycles`` and ``max_latency_cycles`` of ``+test=workload``, ``+test=predictor``
   * - DR-9
     - A full 15-byte slow decoder behind a registered stop position did not fit one cycle.
     - medium
     - There is no slow path. Every position decoder reads 15 bytes in its own stage, with each byte
       decoded as a possible first byte after the prefixes and the result picked by the prefix-run
       encoder. The resolver, which decodes behind a registered position, has a cycle of its own for
       the decode.
     - placed timing of the tile and of the resolver at SS, ``+test=long``
   * - DR-10
     - The 9 um band had about 395 horizontal tracks for about 540 wires.
     - medium
     - The wrap bus runs in a strip along the north edge, the slow-path bus is gone, and the band is
       sized from its tracks (13.5 um).
     - global route of the top with no overflow, congestion map in runs/
   * - DR-11
     - The tile core was sized from the synthesized area, so scan, tree and repair growth would place
       the tile at 63 to 72% against 58%.
     - medium
     - The core is sized from the synthesized area times the growth measured at placement, and
       ``FAST_LIMIT`` is set so that the placed tile comes nearest 22,000 cells, which gave 15.
     - utilization at the first tile placement and on the routed tile, in runs/

Suggestions not taken:

* Gating ``dec_valid`` or ``fetch_ready`` after their registers with the mismatch (DR-1, DR-3). The spare
  entry and the skid keep every port registered instead.
* Setting ``FAST_LIMIT`` to 15 only to avoid long instructions (DR-9). The window was set by the tile's
  size instead. That rule gave 15, and the long resolution was removed afterwards.

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R2-1
     - After a fetch bubble, the predecode bits of a block's crossing instruction were lost, because its
       start byte was sent before the instruction could be finished.
     - medium
     - The crossing instruction's start byte gets 0, and its predecode goes out in the next block's
       byte at the instruction's end.
     - ``+test=long`` (successor after a gap), ``+test=random``
   * - R2-2
     - Flush did not say which transfers in the cycle after it belong to the old stream.
     - medium
     - For ``flush`` in cycle t, every transfer on either link up to cycle t+1 belongs to the old stream.
     - ``+test=flush``
   * - R2-3
     - The slow path had no result when a prefix run passed byte 63.
     - high
     - Such an instruction is a crossing stop, finished by the resolver from the next block's bytes.
       With the 15-byte window this only happens after a fetch bubble.
     - ``+test=long`` (successor after a gap)
   * - R2-4
     - A long instruction in bytes 0 to 31 could not be finished in its stall cycle, because cluster 0
       had no re-chain.
     - high
     - Long positions were first resolved inside the tile in stage 3, from the D entries of the 14
       positions after it, with no stall. With the 15-byte window no position is long any more.
     - ``+test=long``, ``+test=predictor``
   * - R2-5
     - Byte sequences longer than 15 bytes had no defined length.
     - medium
     - The over-long rule gives them 15, and the prefix search is bounded at 15 bytes.
     - directed decoder vectors, ``+test=long``
   * - R2-6
     - 48-bit counters read through a 32-bit port could tear between the two words.
     - medium
     - A low-word read copies the upper bits to HOLD, and the high word reads HOLD.
     - ``+test=regs``

Findings on the crossing stop
-----------------------------

The crossing-stop change (the resolver moved into the next block's stage 4, see DP-2) was reviewed in
two rounds: DR-12 to DR-15 on the plan, and R3-1 to R3-7 by a reviewer who had no part in it, on the
changed specification and the RTL as it stood. Cycles count from the fetch handshake of M, the block that
ends in the STOP, and a gap of one cycle puts M+1's handshake in cycle 2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-12
     - M mispredicts (cold guess 32, a ``call`` at 29 to 33, a 5-byte ``mov`` at 34 and ``B8 66 66 66
       66`` at 59). Cluster 1 chains from 32 to a STOP at 62, but the true chain ends at 64. With a
       one-cycle gap the resolver wrote entry 3 over stage 6's correction to 0.
     - high
     - The resolver works only when no mismatch is registered for M, and then from the corrected stop.
     - ``+test=crossing``: a mispredicted M whose guessed chain stops and whose true chain does not, and
       the reverse, with gaps of 1 to 5 cycles
   * - DR-13
     - M stops at 60 and M+1, a cycle later, starts a new stream at entry 20. The resolver's write beat
       the stream-start bit, so M+1 was marked from byte 1. After flush or ``rst_n`` the stop flag was
       kept or unknown.
     - high
     - The resolver is gated by M+1's start bit (also the one forced after flush or reset), and flush
       and reset clear the stop flag.
     - ``+test=crossing``: ``fetch_start`` at M+1, flush in each cycle around the resolve, ``rst_n`` in
       mid-resolve; the four-state reset check (``make xcheck``)
   * - DR-14
     - In cycle 6 M+1's first 14 bytes exist only in tiles 0 and 1, 300 to 380 um west of the STOP and
       M's last bytes, and the wrap register already holds a later block. A crossing of the band cannot
       arrive in time for a one-cycle cut and decode.
     - high
     - The resolver sits beside cluster 1. A copy of each block's first 14 bytes (H2 to H4) follows the
       block at the east end, and the cut register drives the cut.
     - placed timing of the resolver at SS (run record in runs/), and the bench's cycle count for gaps of
       1, 2, 3 and 5 cycles in ``+test=crossing``
   * - DR-15
     - M stops at 60 with the window ``66 66 66 66 0F B6 C0`` (7 bytes, predecode 0101) while
       ``dec_ready`` is low in cycles 5 to 7, so M waits in stage 6 until cycle 9. M's hold of its
       stop position's predecode (0000) overwrote the resolved predecode.
     - medium
     - The resolved predecode has its own register, selected for a block whose entry came from the
       resolver. A block waiting in stage 6 keeps its own carried predecode.
     - ``+test=crossing``: ``dec_ready`` low during the resolve and across M's stage 6
   * - R3-1
     - The cut register was written only when M left stage 5, so after a misprediction of M the
       resolver cut from the stage-5 chain's STOP. M with bytes 32 to 61 of ``04``, ``0F B6`` at 62 and
       a guess of 33 chains to exit 65, while the verified chain from 32 stops at 62. The resolver cut
       from 50 and gave M+1 no entry.
     - high
     - The cut register follows every write of the known entry from cluster 1, the stage-6 correction
       included.
     - ``+test=crossing`` (mispredicted M with the two chains differing both ways), and the bench
       assertion that the known entry has at most one bit at each verifier load
   * - R3-2
     - The one-cycle cut and decode may not fit the cycle. The old decode alone, from its window
       register to the known entry, arrived at 927 ps in run 008, and the cut adds a 15-way select of
       120 bits driven by 15 bits with about 120 loads each.
     - high
     - Placed timing at SS decides. If it misses, a gap of one cycle keeps a stall of one cycle (M+1
       leaves in cycle 8) and the miss is listed; longer gaps can cut in stage 3 and decode in stage 4.
     - placed and routed timing of the top at SS, with the resolver's worst path in the run record
   * - R3-3
     - A start block S right behind a mispredicted, stopped M. If the stage-6 correction of M were
       written while S is in stage 5, it would set the stop flag under S, and S would verify against
       the wrong entry.
     - medium
     - The correction is not written while a start block is in stage 5 (this was already so in the RTL,
       and the specification now says it), and the resolver also needs stage 5 to be empty.
     - ``+test=crossing`` (stopped, mispredicted M followed at once by a new stream and its continuing
       block), and the bench assertion that no stage-5 block finds the stop flag set
   * - R3-4
     - The constant marks' case analysis in the top's sign-off constraints would hold real marks of
       the 28-bit ports at constants.
     - medium
     - The case analysis is removed with the constant ports, so layout and sign-off time one design.
     - sign-off's constraint checks on the top; the top's routed timing run
   * - R3-5
     - A flush in cycle 5 after a STOP let the resolver work in cycle 6 and count INCOMPLETE, although
       M+1 was dropped.
     - low
     - INCOMPLETE counts a resolved block when the output stage takes it, like MISPREDICTS.
     - ``+test=crossing`` (flush in each cycle around the resolve, with the counters read after)
   * - R3-6
     - The interface, the mutant table and this review still described the two-cycle resolver, and the
       plan placed the head copy's source at the east end, where the wrap register is not.
     - low
     - The documents were brought to the new design. The head copy is taken from the wrap register
       wherever the placer puts it.
     - reading of the documents
   * - R3-7
     - At full rate the resolver's decoder switched every cycle, and H2 to H4 loaded on every block,
       which raised the virus power for nothing.
     - low
     - The cut register holds 0 without a STOP, and each H register loads only when its block moves
       into an empty stage.
     - ``+test=virus`` power against the workload, and the toggle table of the virus run

Findings on revision 2
----------------------

The plan for revision 2 (Shad-ILD specification, section Revision 2) was reviewed before the patches
and the ECO script were written. The rows give what was found, the fix, and the test or run that covers
it. Figures are in the run record of the ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-16
     - The ECO hangs the new clock gate on a leaf and connects the 48 new flops to it directly, and no
       later step builds a clock branch. 48 flop clock pins of 0.48 fF give the gate an edge of about
       200 ps at TT and 330 ps at SS, and the gate's own delay puts the flops far behind their
       neighbours.
     - high
     - The ECO builds the gate's own small tree below it with the base flow's clock buffers, placed at
       the middle of each group of new flops.
     - Revision 2's sign-off (clock slew and timing), and the new flops' clock arrival against the
       other counters' flops in the run record of the ECO
   * - DR-17
     - A second function sign-off of the same top with mutants beside release 1.1's oversubscribes the
       machine in CI, or doubles its time if run in turn.
     - medium
     - CI runs lock, design and bench on release 1.1's configuration, and the whole function sign-off
       with coverage and mutants on revision 2's, after the patched copy is synthesized and proved
       equal to its RTL. ``make signoff`` runs both configurations whole.
     - ``make test`` timed in a clean clone (README)
   * - DR-18
     - The carry of FETCH_BUBBLES into bit 32 takes 2^32 gap cycles, so it needs the counter preset,
       which only the project's own bench build has. In sign-off's run list it stops on the RTL and
       the netlists, and in the project's list alone it never runs in sign-off.
     - medium
     - The carry case joins ``+test=carry``. Gaps, stalls, flushes, enable writes, resets and ID form
       ``+test=bubbles`` in revision 2's sign-off list.
     - ``+test=bubbles`` in sign-off's bench, ``+test=carry`` in ``make bench``
   * - DR-19
     - Connected by net name, the event logic would load the ``fetch_valid`` pin net (the short kept net
       between the pin and its port buffer) from the band, over 40 um away, and sit beyond
       ``fetch_ready``'s output buffer. Release 1.1 removed such loads, which had made the view up to
       17 ps kinder than flat timing.
     - medium
     - The ECO finds each pin's buffer and connects to the net behind it.
     - The view comparison of revision 2's top view at every port (``make view-compare`` on
       revision 2)

Findings on revision 3
----------------------

The plan for revision 3 (Shad-ILD specification, sections Power grid and IR drop, Clock tree and
Revisions) was reviewed before the grid and trunk scripts were written. Figures are in the run record
Revision 3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-20
     - A clock rule of double width on M6 and M7 is 0.064 um, which is not in those layers' width table
       (0.032, 0.16, 0.288, 0.416, 0.544 um). A piece shorter than 0.64 um, such as a jog or a stub at
       one of the trunk's buffers, is a width error in the sign-off deck, and 0.064 um of spacing is
       below the 0.072 um needed beside a wire wider than the minimum.
     - high
     - The trunk's nets take minimum width at twice the spacing on every layer, as the tree step's own
       upper nets do. Where three trunk segments overlap (x = 274.6 to 301.7 um) they take six of the
       band's 232 M6 tracks.
     - Sign-off DRC of the routed top; ``make strap-widths`` (every rule width against the tables); the
       track budget in the plan's section Clock tree
   * - DR-21
     - The example band strap of 0.24 um on M5 is not in the layer's width table (0.024, 0.12, 0.216,
       0.312 um and up). The deck checks that rule only on pieces shorter than 0.48 um, so a long strap
       passes sign-off while illegal. No legal width keeps the metal at a 5.4 um pitch.
     - medium
     - 0.216 um at 4.86 um in the band, the same 0.044 um of metal per um, with 44% fewer strap columns;
       the strip, channels and ends keep 0.12 um pairs at 2.7 um beside them. 0.312 um at 7.02 um was
       tried and left the placed top 2.43% of VSS at the wrap register's gate.
     - ``make strap-widths`` on the routed top; ``make ir-maps-placed`` before any route; IR maps and
       via stack currents of the routed top in the run record
   * - DR-22
     - The lock check needs every locked file to equal the project's copy. Once the lock holds revision
       2's bench, ``make signoff`` at commits 1b50869 or abe5463 ends in SIGNOFF FAIL on lock, so
       "signed off under the lock of their day" cannot be run again.
     - medium
     - Earlier releases rebuild at their commits and their recorded sign-off stands; the README says
       that a re-run there now fails the lock check on the bench.
     - README, section Releases
   * - DR-23
     - The eight columns carry unequal clock loads (the predictor's 1,024 flops behind 256 gates, the
       register port and the counters in the west, the resolver and the wrap register in the east).
       Subtrees built one by one differ by whole buffer levels of 37 to 79 ps at SS.
     - medium
     - Column drivers sized by their sinks, and the tree step left free to add delay on the trunk to the
       lighter columns. Held trunk nets kept the columns but spread the band's registers over 107.5 ps.
     - ``make column-latency`` (each column's latency after the tree step and on the routed top), flat
       skew over all registers (``make flat-timing``)
   * - DR-24
     - The plan kept hold buffers near 343, but the only tree of this kind measured, the blind trial,
       took 507, 124 of them on the fetch inputs into the tiles, placed in the north strip and the
       congested band.
     - medium
     - The tile pins are balanced with each tile's insertion delay against the band, so the tiles'
       registers lie within the band's spread around the reference arrival that the port budgets count
       from. No fetch input into a tile is padded after the tree step or the global route; the routed
       ECO, at its 17 ps hold margin, puts one buffer on two of them (800 hold buffers in all).
     - ``make hold-buffers`` (by class after the tree step, the global route and the ECOs); global-route
       overflow and IR maps of the revision 3 top

Departures from the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Departure
     - Status
     - Reason
     - Covered by
   * - DP-1
     - Long resolution moved from the band into the tiles, and was later removed. It was first built in
       stage 3 of the tile, from the registered decoder entries of the 14 positions after it, which
       each tile passed west on a lateral bus (``np_out``, 182 bits across every channel).
     - taken, then removed
     - In the tile it needed no band bus and no stall cycle. When the sizing set the window at 15 it had
       no work left, so the resolution, the lateral bus, the long flags and the LONG counter were
       removed, and the tile went from 9,992 to 8,301 cells at synthesis.
     - ``+test=long``, tile sizing record in runs/
   * - DP-2
     - The resolver cost the block after a crossing stop two cycles (latency 9) up to run 031. Under
       the planned window of 11, a long instruction that crossed the block end was such a stop, and it
       cost one cycle more than the throughput statement allows for a long instruction.
     - closed in run 033
     - The resolver now works in the next block's stage 4, in one cycle from registers (the cut
       register, T6 and a copy of the block's first 14 bytes), so that block leaves in its cycle 7.
       Its worst path has 41 ps to spare at SS in run 034. See DR-12 to DR-15 and R3-1 to R3-7.
     - ``+test=crossing``, ``latency_cycles`` of ``+test=workload``, placed timing in the run record
       of runs 032 to 036
   * - DP-3
     - The output skid has one entry, not two.
     - taken
     - The registered stall also holds stage 6, so at most one block is in flight when ``dec_ready``
       falls.
     - ``+test=backpressure``, ``+test=random``
   * - DP-4
     - Stage 6 chains both halves once more on the hold copy for every block, instead of loading the
       output from the stage-5 result except after a mismatch.
     - taken
     - One output path for both cases. The stage-5 register keeps only the mismatch, the verified start
       and the entry, and a mismatch only corrects the next block's known entry.
     - placed timing of the top from T6 to the output register
