Shad-ILD interface specification
================================

``ild_top`` has two links on the core clock, the fetch link on the north edge and the decode link on the
south edge, a flush input, and a register port on its own clock. This document gives everything that is
seen at those ports. The length function that decides the marks and the predecode bits, and the cycle
counts of the pipeline, are given in the Shad-ILD specification (sections Length function, and Latency
and throughput).

All ``clk`` ports are sampled and driven at the rising edge of ``clk``, and a cycle is one ``clk``
period. A transfer happens on a link in a cycle in which its valid and its ready are both high. Every
output of the block comes from a register.

Ports
-----

North edge, fetch link (``clk``):

=====================  ====  ===========================================================================
Port                   Dir   Meaning
=====================  ====  ===========================================================================
``fetch_valid``        in    a block is offered
``fetch_ready``        out   the block can be taken
``fetch_addr[63:6]``   in    address of the block's byte 0, in 64-byte units
``fetch_entry[5:0]``   in    offset of the first instruction, used when the block starts a stream
``fetch_start``        in    the block starts a new stream at ``fetch_entry``
``fetch_data[511:0]``  in    the 64 bytes, byte i at [8i+7:8i]
=====================  ====  ===========================================================================

South edge, decode link (``clk``):

========================  ====  ========================================================================
Port                      Dir   Meaning
========================  ====  ========================================================================
``dec_valid``             out   a marked block is offered
``dec_ready``             in    the decode queues can take it
``dec_addr[63:6]``        out   ``fetch_addr`` of the block
``dec_data[511:0]``       out   the block's bytes, as fetched
``dec_start[63:0]``       out   bit i: byte i starts an instruction
``dec_end[63:0]``         out   bit i: byte i ends an instruction
``dec_predecode[255:0]``  out   four bits per byte, byte i at [4i+3:4i]
========================  ====  ========================================================================

West edge:

====================  ====  ===========  ==============================================================
Port                  Dir   Clock        Meaning
====================  ====  ===========  ==============================================================
``flush``             in    ``clk``      the back end discards the current stream
``rst_n``             in    ``clk``      core reset, active low, synchronous
``reg_clk``           in                 register port clock, asynchronous to ``clk``
``reg_rst_n``         in    ``reg_clk``  register port reset, active low, synchronous
``reg_req``           in    ``reg_clk``  access request (level)
``reg_write``         in    ``reg_clk``  1 for a write, 0 for a read
``reg_addr[5:0]``     in    ``reg_clk``  word address
``reg_wdata[31:0]``   in    ``reg_clk``  write data
``reg_ack``           out   ``reg_clk``  access done (level)
``reg_rdata[31:0]``   out   ``reg_clk``  read data, valid while ``reg_ack`` is high. After a write its value is free
``scan_en``           in                 scan enable, 0 in functional mode
``scan_in[40:0]``     in                 scan chain inputs
``scan_out[40:0]``    out                scan chain outputs
====================  ====  ===========  ==============================================================

``clk`` and ``dec_ready`` sit at the middle of the south edge. The scan chains are described in the
Shad-ILD specification, section Scan, and in the integration notes.

Fetch link
----------

A block is taken in a cycle with ``fetch_valid`` and ``fetch_ready`` both high. ``fetch_addr``,
``fetch_entry``, ``fetch_start`` and ``fetch_data`` must be valid in that cycle. Nothing is taken in any
other cycle, so the fetch unit may raise and drop ``fetch_valid`` as it likes. ``fetch_ready`` is a
register and never depends on ``fetch_valid`` in the same cycle.

A block with ``fetch_start`` = 1 starts a stream at ``fetch_entry`` (0 to 63). A block with
``fetch_start`` = 0 continues the stream of the block taken before it, and its ``fetch_entry`` is
ignored. The first block taken after a reset or a flush always starts a stream at its ``fetch_entry``,
whatever ``fetch_start`` says. A continuing block must hold the 64 bytes that follow the previous
block's.

``fetch_ready`` is 1 except in these cases:

* In every cycle that begins with a clock edge at which ``rst_n`` was sampled low. It is 1 again in the
  cycle that begins at the first edge at which ``rst_n`` is sampled high, and a block offered in that
  cycle is taken.
