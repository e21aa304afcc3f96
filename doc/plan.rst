Shad-ILD specification
======================

Shad-ILD finds the instruction boundaries in a 64-byte block of x86-64 code every cycle. It decodes
64-bit mode only. Each cycle the fetch unit hands over a block, its address and the offset at which a
new stream enters it, and a few cycles later the decoder sends the same bytes to the decode queues with
a start mark and an end mark on every byte and four predecode bits at every start byte.

The block is built in ASAP7 for 900 MHz (``clk`` at 1.111 ns) at the slow corner (SS, 0.63 V, 100 C).
The top level ``ild_top`` holds eight copies of one hardened tile, ``ild_tile`` (instances
``u_tile0`` to ``u_tile7``, west to east), and a band of top-level logic along the south edge. Tile k
owns bytes 8k to 8k+7 of the block. Every tile length-decodes each of its eight byte positions and,
for each of the eight places where the instruction stream can enter it, works out which of its bytes
start an instruction and where the stream leaves it. The band chains these tile results across the
block. To do that in one cycle for 64 bytes, the chain is cut in two halves of 32 bytes. Cluster 0
chains tiles 0 to 3 for every possible entry, and cluster 1 chains tiles 4 to 7 from a guess of the
first start at or after byte 32, given by a small boundary predictor. A verifier checks the guess a
cycle later, and on a mismatch the output is built from the right start and the pipeline loses one
cycle.

Every position decoder reads a window of 15 bytes, the longest an instruction can be, so it decides
every length by itself. The statement of work calls this window the fast-path limit (``FAST_LIMIT``),
planned at 11 and accepted from 8 to 15, and it is set by the tile's size (see Floorplan). The sizing
runs put it at 15, which leaves no instruction longer than the limit and no need for a slow path. Only
an instruction that crosses out of a block whose successor had not arrived in time is left open, and a
resolver in the band finishes it while the next block is in stage 4, so that the next block still
leaves in its cycle 7.

The ports, the register map and every rule that a testbench checks at the ports are given in the
Shad-ILD interface specification. This document describes how the block works.

Pipeline
--------

The cycle of the fetch handshake is cycle 0. Stages 1 to 5 (A, B, D, T and S5) move together, and
stage 6 (R) moves with them unless the output skid holds it. The tiles keep their own results through
S5 and R in two plain copies of T, called T5 and T6. The tiles hold only data and clock gates. Valid
bits, addresses and all control state are in the band.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Stage
     - Work
   * - 0
     - fetch
     - ``fetch_valid`` and ``fetch_ready`` are high. The block is written into register A, or into the
       spare entry if A holds a block that does not move on.
   * - 1
     - A
     - Each tile holds its eight bytes in A. The band holds the address, entry and start bit. The wrap
       register holds the block's first 14 bytes for tile 7's lookahead.
   * - 2
     - B
     - Each tile's eight position decoders read 15 bytes each from B and the 14 bytes after the tile
       (``la_in``, passed west from tile to tile, with the wrap register behind tile 7). Each gives a
       length, or INCOMPLETE, and a predecode. The results are registered in D.
   * - 3
     - D
     - The tile chain gives, for each entry 0 to 7, the start marks of the tile's bytes and the exit.
       The results are registered in T.
   * - 4
     - T
     - Cluster 0 composes the exits of tiles 0 to 3 for every entry and registers the first start at or
       after byte 32 for entries 0 to 14 and for the block's own start entry. The predictor is read with
       the block's address hash. T is copied to T5.
   * - 5
     - S5
     - The verifier compares cluster 0's values with the guess and picks the result for the known
       entry. Cluster 1 chains tiles 4 to 7 from the guess to find where the block leaves, which becomes
       the known entry of the next block. The mismatch, the verified start and the entry are registered, and T5 is
       copied to T6.
   * - 6
     - R
     - The block's start marks are chained again on T6, tiles 0 to 3 from the entry and tiles 4 to 7
       from the verified start. End marks and predecode are formed and loaded into the output register
       (or the skid). After a registered mismatch, stages 1 to 5 stall for this cycle, the known entry
       of the next block is corrected and the predictor is written.
   * - 7
     - OUT
     - ``dec_valid`` and the ``dec_*`` outputs are driven from the output register.

A block without contention therefore leaves in cycle 7, whether or not its guess was wrong, and whether
or not the block before it ended in a crossing stop. The output register never loads before the compare that decides it has been
registered, so no block is sent twice.

T6 is the hold copy. It loads only when stage 5 passes a block on, so it keeps block N through every
stall of N, and it also serves the resolver with the last bytes of the block that left stage 5 most
recently: T6 loads again only when the next block leaves stage 5, and the resolver is done before that.

Length function
---------------

