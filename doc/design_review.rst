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
     - Request and acknowledge cross as levels through ``ild_sync``, each reset by its own domain, and
       a new request waits for the acknowledge level at 0.
     - ``+test=resets`` (each reset alone, idle and in mid-handshake, then an access in the first cycle
       after it), ``+test=regs``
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
       misprediction does not delay its own block, so no block has two stalls of its own. Only a block
       behind a crossing stop leaves later, in cycle 9 (see the departures below).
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
     - The resolver costs the block after a crossing stop two cycles (latency 9). Under the planned
       window of 11, a long instruction that crossed the block end was such a stop, and it cost one
       cycle more than the throughput statement allows for a long instruction.
     - open, after fetch bubbles only
     - The resolver needs one cycle to cut the window from the two blocks and one to decode it with a
       full 15-byte decoder. Doing both in one cycle was not attempted. With the 15-byte window a
       crossing stop only follows a fetch bubble, which the throughput statement does not cover.
     - ``+test=long`` (successor after a gap), ``+test=predictor``, ``workload_excess_cycles``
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