* While the spare entry is full. The decoder takes one block beyond its first stage while that stage is
  stalled (the block of the first stall cycle, which the registered ready cannot refuse). ``fetch_ready``
  falls in the cycle after that transfer and rises in the cycle after the first stage moves on.

No block that is taken is ever lost or sent twice, except as a reset or flush says below.

Decode link
-----------

``dec_valid`` and all ``dec_*`` outputs are registers. A block is sent in a cycle with ``dec_valid`` and
``dec_ready`` both high. While ``dec_valid`` is high and ``dec_ready`` is low, every ``dec_*`` output holds
still. ``dec_ready`` may change in any cycle and may be high while ``dec_valid`` is low. Each block taken
on the fetch link is sent exactly once, in the order taken, unless a reset or flush drops it.

``dec_addr`` and ``dec_data`` are the block's ``fetch_addr`` and ``fetch_data``.

The entry E of a block is its ``fetch_entry`` if it starts a stream. For a continuing block it is the end
of the instruction that crossed out of the previous block, less 64 (0 to 14). ``dec_start[i]`` is 1 for
E and for each byte reached from E by adding instruction lengths, up to byte 63. Every other bit is 0.

``dec_end[i]`` is ``dec_start[i+1]`` for i from 0 to 62, and ``dec_end[63]`` is 1 when an instruction ends
exactly at byte 63. The one exception is a block that starts a stream at E > 0, in which ``dec_end[E-1]``
is 0, because no instruction of the stream ends there. In a continuing block with E > 0,
``dec_end[E-1]`` is 1 and marks the end of the instruction that crossed in.

``dec_predecode`` holds ``{relative_branch, modrm_present, map[1:0]}`` of an instruction in the four bits of
one byte:

* at each start byte, the predecode of the instruction that starts there, except for the block's last
  instruction when it crosses into the next block, whose start byte gets 0,
* at byte E-1 of a continuing block with E > 0, the predecode of the instruction that crossed in from the
  previous block,
* 0 at every other byte.

A crossing instruction whose next block starts a new stream keeps its start mark and gets no end mark
and no predecode anywhere. An instruction that the length function makes over-long (15 bytes) has
predecode 0. Note that a predecode of 0 is also a normal value (a one-byte opcode with no ModRM, such as
90).

Example. A continuing block whose previous block ended with a 13-byte instruction at byte 58 has E = 7.
It has ``dec_start[7]`` = 1, ``dec_end[6]`` = 1 and the crossing instruction's predecode in
``dec_predecode[27:24]``. The previous block had ``dec_start[58]`` = 1, ``dec_predecode[235:232]`` = 0 and
no end mark after byte 57.

Backpressure
------------

When ``dec_ready`` is low, the block on the link waits and the block already on its way into the output
register goes into a one-entry skid buffer. From the next cycle the pipeline stalls until the skid has
emptied, and the fetch link stops taking blocks once its spare entry is full. Every cycle with
``dec_valid`` = 1 and ``dec_ready`` = 0 costs one cycle of throughput and no more.

Redirects
---------

A taken branch is sent as a block with ``fetch_start`` = 1 at the target's entry. It needs no flush and
costs no cycle. The last instruction of the block before it, if it crossed out of that block, keeps its
start mark and gets no end mark and no predecode. The new block has no crossing-in end mark or predecode,
and INCOMPLETE does not count the cut-off instruction.

Flush
-----

Let ``flush`` be high in cycle t. Every transfer on either link up to and including cycle t+1 belongs to
the stream before the flush, and the decoder drops every block it holds at the end of cycle t+1:

* A block taken on the fetch link in cycle t+1 or earlier and not yet sent is dropped.
* A block may still be sent on the decode link in cycles t and t+1. It belongs to the old stream, and the
  decode queues must discard it. From cycle t+2, ``dec_valid`` is 0 until a block of the new stream comes
  out.
* ``fetch_ready`` is 1 in cycle t+2, and the new stream can start in cycle t+2 or later. Its first block
  starts a stream whatever ``fetch_start`` says.

When ``flush`` is high for several cycles, each of them acts in this way, so the last one decides.
``flush`` does not touch the register port, the counters, CONTROL or the predictor's entries.

Register port
-------------

The register port is a four-phase handshake on levels, in the ``reg_clk`` domain:

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
2. The block performs the access in the core domain and raises ``reg_ack``. After a read ``reg_rdata``
   is valid and stable from then on, until the next access raises ``reg_ack``.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack`` at the next ``reg_clk`` edge. A new request may then be raised.