Every position decoder computes the same function of the bytes from its position on. It gives the
length (1 to 15) or INCOMPLETE, together with four predecode bits. The rules follow Intel semantics in 64-bit mode (Intel 64 and IA-32
Architectures Software Developer's Manual, Volume 2, chapter 2 and appendix A).

Prefixes
   The legacy prefixes are F0, F2, F3, 2E, 36, 3E, 26, 64, 65, 66 and 67, and REX is 40 to 4F. A run of
   any of these, in any order and number, counts into the length. A REX counts as REX only when it is
   the last byte of the run. REX.W is bit 3 of that byte. Operand size is changed by any 66 in the run,
   and address size by any 67.

Encodings and maps
   After the run, C5 starts a 2-byte VEX (C5 P0 opcode, map 0F), C4 a 3-byte VEX (C4 P0 P1 opcode) and
   62 an EVEX (62 P0 P1 P2 opcode). In 64-bit mode these bytes are always VEX or EVEX. The map comes from
   the low two bits of P0 (1 is 0F, 2 is 0F38, 3 is 0F3A), and 0 decodes as map 0F. Otherwise 0F 38
   selects map 0F38, 0F 3A selects map 0F3A, any other 0F selects map 0F, and any other byte is a
   one-byte opcode. Prefixes before VEX or EVEX count in the length and change nothing else.

ModRM, SIB and displacement
   With mod = 3 nothing follows the ModRM. With mod != 3 and rm = 4 a SIB follows. The displacement is 1
   byte for mod = 1, 4 bytes for mod = 2, and 4 bytes for mod = 0 with rm = 5 (RIP-relative) or with rm
   = 4 and SIB base = 5. An address size prefix does not change these sizes in 64-bit mode. For 0F 20 to
   0F 23 (MOV to and from control and debug registers) the mod field is ignored, so nothing follows the
   ModRM.

ModRM presence:

========================  ==================================================================
Map                       Opcodes with a ModRM byte
========================  ==================================================================
one-byte                  00-03, 08-0B, 10-13, 18-1B, 20-23, 28-2B, 30-33, 38-3B, 63, 69, 6B,
                          80, 81, 83, 84-8F, C0, C1, C6, C7, D0-D3, D8-DF, F6, F7, FE, FF
0F                        all except 05, 06, 07, 08, 09, 0B, 0E, 30-37, 77, 80-8F, A0, A1, A2,
                          A8, A9, AA, C8-CF
0F38, 0F3A                all
VEX, EVEX                 all except VEX map 0F opcode 77 (VZEROUPPER, VZEROALL)
========================  ==================================================================

Immediates, with the prefixes that change them:

==========  ===============================================================  ======  ========================================
Class       Opcodes                                                          Bytes   Changed by
==========  ===============================================================  ======  ========================================
ib          04, 0C, 14, 1C, 24, 2C, 34, 3C, 6A, 6B, 70-7F, 80, 83, A8,       1
            B0-B7, C0, C1, CD, E0-E7, EB, C6 with reg = 0 or ModRM F8
            (XABORT), F6 with reg = 0 or 1
iw          C2, CA                                                           2
iw + ib     C8 (ENTER)                                                       3
rel32       E8, E9, 0F 80-8F                                                 4       nothing (66 is ignored in 64-bit mode)
iz          05, 0D, 15, 1D, 25, 2D, 35, 3D, 68, 69, 81, A9, C7 with reg = 0  4       66 without REX.W makes it 2
            or ModRM F8 (XBEGIN), F7 with reg = 0 or 1
iv          B8-BF                                                            4       REX.W makes it 8, else 66 makes it 2
moffs       A0-A3                                                            8       67 makes it 4
0F ib       0F 70-73, 0F A4, 0F AC, 0F BA, 0F C2, 0F C4, 0F C5, 0F C6,       1
            0F 0F (3DNow!)
0F3A ib     every opcode of map 0F3A                                         1
VEX ib      VEX and EVEX map 0F3A, and map 0F opcodes 70-73, C2, C4-C6       1
==========  ===============================================================  ======  ========================================

Invalid opcodes
   The one-byte opcodes 06, 07, 0E, 16, 17, 1E, 1F, 27, 2F, 37, 3F, 60, 61, 82, 9A, CE, D4, D5, D6 and EA
   are invalid in 64-bit mode. They decode as one byte plus their prefixes, with no ModRM and no
   immediate.

Over-long rule
   The architectural limit is 15 bytes. If the prefixes alone reach 15 bytes, if a deciding byte lies at
   index 15 or beyond, or if the computed length exceeds 15, the length is 15 and the predecode is 0.
   Every byte sequence thus has a length from 1 to 15, and the chain always moves on.

Deciding bytes and INCOMPLETE
   The deciding bytes are the prefixes, the escape, VEX or EVEX bytes, the opcode, the ModRM and the SIB.
   Displacement and immediate bytes never decide anything. If a deciding byte within the 15 bytes is
   invalid (it belongs to a block that has not arrived), the result is INCOMPLETE. Otherwise the length
   is known. The decoder module also has a narrower window setting, below which it answers LONG for a
   deciding byte beyond its window, but the tiles and the resolver both use 15.

Predecode
   Four bits, ``{relative_branch, modrm_present, map[1:0]}``, where map 0 is the one-byte map and 1, 2 and
   3 are 0F, 0F38 and 0F3A (VEX and EVEX give their own map). ``relative_branch`` is set for 70-7F, E0-E3,
   E8, E9, EB, 0F 80-8F and C7 F8 (XBEGIN), in their legacy forms only, never VEX or EVEX. The predecode is 0 for INCOMPLETE and over-long results.

Examples:

==============================================  ======  ============================================
Bytes                                           Result  Why
==============================================  ======  ============================================
66 2E 0F 1F 84 00 00 00 00 00                   10      six deciding bytes, SIB, disp32
66 66 66 66 66 66 2E 0F 1F 84 00 00 00 00 00    15      eleven deciding bytes, all in the window
2E (11 times) 89 C0                             13      eleven prefixes, opcode, ModRM
2E (11 times) 89 C0, first 6 bytes valid        INC.    byte 6 is a deciding byte and invalid
2E (14 times) 62 F1 7C 48 10 04                 15      deciding bytes run past index 14
C4 E2 79 18 C0                                  5       VEX map 0F38, ModRM, no immediate
48 B8 followed by 8 bytes                       10      REX.W makes iv 8 bytes
==============================================  ======  ============================================

Tile
----

The tile is one module, hardened once and placed eight times in R0, so that each tile's west pins face
the east pins of its western neighbour across the channel. It has no parameter.

Register groups
   A and the spare hold the tile's eight bytes of the block in stage 1 and of the spare entry. B holds
   the bytes of stage 2. D holds, for each position, its length, an INCOMPLETE flag and its predecode,
   and the bytes. T holds, for each entry, the start marks and a 5-bit exit, and for each position its
   predecode, plus the bytes. Only the marks that can vary are kept: entry e always starts at byte e
   and never marks a byte before it. T5 and T6 are plain copies of T one and two stages later. Every
   group sits behind its own clock gate, enabled by the band's stage enables (``load_a``,
   ``load_spare``, ``load_b``, ``load_d``, ``load_t``, ``load_5``, ``load_6``), with ``a_from_spare``
   choosing what A loads.