The master must hold ``reg_write``, ``reg_addr`` and ``reg_wdata`` still from the rise of ``reg_req``
until it sees ``reg_ack``, and must not drop ``reg_req`` before that. The fields of an access that
``reg_rst_n`` cuts need be held only until the reset, since the core performs it with the fields of the
edge that started it. The block starts an access only
when ``reg_ack`` is low and it has seen the core's acknowledge level fall from the previous access, so a
request raised early simply waits. With the nominal clocks ``reg_ack`` rises three ``reg_clk`` cycles
after the edge that starts the access, but the master must wait for it rather than count.

Registers are 32 bits wide at word addresses:

=========  ==================  ======  ====================================================================
Address    Name                Access  Content
=========  ==================  ======  ====================================================================
0x00       ID                  RO      32'h494C_4402 in revisions 2 and 3, 32'h494C_4401 in revision 1
0x01       CONTROL             RW      bit 0 ``counters_enable`` (reset 1), bit 1 ``predictor_enable``
                                       (reset 1), other bits read 0
0x02       STATUS              RO      bit 0: a stream is active (a block has been taken since the
                                       last reset or flush cleared this bit), bit 1: the decoder holds
                                       a block (any stage, the skid, or ``dec_valid``)
0x03       HOLD                RO      bits 15:0 hold bits 47:32 of the counter whose low word was read
                                       last, bits 31:16 read 0
0x04/0x05  BLOCKS low/high     RO      transfers on the decode link
0x06/0x07  MISPREDICTS         RO      blocks whose guess was wrong
0x08/0x09  FETCH_BUBBLES       RO      cycles with ``fetch_ready`` = 1, ``fetch_valid`` = 0 and
                                       STATUS bit 0 = 1 (revisions 2 and 3). Revision 1: unmapped, read 0
0x0A/0x0B  INCOMPLETE          RO      crossing stops finished by the resolver
0x0C/0x0D  BACKPRESSURE        RO      cycles with ``dec_valid`` = 1 and ``dec_ready`` = 0
0x0E-0x3F  (unmapped)          RO      read 0
=========  ==================  ======  ====================================================================

A write to any address but CONTROL is ignored, and a write to CONTROL takes only ``reg_wdata[1:0]``.

The counters are 48 bits wide and wrap. Only ``rst_n`` clears them, and a read never does. They count
only while ``counters_enable`` is 1. MISPREDICTS counts a block when it reaches the output stage, so a
block that a flush then drops stays counted. INCOMPLETE counts only crossing stops whose next block
continues the stream, and counts each one in the same way, when that next block reaches the output
stage.

FETCH_BUBBLES counts the core cycles in which the decoder could take a block of a running stream and the
fetch unit offers none: ``fetch_ready`` is 1, ``fetch_valid`` is 0 and STATUS bit 0 is 1 in that cycle.
STATUS bit 0 rises in the cycle after a fetch transfer. It is 0 in every cycle that begins at an edge
where ``rst_n`` is sampled low and from cycle t+2 of a ``flush`` raised in cycle t (see Flush), until the
next transfer. A cycle of a reset or of the flush's drop is therefore never counted, and neither is a
gap before the first block after them. The event is registered before it is counted, which the rules
below allow for: an event of the cycle in which a CONTROL write or a reset acts follows the same rules
as those of the other counters.

A read of a low word (0x04, 0x06, 0x08, 0x0A or 0x0C) returns bits 31:0 of the counter and, in the same
core cycle, copies its bits 47:32 into HOLD. A read of a high word (0x05, 0x07, 0x09, 0x0B or 0x0D)
returns HOLD, not the counter. To read a 48-bit value, read its low word and then its high word with no other low-word read
between them. The pair is then a snapshot of one instant.

Revisions
---------

Revision 3 is the current design. Its ports, links, registers, latency and throughput are those of
revision 2, and it reads the same ID, because ID names the register map and the map did not change.
Revision 3 is a new layout of the top, built from RTL that holds revision 2's change, where revision 2
was that change made on revision 1's routed top. Revision 2 differs from revision 1 at two registers and
nowhere else.

=========  ======================  ======================================  ==========================
Address    Revision 1              Revision 2                              Revision 3
=========  ======================  ======================================  ==========================
0x00       ID 32'h494C_4401        ID 32'h494C_4402                        as revision 2
0x08/0x09  unmapped, read 0        FETCH_BUBBLES low/high                  as revision 2
=========  ======================  ======================================  ==========================

Software tells revision 1 from the later ones by ID, and needs no change between revisions 2 and 3. In
revision 1 the pair 0x08/0x09 was kept free, first for a count of instructions longer than the
decoders' window, of which a 15-byte window leaves none, so the other counters kept their places.
In revision 1 a read of 0x08 leaves HOLD as it was.

Resets
------

Both resets are synchronous and active low. ``rst_n`` returns the core domain to its reset state:
every block held is dropped, and the predictor's entries, the counters, HOLD and CONTROL (to 3) are
reset. ``reg_rst_n`` returns the register port's front end to idle.

``rst_n`` alone

* Let e be the first edge at which ``rst_n`` is sampled low. Transfers in the cycle that ends at e take
  place as usual, and a fetch block taken then is dropped. In every cycle that begins at an edge where
  ``rst_n`` is sampled low, ``fetch_ready`` and ``dec_valid`` are 0.
* A register access that the front end has started but the core has not yet performed waits, with
  ``reg_ack`` low, until the core leaves reset. It is then performed once, on the reset state.
* If the core had performed the access before e but ``reg_ack`` had not yet risen, the core keeps its
  acknowledge level through the reset until it sees the request level fall. ``reg_ack`` then rises once,
  with the data of that access, and a write is undone by the reset. Software that writes CONTROL around
  a core reset reads it back.
* An access whose ``reg_ack`` has risen is complete, and a core reset does not perform it again.
* A request raised in the first ``reg_clk`` cycle after the reset ends, or still pending then, is
  performed once and acknowledged as usual.

``reg_rst_n`` alone

* While ``reg_rst_n`` is sampled low, ``reg_ack`` is 0 and ``reg_req`` is ignored. ``reg_rdata`` keeps its
  last value.
* An access whose request the front end had raised towards the core before the reset is performed by the
  core exactly once, and no ``reg_ack`` is given for it. The front end holds its request level for at
  least one ``reg_clk`` period, which is long enough for the core to see it, and the core drops its
  acknowledge when it sees the level fall.
* An access whose request the front end had not yet raised is not performed.
* If ``rst_n`` is asserted as well, the cut access is performed once after the core reset or not at all:
  the outcome is free.
* A ``reg_req`` that is high at the first edge at which ``reg_rst_n`` is sampled high starts a new access
  at that edge. A master that keeps its request through the reset therefore has the access performed a
  second time, and this time acknowledged. A request raised in the first cycle after the reset is
  performed once and acknowledged as usual.
* The core side keeps running, so the links, the counters and CONTROL are untouched.