Lookahead
   The decoder at position j of tile k reads the bytes up to 8k+j+14. The tile gets the 14 bytes that
   follow its last byte on ``la_in`` with a valid bit each, and sends west
   ``la_out = {la_in[47:0], B}`` with ``la_valid_out = {la_valid_in[5:0], 8'hFF}``. Each tile thus adds
   its own eight bytes and forwards six. Tile 7's ``la_in`` is the wrap register, whose bytes are valid
   only when the block in A continues the stream of the block in B.

Tile chain
   For each entry e (0 to 7) the tile starts at e, marks each start and steps by its length while the
   next start lies inside the tile. The exit is that next start counted from the tile's byte 0 (8 to 22,
   so it can skip the next tile), or 31 (STOP) when the chain meets an INCOMPLETE position, whose start
   is still marked. The marks of every entry come from the closure of the next-start relation, formed by
   three squarings.

Only bytes from 64 on can be invalid, so an INCOMPLETE position lies at byte 50 or later. A STOP is
therefore always the block's last instruction and crosses byte 63, and tiles 0 to 5 never stop.

Tile ports:

===================  =====  ==========  ===========================================================
Port                 Dir    Edge        Content
===================  =====  ==========  ===========================================================
``clk``              in     south       core clock, at the middle of the edge
``scan_en``          in     south       scan enable
``scan_in[3:0]``     in     south       four scan chains
``scan_out[3:0]``    out    south       tied to 0 in the RTL, stitched by the flow
``fetch_data``       in     north       the tile's eight bytes, byte j at [8j+7:8j]
``load_*``           in     south       stage enables, and ``a_from_spare``
``la_in``            in     east        14 bytes after the tile, byte i at [8i+7:8i]
``la_valid_in``      in     east        their valid bits
``la_out``           out    west        ``{la_in[47:0], B}``
``la_valid_out``     out    west        ``{la_valid_in[5:0], 8'hFF}``
``res4_exit``        out    south       T: exit of entry e at [5e+4:5e]
``res5_marks``       out    south       T5: the marks that can vary, mark j of entry e (j > e) at
                                        bit e(15-e)/2 + j-e-1 (28 bits)
``res5_exit``        out    south       T5: exits
``res6_marks``       out    south       T6: marks, as ``res5_marks``
``res6_exit``        out    south       T6: exits
``res6_predecode``   out    south       T6: predecode of position j at [4j+3:4j]
``res6_data``        out    south       T6: bytes
===================  =====  ==========  ===========================================================

Clusters and verifier
---------------------

Cluster 0 sits in the band under tiles 0 to 3. In stage 4 it walks the 32 entries from byte 31 down,
and each entry takes the result of the entry its tile exit lands on, which gives for every entry the
first start at or after byte 32 (32 to 46). Stage 5 only ever looks up entries 0 to 14 (a block that
continues the previous one) or the block's own start entry, so only those 16 values are registered.

The known entry of a block is its ``fetch_entry`` if it starts a stream, and otherwise the previous
block's exit less 64 (0 to 14). A one-hot register of 16 bits holds it: bits 0 to 14 for the entry of a
continuing block (or, with a stop flag beside them, the STOP position less 49), and bit 15 for a block
that starts a stream. It is written by the resolver after a crossing stop, set to bit 15 when a block
that starts a stream enters stage 5, written from cluster 1 when a block leaves stage 5, and corrected
in that block's stage 6 after a mismatch, in that order of priority.

In stage 5 the verifier at the west end compares each of the 16 registered values with the guess, and
the known entry then selects one compare result into the mismatch register. This is the path that the
architecture fixes at one cycle: the known-entry register in cluster 1, the band wiring
to the west end, and a 16-way AND-OR of single bits. Doing the compares first keeps the 4-bit compare
off that path. At the same time cluster 1 chains tiles 4 to 7 on T5 from the guess (or from the start
entry, when that is 32 or more). Its exit, less 64, or its STOP position, less 49, goes into the
known-entry register for the next block.

In stage 6 both halves are chained once more on T6, tiles 0 to 3 from the block's entry and tiles 4 to 7
from the verified start. In every chain of four tiles, the results of the third and fourth tile are
first composed for every entry into the third, straight from the registers, so the live chain only
runs through the first two tiles and then selects. These marks go to the output stage, so the output is right whether or not the
guess was. A mismatch only means that the next block's known entry, taken from the stage-5 chain, was
wrong. It is corrected from the stage-6 chain in the same cycle, while stages 1 to 5 stall. A block
whose entry is 32 or more has nothing to verify.

Predictor
---------

The predictor holds 256 entries of 4 bits in flops, each the first start at or after byte 32 less 32.
Every entry has its own clock gate, and reset clears all entries to 0. The index is an XOR fold of the
block address. With ``a = {6'b0, fetch_addr[63:6]}`` as a 64-bit value,

   index = a[7:0] ^ a[15:8] ^ a[23:16] ^ a[31:24] ^ a[39:32] ^ a[47:40] ^ a[55:48] ^ a[63:56]

The entry is read in stage 4 and registered into stage 5 with the block as its guess. A block that
starts a stream at entry 32 or more takes its entry as its guess instead. When a block with a mismatch
is taken by the output stage in stage 6, its entry is written with the verified value. A read and a
write of one entry in the same cycle return the old value, because the read is registered on the edge
that writes the entry. A write only happens in a stall cycle of stages 1 to 5, however, so no guess is
ever registered in a write cycle.

With a full pipeline this means that block N's guess includes the training of every block up to N-2,
and not that of N-1. When N-2 mismatches, its write stalls N in stage 4 for a cycle, and N reads the
written value on the next cycle. N-1 is written after N has left stage 4.

``CONTROL.predictor_enable`` = 0 makes every guess 32 and stops the training. The guess only affects
timing, never the marks.

Crossing stop and resolver
--------------------------

When a block M ends its chain on a STOP at position p (50 to 63), M leaves on time with its marks, with a
start at p and no end for that instruction. When M leaves stage 5, cluster 1 writes p less 49 into the
known-entry register with the stop flag set, and the same value into the cut register, which drives
only the resolver and keeps that load off the verifier's path. The cut register follows every write of
the known entry from cluster 1 (a block leaving stage 5, and the correction in stage 6), and it holds 0
whenever there is no STOP, so that the resolver's decoder stands still at full rate.

A STOP needs the wrap register to be invalid when M left stage 2, so no block continuing the stream was
in A then. Stages 2 to 5 move together and never close a gap, so the next block M+1 is at least two
stages behind M: it reaches stage 4 only after M has left stage 5, when the stop flag is already set.
A copy of a block's first 14 bytes (H) is taken from the wrap register as the block leaves stage 1, and
moves with the block through H2, H3 and H4 (336 flops) beside cluster 1, because M+1's own bytes lie in
tiles 0 and 1, 300 um away. Only a block that moves into an empty stage can follow a STOP, so each H
register loads only then, and not at all at full rate.

The resolver sits beside cluster 1. It works in a cycle in which

* the stop flag is set,
* stage 4 holds a block that continues the stream (its start bit, the one forced after flush or reset
  included, is 0),
* stage 5 is empty, and
* no mismatch is registered for the block in stage 6.

In that one cycle it cuts the 15-byte window from p out of M's bytes 49 to 63 (T6 of tiles 6 and 7,
which keep M until M+1 leaves stage 5) and M+1's first 14 bytes (H4), all from registers, decodes it with
a full-window decoder and writes the known entry p + length - 64, with the stop flag cleared. It also
writes the crossing instruction's predecode into a register of its own, and marks the known entry as
resolved. That mark travels with M+1 into stage 6, where the output stage takes M+1's carried predecode
from the resolver's register instead of from the register that the previous block's take loads. A block
waiting in stage 6 (behind the skid) therefore keeps its own carried predecode, and M+1 gets the right
one however long M waits.

With a gap of one cycle after M, M+1 is in stage 4 in cycle 6 (counted from M's handshake), which is
M's stage 6, and the resolver's write is in place when M+1 enters stage 5 in cycle 7. With longer gaps
it is done as soon as M+1 reaches stage 4. M+1 leaves in its own cycle 7 in both cases. The resolver is
placed and timed as one stage at the slow corner; the window cut must be done within about 200 ps of
the clock edge for the decode (about 680 ps) and the entry select to fit.

If M mispredicted, the stop flag from the stage-5 chain may be wrong. Stage 6 corrects the known entry
and the stop flag from the verified chain while stages 1 to 5 stall, and the resolver starts only when
no mismatch is registered, from the corrected stop, in the cycle after M is taken. M+1 loses only the
misprediction's cycle, like any block behind a misprediction. If the corrected chain has no STOP, the
resolver does nothing, and if only the corrected chain stops, it resolves that stop.

A block that starts a stream needs no resolver: it sets the known entry to its own start as it enters
stage 5, which also clears the stop flag, and the cut-off instruction of M then keeps its start mark
without an end mark or predecode. Such a block can follow M at once, since a start block leaves the wrap
register invalid. While it is in stage 5, the stage-6 correction after a mismatch of M is not written,
so that the start block keeps its own known entry and the flag stays clear. Flush and ``rst_n`` clear the stop flag. No stage-5 block can find
the stop flag set, since M+1 leaves stage 4 only in a cycle with no mismatch registered, which is a
cycle in which the resolver works. An assertion bound into every bench run of ``make mutant-proofs``
checks this. The INCOMPLETE counter counts
a resolved block when the output stage takes it, like MISPREDICTS, so a block that a flush drops
before then is not counted.

A STOP appears only when the next block had not arrived when M left stage 2 (a fetch bubble), so that
the bytes after M were invalid and the last instruction needed one of them to decide its length. With
the fetch link at full rate the wrap register always holds the next block's bytes, and no STOP occurs.

End marks and predecode placement
---------------------------------

The output stage, in stage 6, derives the end marks from the start marks and moves the predecode of a
crossing instruction to the next block. The last instruction of a block that crosses into the next
block has no end byte in its own block, so its predecode is held back and its start byte gets 0. With
the next block, if that continues the stream, the held predecode goes out in the four bits of the
crossing instruction's end byte, which is the only byte where the queues can rejoin the two parts. The
exact rules are in the Shad-ILD interface specification, section Decode link.

Stalls
------

Stages 1 to 5 stall together, and only on registered conditions, so that no stall fans out across the
block in the cycle in which it arises:

* a registered mismatch of the block in stage 6 (one cycle),
* a block waiting in the output skid, which also holds stage 6.

The resolver never stalls the pipeline.

The output register loads in every cycle in which ``dec_ready`` is high or ``dec_valid`` is low. A block
goes into the one-entry skid only when it arrives while ``dec_valid`` is 1 and ``dec_ready`` is 0, and
the skid's full bit stalls the pipeline from the next cycle. One entry is enough because that stall also holds stage 6, so at most one block is in
flight when ``dec_ready`` falls.

On the fetch side ``fetch_ready`` is a register. The block handshaken in the first cycle of a stall,
which the registered ready could not refuse, goes into the spare entry beside A, and ``fetch_ready``
falls while the spare is full. The wrap register has a spare copy for the same reason.

Flush
-----

``flush`` is registered at the west edge. The registered flush clears every valid bit at the end of the
cycle after ``flush`` (stages, A, spare, wrap, skid, output register and the stop flag), blocks the output
stage in that cycle and stops the predictor write. The first block after a flush is taken as the start
of a stream whatever ``fetch_start`` says. The rule for transfers around a flush is in the Shad-ILD
interface specification, section Flush.

Latency and throughput
----------------------

Latency is counted from the fetch handshake (cycle 0) to the first cycle of ``dec_valid``. A block
without contention leaves in cycle 7, with or without its own misprediction. Blocks behind a stall leave
correspondingly later.

What costs cycles:

=======================================================  ==============================================
Event                                                    Cost
=======================================================  ==============================================
misprediction                                            1 cycle, on the blocks behind it
instruction of any length inside the block               none (every decoder sees 15 bytes)
crossing stop (after a fetch bubble)                     none: the next block leaves in its cycle 7
misprediction of a block with a crossing stop            1 cycle on the blocks behind it
``dec_ready`` low                                        1 cycle per cycle low
=======================================================  ==============================================

With the fetch link at full rate the throughput is one block per cycle, less one cycle per
misprediction, which meets the statement of work with no instruction longer than the fast-path limit.
After a fetch bubble that leaves the last instruction of a block open, the resolver finishes that
instruction while the next block is in stage 4, at no cost to it. An earlier version resolved it in two
cycles once the next block had reached stage 5, so that block left in cycle 9 (run 031 and before).

Blocks with two stalls of their own left in cycle 8 under the first plan (a misprediction and a long
instruction, or two long instructions). Here such blocks leave in cycle 7, because no instruction is
long and a misprediction does not delay its own block. No block without contention leaves later than
cycle 7; a block behind a stopped block that also mispredicted leaves in cycle 8, and that cycle is the
misprediction's, counted as contention.

Worked example. A stream starts at address 0x4000 (``fetch_addr[63:6]`` = 0x100, index 0x01) at entry
0, with a cold predictor, so the guess is 32. Bytes 29 to 33 hold a ``call rel32`` (E8), so the first
start at or after 32 is 34. Block N+1 follows at once.

=====  ==================================================  ===========================================
Cycle  Block N                                             Block N+1
=====  ==================================================  ===========================================
0      handshake
1      A                                                   handshake
2      B: decoders                                         A
3      D: tile chains (tile 3 exits at byte 34)            B
4      T: cluster 0 gives 34 for entry 0, guess 32         D
5      S5: verifier compares 34 with 32, mismatch          T
       registered. Cluster 1 chains from 32 to a wrong
       exit.
6      R: stages 1 to 5 stall. Marks chained from 34,      S5 with a wrong known entry, held
       output loaded, known entry corrected, predictor
       entry 0x01 written with 2
7      OUT: ``dec_valid``                                  S5 again, with the right known entry
8      (no block on the link)                              R
9                                                          OUT: ``dec_valid``
=====  ==================================================  ===========================================

A later block N+2 with the same index reads the entry in cycle 7 (it was held in stage 4 during the stall)
and sees 2, so its guess is 34.

Clocks and resets
-----------------

``clk`` is the core clock (1.111 ns). ``reg_clk`` clocks the register port's front end (10 ns) and is
asynchronous to ``clk``. The request and acknowledge cross between the two as levels through
``ild_sync`` (two flops). The register fields are held still from before the request level reaches the
core until the acknowledge returns, and the read data from the acknowledge's rise until the core sees
the request level fall, so no other signal needs a synchronizer. The front end's acknowledge
synchronizer is reset by ``reg_rst_n``. The core's request synchronizer and its acknowledge level have
no reset, so that an access performed before a core reset keeps its acknowledge through it and is not
performed again. The acknowledge falls when the request level is seen low, which ``reg_rst_n`` ensures
at power-up. No access is performed while ``rst_n`` is low.

``rst_n`` and ``reg_rst_n`` are active low and synchronous to their own clocks, because no ASAP7 scan
flop has an asynchronous reset. ``rst_n`` clears every valid bit, ``fetch_ready``, the flush register,
the predictor, the counters, HOLD and CONTROL. Data registers have no reset. ``reg_rst_n`` clears the
front end's request level, ``reg_ack`` and its acknowledge synchronizer, and the front end loads neither
the register fields nor ``reg_rdata`` at an edge where ``reg_rst_n`` is low. The behaviour at the ports of
each reset alone is given in the Shad-ILD interface specification, section Resets.

In ``func`` mode ``clk`` runs at 1.111 ns and ``reg_clk`` at 10 ns. In ``shift`` mode both run at 10 ns,
``scan_en`` is 1 and every clock gate is open.

Clock gating
------------

Every register group whose load has an enable sits behind ``ild_clock_gate``, the wrapper of the ASAP7
latch-based gate ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``. That covers each stage of
the tiles and of the band, the spare entries, the wrap register, each predictor entry, each counter,
the output register (one gate per lane) and the skid. Only the valid bits and a few other control
registers, CONTROL, HOLD and the synchronizers run on the free clock.

Scan
----

Every flop is a scan flop (``SDFH``), swapped in after the floorplan and stitched by location after
global placement, in columns from west to east, each a serpentine a few rows high. The two clock
domains never share a chain, and no chain ends on the first stage of a synchronizer. Each chain holds at
most 700 flops.

===================  ============  ==============================================
Top ports            Clock         Chains
===================  ============  ==============================================
``scan_in[31:0]``    ``clk``       tile k's four chains at [4k+3:4k]
``scan_in[39:32]``   ``clk``       eight chains of the band
``scan_in[40]``      ``reg_clk``   the register port's front end
===================  ============  ==============================================

``scan_out`` has the same numbering. The RTL ties every ``scan_out`` to 0 (the tile's included), and the
flow connects them. Each tile has its four chain ports on its south edge. Run 008 stitched tile chains
of 262 flops on the earlier tile, band chains of 516 to 519 flops and a ``reg_clk`` chain of 45.

Floorplan
---------

The tiles sit in one row under the north edge, and the band runs along the south edge under all of
them. The data flow is vertical: fetch bytes enter a tile from the pins above it, its results leave its
south edge into the band, and the marked bytes leave the band's south edge under the same tile. Only
the lookahead buses (across the channels), the cluster chains, the known-entry path to the verifier,
the stage enables and the wrap bus run along the block. The wrap register takes bytes 0 to 13 from the
fetch pins over tiles 0 and 1 and feeds tile 7's lookahead pins at the east end. It sits in the band
where the placer puts it, near the middle, because a register with long wires on both sides fits best
there (run 003 held it at the east end and failed timing). A strip of rows between
the north edge and the tiles holds the repeaters of nets that run over the tiles.

The main sizes are derived as follows (``flow/outline.tcl`` holds the figures).

Tile area
   The placed tile area is its synthesized cell area times the growth from scan flops, taps, port
   buffers and repair (1.20 at first, 1.165 as measured at placement). The core is that area over the
   58% utilization. The plan expected 22,000 placed cells. The tile sizing runs in runs/ give 8,828
   cells (1,057 um2) at a window of 11 and 10,281 cells (1,203 um2) at 15, so the rule (placed tile
   nearest 22,000 cells) sets the window at 15. The long resolution, which finished instructions whose
   deciding bytes lay beyond a narrower window, then had no work left and was removed, and the tile
   now synthesizes to 8,301 cells. Its placed area, and with it the outline, is to be measured at the
   next floorplan run.

Band and strip height
   Both are set by horizontal tracks, not by cell area. M2, M4 and M6 give 1/0.036 + 1/0.048 + 1/0.064,
   about 64 tracks per um, of which we let signals use 70%, about 45 per um. The band's busiest cut
   carries about 600 wires, so it is 13.5 um (50 rows). The strip carries the 112 wrap bytes, the valid
   bit and one strap pair, about 123 wires, so it is about 3.0 um (11 rows).

Outline
   The width is 8 tiles, 7 channels of 8 um and two end margins of 8 um. The height is the tile plus the
   band, the strip, a 0.54 um halo on each side of the tile row and a 0.54 um die margin on each side.
   The tile's aspect ratio is the free variable. The tile floorplan tries every core width and keeps the
   one that brings the top nearest 7:1. Run 008, on a tile with a window of 11 and the long
   resolution, placed a tile die of 49.57 x 48.33 um at 57.4% utilization and a top die of
   468.56 x 66.96 um (7.00:1). The smaller tile of the 15-byte window will give a somewhat smaller
   outline. Since release 1.1 the tile's core is frozen at 45.036 x 41.850 um (die 46.116 x 42.930 um,
   top 440.91 x 62.91 um), so that an RTL change whose cell area moves the derived core keeps the
   chip's floorplan.

Channels
   The 8 um channels carry only the lookahead wires between facing pins, so their rows are removed. The
   limit is 10 um.

Pins
   At the top, fetch byte i and its eight bits sit on the north edge over lane i mod 8 of tile i/8, and
   the fetch control and address are spread over tile 0's lanes. Decode byte i (data, start, end and
   predecode) sits on the south edge under the same lane, with ``dec_valid`` and ``dec_addr`` under
   tile 0. ``clk`` and ``dec_ready`` are at the middle of the south edge, in the channel between tiles 3
   and 4. The west edge holds, from the south up, ``flush``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, the
   register port, ``scan_en`` and the scan pairs of the west half (tiles 0 to 3, the band's chains 32
   to 35 and the register port's chain). The scan pairs of the east half (tiles 4 to 7 and the band's
   chains 36 to 39) sit on the east edge beside the band, so that no chain crosses the whole block to
   its port. On the tile, byte j's pins sit over lane j on the
   north edge on M5, the results of entry, position or byte j under lane j on the south edge, the clock
   exactly at the middle of the south edge with the enables and scan beside it, and lookahead position
   i at the same height on the east and west edges on M4, so that facing pins line up across the channel.

Layers
   The tiles use M1 to M6 and the top M1 to M7, with signals routed from M2 up. M7 is vertical, so over
   the tiles it carries only north-south nets and the straps that connect M8 to the tiles' M6 pins. M8
   and M9 carry power only. Top nets longer than 100 um are held to M4 to M7 before the placement
   repairs, so that their buffering is priced on the thicker layers (run 006).

Power grid and IR drop
----------------------

The grid is fed from a 50 um bump array over the whole block. Bump centres lie at
(25 + 50i, 25 + 50j) um from the block's origin, VDD where i + j is even and VSS where it is odd. Each
bump feeds its own net's M9 straps inside the 20 um square under it, and only bumps whose square lies
inside the die count. A die less than 85 um tall therefore holds only the row at 25 um, over the lower
part of the tiles: 9 bumps, 5 VDD and 4 VSS, on the 468.56 um die of run 008. The grid must carry
the tiles' current from that single row, so the IR run of the top decides whether the outline needs
more height.

===========  ====================================================================================
Level        Grid
===========  ====================================================================================
tile         M1 and M2 rails on every other row boundary (0.54 um pitch), M5 straps 0.12 um wide
             and M6 straps 0.288 um wide at a 5.4 um pitch, supply pins on M6
top          the same rails; in the band M5 straps 0.216 um wide at a 4.86 um pitch, in the strip,
             the channels and the ends the same straps and M5 pairs 0.12 um wide at a 2.7 um pitch;
             M6 pairs in the middle of the strip and of the band, M7 straps 0.544 um wide at a
             5.4 um pitch over everything, M8 straps 2.0 um and M9 straps 1.6 um wide at an 8 um
             pitch, supply pins on M9
===========  ====================================================================================

The static IR limit is 3% at 1.25 times the power-virus load. The drop scales with the current, so that
is 2.4% at the virus load. The drops of the two levels add, so we share it out as 0.7% inside the tile
(from its M6 pins to its cells) and 1.7% at the top (from the bumps to the tile pins and to the band's
cells), on VDD and on VSS alike. Sign-off checks each level at the virus load against its share. The
virus is the testbench run ``+test=virus``, a byte stream that makes every position decoder change its
result every cycle, and the project shows that it draws more than ``+test=workload``. The virus run
ends with its stream, so that the power and IR checks see it at its full load, and the project's own
power checks take both runs over their streams alone. The top's M5, M7 and M8 straps were set closer
than the tile's for the repeater banks of the wrap bus in the north strip and for that load (run
records IR hot spots and Virus activity).

Every strap takes a width from its layer's width table (M5: 0.024, 0.12, 0.216, 0.312 um and up; M6
and M7: 0.032, 0.16, 0.288, 0.416, 0.544 um). The sign-off deck checks that rule only on short pieces,
so a long strap of another width would pass while illegal. In the band, the via stacks from the M2 rails
up to each M5 strap put a pad on an M4 track at every rail, so each strap column takes about two of the
twelve M4 tracks of its gcell column from the band's east-west traffic. The band therefore carries its
0.044 um of M5 per um for each net in 0.216 um straps every 18 rows instead of 0.12 um pairs every 10,
which leaves 44% fewer columns to cross. The strip, the channels and the ends keep the 0.12 um pairs
beside the wide straps for the repeater banks and the wrap register: with 0.312 um straps at 7.02 um
everywhere the placed top's drop reached 2.43% of VSS at the wrap register's gate. The narrow pairs are
a second grid pass, kept out of the band by an M5 obstruction that the grid step removes again.

Clock tree
----------

``clk`` enters at the middle of the south edge, and each tile's clock pin lies at the middle of the
tile's south edge, so the tiles and the band under them are eight equal columns. The top's trunk is a
balanced binary tree built by ``flow/clock_trunk.tcl`` before the tree step: a root buffer at the pin,
two half drivers, four quarter drivers and eight column drivers, all in one row two rows above the
band's south edge. Each branch point sits midway between its two children, so both see the same wire,
and each column driver sits under its tile's clock pin. The column drivers are sized by the number of
sinks under them (x12 over 48 sinks, else x8), the trunk's cells are kept from later repair, and its
nets take minimum width at twice the spacing on every layer, a rule from the width and spacing tables.
Clock nets that reach no register or tile pin are routed on M6 and M7, ahead of the signal nets. Where
the trunk's segments overlap (x = 274.6 to 301.7 um, under tile 5), three wires at twice the spacing
take six of the band's 232 M6 tracks.