These rules rely on ``clk`` being much faster than ``reg_clk`` (1.111 ns against 10 ns). The core sees a
request level that has fallen within three ``clk`` cycles, well inside the one ``reg_clk`` period for
which a reset keeps the level low, so an old acknowledge is never taken for a new access. A reset never
invents an access: the core performs one only while a request level from the front end is high.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or resource, or says that
the order is free, and names the testbench run that checks it. A cycle of a block is counted from its
fetch handshake, as in the Shad-ILD specification (section Latency and throughput).

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Case
     - Outcome
     - Checked by
   * - Predictor read and write of one entry in the same cycle
     - The read returns the old value. A write happens only in a cycle in which stages 1 to 5 stall,
       so no guess is taken in that cycle. In a full pipeline block N's guess sees the training of
       blocks up to N-2 but not of N-1 (Shad-ILD specification, section Predictor).
     - ``+test=workload`` and ``+test=predictor``: the cycle of every block and MISPREDICTS
   * - Register write and counter increment in the same cycle
     - Counters cannot be written, so a write to a counter address is ignored and the increment takes
       place. A write to CONTROL takes effect at the end of the core cycle that performs it, and an
       increment in that cycle follows the old ``counters_enable``.
     - ``+test=regs``: counter addresses written under traffic, then every count compared. Also
       ``+test=bubbles`` also writes 0x08 and 0x09 under traffic with fetch gaps
   * - Events during a write of ``counters_enable``
     - Events before the rise of ``reg_req`` follow the old value, and events after the rise of
       ``reg_ack`` the new one. Events in between may follow either: the order is free.
     - ``+test=regs``: BLOCKS stopped and started again under traffic lies within these bounds.
       ``+test=bubbles``: FETCH_BUBBLES stopped and started again under traffic with gaps
   * - Read of a counter in the cycle it increments
     - The read returns the value before the increment, and HOLD gets the upper bits of the same
       value. The increment is not lost. Events while the access is in progress may or may not be
       included: the order is free.
     - ``+test=carry``: reads against the counts at the request and at the acknowledge. Also
       ``+test=bubbles``, every FETCH_BUBBLES read against the testbench's count
   * - Carry into bit 32 between the reads of a counter's two words
     - The high word returns HOLD, which the low-word read loaded in the same cycle as its value, so a
       low read followed by a high read gives one 48-bit value even when the counter carries between
       them. A high word read first returns what the last low-word read left in HOLD, whichever
       counter that was.
     - ``+test=carry``: low then high, high then low, and HOLD, around the carry of BACKPRESSURE and
       BLOCKS, and of FETCH_BUBBLES
   * - ``rst_n`` and a counter event in the same cycle
     - The reset decides: every counter reads 0 after it and counts only events of the cycles that
       begin at or after the first edge at which ``rst_n`` is sampled high.
     - ``+test=resets`` and ``+test=crossing``: counters read after each reset. Also
       ``+test=bubbles``, each reset alone in mid-traffic with an access in the first cycle after it
   * - CONTROL write while traffic runs
     - The marks, ends, predecode and order of every block are unaffected. ``predictor_enable``
       changes only which guess later blocks get and whether they train the predictor, so only the
       cycle count and MISPREDICTS depend on when the write lands, which is free within the access.
     - ``+test=regs`` (both bits written under traffic) and ``+test=resets``: every block's marks
   * - Flush in the same cycle as a fetch transfer
     - The block belongs to the old stream and is dropped, as is a block taken in the cycle after the
       flush.
     - ``+test=flush``: the fetch unit offers blocks in both cycles, and none of them comes out
   * - Flush in the same cycle as a decode transfer
     - The transfer takes place, belongs to the old stream and is counted in BLOCKS. So does a transfer
       in the cycle after the flush. The queues discard both. ``dec_valid`` is 0 from the second
       cycle after the flush.
     - ``+test=flush`` and ``+test=random``: the blocks of both cycles, BLOCKS, and ``dec_valid``
   * - Flush during fetch gaps
     - ``flush`` does not touch FETCH_BUBBLES. STATUS bit 0 falls in cycle t+2 of a flush raised in
       cycle t, so gaps from t+2 until the next transfer are not counted, while gaps up to t+1 are.
     - ``+test=bubbles``: flushes with gaps on both sides, FETCH_BUBBLES read after each
   * - Flush around the resolve of a crossing stop
     - The resolver finishes the instruction in the next block's cycle 4, and INCOMPLETE counts it when
       that block reaches the output stage in its cycle 6 (later if a stall holds the block). A flush
       raised in that cycle 6 or later leaves the count, even if the block is then dropped. A flush
       raised earlier drops the block first, and the stop is not counted. The first block after the
       flush starts a stream, so it has no crossing-in end mark or predecode.
     - ``+test=crossing``: a flush in each cycle from 2 before to 3 after the resolve, INCOMPLETE read
       after each
   * - Flush while the skid is full
     - Both the skid's block and the output register's block are dropped at the end of t+1.
     - ``+test=flush`` with ``dec_ready`` low, and ``+test=random``
   * - Flush and ``rst_n`` in the same cycle
     - The reset decides. It has every effect of a flush.
     - ``+test=crossing``: a flush in the first cycle of ``rst_n``, just before a resolve
   * - ``rst_n`` in mid-traffic
     - As in Resets above. Blocks in flight are dropped, and the first block after the reset starts a
       stream.
     - ``+test=resets``, and ``+test=crossing`` with ``rst_n`` around the resolve
   * - ``rst_n`` or ``reg_rst_n`` during a register access
     - As in Resets above, which gives for each reset alone whether the access is performed before or
       after it, and that ``reg_ack`` rises at most once for it.
     - ``+test=resets``
   * - Two register accesses
     - They cannot meet: the handshake orders them.
     - (none needed)