The tree step then builds the tree below the trunk from the tiles' clock pins, with each tile's
insertion delay from its view, and the band's clock gates and registers, without looking at the data
paths. The columns do not carry equal loads: the west ones hold the predictor's 1,024 flops behind 256
gates, the register port and the counters, the east ones the resolver and the wrap register. The tree
step balances them by adding delay on the trunk's nets to the lighter columns, and it regroups the
band's sinks among the column drivers as it builds, so that a column driver's subtree is not the band
under its own tile. With the trunk's nets held as built, the step kept each column's sinks but left the band's
registers 107.5 ps apart at SS, against 26.7 ps for a tree from the pin alone, so the nets are left
open to it (run record Revision 3). On the routed top a clock ECO evens the trees out again on extracted wires, ahead of the
timing ECO. The trees are built from LVT buffers (x4 to x12).

The skew limit is 100 ps over every register of every tile and the band, measured on flat timing at each
corner. We budget 40 ps inside a tile's own tree and 60 ps for the top tree between the tile pins and
the band's registers, and the project aims at 45 ps over all registers at SS and at the eight tile pins
within 10 ps of each other. The port budgets count from the mean clock arrival at the port registers
(the reference arrival), so the registers on port paths must lie close to that mean, and the tiles'
registers, which take the fetch inputs directly, must not be later than it, or those inputs need hold
buffers.

Threshold voltages
------------------

Synthesis maps to RVT and LVT cells. SLVT cells are allowed only in repair, where timing needs them,
and at most 32% of the cells may be SLVT. After placement, run 008 had 10.0% SLVT cells in the tile and
11.1% at the top. The share is to be measured again on each routed level.

Revisions
---------

Revision 2 added FETCH_BUBBLES, a fifth 48-bit event counter at 0x08/0x09, and reads 32'h494C_4402 at ID
(Shad-ILD interface specification, sections Registers and Revisions). Nothing else changed at the ports,
and latency and throughput are those of release 1.1. It was built as a functional ECO on the routed top
of release 1.1, with patches to the RTL and testbench and a script that placed and routed the new logic
beside the register port (run record Revision 2 ECO).

The event is ``fetch_ready && !fetch_valid && stream_active``, taken from the nets behind the port
buffers of ``fetch_valid`` and ``fetch_ready`` and from the input stage's STATUS bit. It is registered
once, as MISPREDICTS is, by a flop that ``rst_n`` clears, so a reset cycle and the cycle after it count
nothing, which the reset rule allows since ``fetch_ready`` is 0 in a reset cycle. The counter is the
same as the other four: a register of 48 flops behind its own ``ild_clock_gate``, opened by
``!rst_n || (counters_enable && event)``, incremented by one and cleared by ``rst_n``. Its low word
joins the read multiplexer and HOLD's load at 0x08, and its high word reads HOLD at 0x09.

Revision 3 is the next base layout of ``ild_top``, built from RTL that holds revision 2's change, with
the same ports, registers and ID, the same pins, pin order and outline, and the tile of release 1.1. It
lays the band's grid out for its routing (section Power grid and IR drop) and builds the top's clock
trunk by script (section Clock tree). Sign-off's bench runs are revision 2's, with ``+test=bubbles``
in place of the second seed of ``+test=random``, which keeps the list at twelve. The carry of
FETCH_BUBBLES into bit 32 is in ``+test=carry``, since it needs the counter preset that only the
project's own bench has.

Verification
------------

The reference model (``model/ild_model.py``) implements the length function, the block marks, the
predictor and the cycle count of a full pipeline. The self-checking testbench of ``ild_top`` compares
every block on the decode link with its own model of this specification, checks the cycle in which each
block of a full-rate stream comes out, and checks the counters. Its runs:

========================  ==========================================================================
Run                       Content
========================  ==========================================================================
``+test=workload``        sustained workload at full rate, the throughput and activity run: the
                          project's own compiled code fetched as loops, each iteration a new stream
                          at the loop head, so that the predictor sees every block again
``+test=straight``        the same code as one straight stream that never returns to an address
``+test=virus``           the power-virus stream
``+test=long``            long prefix runs, the 15-byte NOP and directed long forms at every
                          position, with a continuing successor at once, after a gap, or a new
                          stream next
``+test=random``          random code, entries, gaps, flushes and ``dec_ready`` patterns
``+test=flush``           flushes at every offset into a stream, back to back and at random
``+test=redirect``        taken branches to every entry after blocks whose last instruction crosses
                          out
``+test=backpressure``    streams with mispredictions and crossing stops under every kind of
                          ``dec_ready``
``+test=predictor``       training, loops, mispredictions together with long prefix runs, and a
                          misprediction of a block that ends in a crossing stop
``+test=crossing``        blocks that end in a crossing instruction at each STOP position from 50
                          to 63, followed after gaps of 1, 2, 3 and 5 cycles by the next block; with
                          M mispredicted, M+1 mispredicted, a flush in each cycle around the
                          resolve, ``fetch_start`` at M+1, ``dec_ready`` low during the resolve and
                          across M's stage 6, and ``rst_n`` in mid-resolve
``+test=regs``            every address, CONTROL, STATUS, HOLD and the counters, and the rules for
                          requests that meet (interface specification, section Registers)
``+test=carry``           two counters preset just below 2^32 under traffic and read in both orders
                          across the carry; the preset reaches into the design, so this run is
                          built only into the project's own bench (``make bench``), not sign-off's
``+test=resets``          each reset alone, idle and in mid-handshake, under traffic, with an access
                          in the first cycle after it ends
``+test=bubbles``         FETCH_BUBBLES against the testbench's own count under
                          traffic with fetch gaps, ``dec_ready`` stalls, flushes and
                          ``counters_enable`` writes, each reset alone in mid-traffic with an access
                          in the first cycle after it, and ID
========================  ==========================================================================

Sign-off's bench is limited to twelve runs and takes all of these but ``+test=straight``,
``+test=carry`` and the second and third seeds of ``+test=random``, which ``make bench`` and ``make
mutant-proofs`` run as well.

The workload run prints ``latency_cycles`` (the longest latency of a block offered without
backpressure and not behind a misprediction, those behind a crossing stop included; goal 7),
``workload_excess_cycles`` (cycles beyond one per block and one per misprediction, goal 0) and
``max_latency_cycles`` (any block, no bound). The bench expects every block offered without
backpressure in the cycle that these rules give, after fetch gaps as well as at full rate. The figures
of every run are to be measured and are reported in runs/.

Sign-off draws 30 mutants at each level, and 20 more in the top's control logic. The bench catches all
30 of the tile's draw. Two of them (``adc al, imm8`` behind 11 prefixes, and ``vpextrw`` behind five
segment prefixes, both starting at a tile's last position) are caught only by the long run's directed
patterns of these forms. Of the top's draw it catches 26 of 30 and 19 of the 20 in control logic. The
five others change no output of the block, so no run can catch them. ``make mutant-proofs`` shows this
for all five by SAT proofs and assertions bound into every bench run, and the proofs' controls and the
assertions fail on broken copies (``make mutant-proofs-fails`` and the controls inside the proof
script). Mutant 8 has an inductive proof. The control and the predictor run beside a copy of both with
the mutant control, and the proof relates the two states: entry i of the original table is entry i xor
2 of the mutant's, and the index held in stage 5 or 6 differs in bit 1 while that stage holds a block.
One SAT run shows that a reset from a common state gives this relation, and another that every cycle
keeps it with equal outputs. Both controls must fail: a copy that flips only the write index, and a
table whose entry 5 resets to 1. The proof holds scan enable low, as every functional run does (a scan
shift can move a stale index into stage 6), models each clock gate as a register enable, and compares
the guess only while stage 5 holds a block. That the top reads the guess only then rests on the
wiring check in the script, which stops the proof when the top's use of the index or the guess
changes, not on SAT.

======  ==================================================  ================================================
Mutant  Change                                              Why no output changes
======  ==================================================  ================================================
3       tile 2's chain loses the term ``reach4[0][3] &&     a chain from position 0 to 6 that passes 3 also
        reach4[3][6]`` of ``reach8[0][6]``                  passes 2 or 4, or is four steps at most, so
                                                            another term holds; a SAT proof of the module
8       bit 1 of the predictor index is inverted (the       the read and the write of an entry use the same
        fold's ``a[63]`` term)                              index, so the table is the same table with its
                                                            entries renumbered, and every entry resets to 0;
                                                            an inductive SAT proof of the control and the
                                                            predictor
12      one bit of the verifier's ``upper_selected`` OR     the known entry never has more than one bit set;
        for entry 4 is held at 0                            SAT proofs of the chain and the resolver, and a
                                                            bench assertion at every verifier load
25      ``two_imm8`` of window byte 14 held at 0 in tile    only the candidate at byte 13 reads it, whose
        6's position 4 decoder (the 0F 70 to 73 compare)    ModRM lies past the window, so it is over-long
                                                            whatever its immediate; a SAT proof
105     a start block entering stage 5 no longer clears     the flag is then set under the start block, but
        the stop flag (control draw)                        the resolver needs stage 5 empty and the block's
                                                            own exit replaces the flag as it leaves; a bench
                                                            assertion that no stage-5 block has the flag set
======  ==================================================  ================================================

On the RTL of revisions 2 and 3 the draw has these five survivors and no other, with mutant 105
numbered 106 since the numbers of the control draw moved by one. The draw takes one mutant of the new
logic (94, ``stream_active`` held at 1 in the bubble event), which ``+test=flush`` catches. On release
1.4's RTL it also takes mutant 28, a constant of the rule for 0F 20 to 0F 23 inverted in the
candidate after a run of 12 prefixes in tile 3's position 7, which the decoder sweep of
``+test=long`` catches with the MOV forms behind 12 prefixes (15 bytes, over-long under the mutant).
