.. ============================================================================
.. interface.rst : ports, words, ring frames and registers
.. ============================================================================

===================================
Gerenuk-CPE Interface Specification
===================================

1 Overview
==========

Gerenuk-CPE reads a CTU's luma split map on its west port and the CTU's
chroma and downsampled luma samples from the SoC's CTU source buffer on its
two north read ports. It sends the chroma leaf decisions of each CTU on its
east port. Its register set is written and read over the register ring on
its south edge. The rules that turn the inputs into decisions are in the
functional specification. This document gives what is seen at the ports and
registers, and what the SoC must do.

2 Ports
=======

The ports are listed in the next table. All ports except the ring, the
resets and scan chain 15 are synchronous to ``clk``.

.. table:: Ports

   ===================  =====  =====  ==========  ==========================================
   port                 dir    bits   clock       function
   ===================  =====  =====  ==========  ==========================================
   clk                  in     1                  core clock, 1.0 GHz
   rst_n                in     1      async       core reset, active low
   ring_clk             in     1                  ring clock, 100 MHz, asynchronous to clk
   ring_rst_n           in     1      async       ring reset, active low
   src_c_re             out    1      clk         chroma read enable
   src_c_addr           out    10     clk         {slot, component, block row, block column}
   src_c_rdata          in     160    clk         chroma block, one cycle after the read
   src_y_re             out    1      clk         luma read enable
   src_y_addr           out    9      clk         {slot, block row, block column}
   src_y_rdata          in     160    clk         downsampled luma block, one cycle after the read
   lmap_valid           in     1      clk         luma map word valid
   lmap_ready           out    1      clk         luma map word accepted when both are high
   lmap_data            in     32     clk         luma map word
   dec_valid            out    1      clk         decision word valid
   dec_ready            in     1      clk         decision word accepted when both are high
   dec_data             out    34     clk         decision word
   dec_last             out    1      clk         last word of a CTU (the total word)
   ring_in              in     8      ring_clk    ring bytes from the upstream node
   ring_out             out    8      ring_clk    ring bytes to the downstream node
   scan_en              in     1      clk         scan shift enable, 0 in functional mode
   scan_in              in     16     clk         scan chain inputs, bit 15 on ring_clk
   scan_out             out    16     clk         scan chain outputs, bit 15 on ring_clk
   ===================  =====  =====  ==========  ==========================================

3 North Read Ports
==================

The SoC's source buffer holds two CTU slots. Slot s holds, for one CTU, the
64x64 Cb and Cr samples and the 64x64 downsampled luma samples, in 4x4
blocks. A read with ``src_c_re`` high at a rising edge of clk presents
``src_c_addr`` and expects the block on ``src_c_rdata`` at the next rising
edge. ``src_y_re`` and ``src_y_addr`` work alike. The data are don't care in
any cycle that follows one without a read.

.. table:: Read addresses

   ===========  ========  ==========================================
   port         bits      field
   ===========  ========  ==========================================
   src_c_addr   [9]       slot
   src_c_addr   [8]       component, 0 Cb, 1 Cr
   src_c_addr   [7:4]     block row (y / 4)
   src_c_addr   [3:0]     block column (x / 4)
   src_y_addr   [8]       slot
   src_y_addr   [7:4]     block row
   src_y_addr   [3:0]     block column
   ===========  ========  ==========================================

Sample i (0 to 15) of a block is at row i / 4 and column i mod 4 of the block,
on bits [10i+9 : 10i], unsigned. The luma block holds the downsampled luma
sample co-located with each chroma sample.

The block reads only blocks that lie inside the picture, and only from the
slot of the CTU it evaluates. The order and number of reads are not
specified. The slot of a CTU is bit 0 of its sequence number (section 7).

The SoC must fill the slot of a CTU completely before it offers the first
luma map word of that CTU, and must leave the slot unchanged until the
block has transferred the CTU's total word (``dec_last``). Because the map of
CTU s+1 can be accepted while CTU s is evaluated, the SoC fills slot s+1 while
the block reads slot s.

4 West Port: Luma Map
=====================

A CTU's luma map is 256 words, one per unit, in unit raster order (unit
index 16 uy + ux). A word is transferred at a rising edge of clk at which
``lmap_valid`` and ``lmap_ready`` are both high. ``lmap_valid`` may fall
before its word is transferred, and ``lmap_data`` is ignored while
``lmap_valid`` is low. The next table gives the word.

.. table:: Luma map word

   =========  ============  ==================================================
   bits       field         meaning
   =========  ============  ==================================================
   [1:0]      q_minus_1     quad depth of the luma node over the unit, minus 1
   [4:2]      b             binary depth of that node
   [10:5]     dir           dir[k] at bit 5+k, direction at binary level k: 0 HOR, 1 VER
   [11]       below         the luma node is split below unit granularity
   [18:12]    mode          luma intra mode, 0 planar, 1 DC, 2 to 66 angular
   [19]       ctu_start     first word of a CTU
   [20]       pic_start     first word of a picture (with ctu_start)
   [31:21]    reserved      ignored
   =========  ============  ==================================================

The loader counts the words of a CTU. Word 0 must have ctu_start set. Words 1
to 255 must have ctu_start and pic_start clear. A word with pic_start set and
ctu_start clear is never correct. When a word breaks these rules, the loader
sets FRAME_ERROR, drops the CTU that it was loading, and then starts a new CTU
with this word if its ctu_start is set, or drops words until one with
ctu_start set arrives. A dropped CTU gets no sequence number and is never
evaluated. While the loader drops words after an error, a word with pic_start
set and ctu_start clear sets FRAME_ERROR again, and other dropped words do
not. Words dropped after a core reset (section 8.1) never set it.

A CTU whose first word has pic_start set is CTU (0, 0) of a new picture.
Otherwise a CTU is the next in raster order after the previous CTU: cx rises
by 1, and after the last CTU of a row (cx + 1 >= ceil(Wc / 64), Wc of the
next CTU's working set) the next CTU is (0, cy + 1). The picture size is that
of the working set of the CTU.

``lmap_ready`` is low while clk's logic is in reset, and while both luma map
banks hold CTUs that are not yet fully evaluated. The loader accepts and drops
words at full rate while it drops words.

5 East Port: Decisions
======================

A word is transferred at a rising edge of clk at which ``dec_valid`` and
``dec_ready`` are both high. For each CTU the block sends its leaf words in
coding order, then the total word with ``dec_last`` high. Words of one CTU are
never interleaved with those of another, and CTUs come out in sequence order.
``dec_valid`` may fall between words. ``dec_data`` and ``dec_last`` hold while
``dec_valid`` is high and ``dec_ready`` low.

.. table:: Leaf word (dec_last low)

   =========  ============  ==================================================
   bits       field         meaning
   =========  ============  ==================================================
   [33]       kind          0
   [32:29]    x             x0 / 4 inside the CTU
   [28:25]    y             y0 / 4 inside the CTU
   [24:23]    width         log2(w) - 2
   [22:21]    height        log2(h) - 2
   [20:19]    mode          0 planar, 1 DC, 2 DM, 3 LM
   [18:12]    dm_mode       the leaf's DM angular mode, 2 to 66
   [11]       inherited     1 for an inherited leaf, 0 for a searched one
   [10:0]     reserved      0
   =========  ============  ==================================================

.. table:: Total word (dec_last high)

   =========  ============  ==================================================
   bits       field         meaning
   =========  ============  ==================================================
   [33]       kind          1
   [32:24]    sequence      bits [8:0] of the CTU's sequence number
   [23:0]     total         the CTU total cost
   =========  ============  ==================================================

``dec_valid`` is low while clk's logic is in reset.

6 Register Ring
===============

6.1 Bytes and Frames
--------------------

The ring carries one byte per ring_clk cycle. Between frames it carries IDLE
(0x00). A frame starts with START (0xA5) and then gives its length. The node
reads every byte after the length byte as frame content, so content bytes may
take any value, including 0x00 and 0xA5.

.. table:: Frame bytes

   ======  =========  ===========================================================================
   byte    name       content
   ======  =========  ===========================================================================
   0       START      0xA5
   1       LENGTH     number of bytes that follow, 7 for every access frame
   2       DEST       node address
   3       OP         0 enumerate, 1 write, 2 read
   4       REG        register index
   5       DATA_LO    data bits [7:0]
   6       DATA_HI    data bits [15:8]
   7       STATUS     bit 0 DONE, bit 1 REFUSED, ORed into the arriving byte by the addressed node
   8       CHECK      0xFF minus the 8-bit sum of bytes 1 to 7
   ======  =========  ===========================================================================

A frame that starts outside a frame (the node reads START where it expects a
new frame) is forwarded whole, with every byte delayed by the same number of
ring_clk cycles (the forwarding latency, 8 cycles). Bytes outside frames that
are not START leave as IDLE. A frame whose LENGTH is not 7 is forwarded
unchanged and never answered. The node changes only the frames that it
answers, and then only DATA_LO, DATA_HI, STATUS and CHECK, whose value it
recomputes.

6.2 Addressing
--------------

After a ring reset a node has no address. An enumerate frame (OP 0) is
answered by every node, addressed or not: the node takes DATA_LO as its
address, and forwards the frame with DATA_LO increased by 1 and DONE set. The
host therefore sends one enumerate frame with DATA_LO = 0 around the ring, and
the two copies of the block take addresses 0 and 1. A node with an address
answers write and read frames whose DEST equals its address. A node without an
address answers only enumerate frames.

6.3 Accesses
------------

A write or read frame addressed to the node is carried to the clk domain by a
request and acknowledge handshake. Its data are held stable until they are
acknowledged. The node answers it in place:

- DONE: the access completed before STATUS left the node. For a read, DATA_LO
  and DATA_HI carry the register value.
- REFUSED: the access was not taken. This happens when ``rst_n`` has been low
  for at least three ring_clk cycles at the frame's OP byte, when clk's logic
  is in reset as the access reaches it (a read one ring_clk cycle after OP, a
  write after CHECK), when an earlier handshake is still open, or when the
  acknowledge does not arrive in time. The host must repeat the access.

The node sees ``rst_n`` up to three ring_clk cycles late. A frame whose OP
byte arrives less than three ring_clk cycles after ``rst_n`` falls can still
be taken. It is then REFUSED only if its access meets the reset, and a write
taken this way takes effect after the release. A frame whose OP byte arrives
less than three ring_clk cycles after ``rst_n`` rises can be REFUSED.

A write frame, and a read frame answered REFUSED, leave with DATA_LO and
DATA_HI unchanged.

At the rated clocks the acknowledge always arrives in time. An access frame
that follows a write frame to the same node needs at least two IDLE bytes
between them, or it can be REFUSED. A frame that follows a read frame needs
no gap. A write refused for a late acknowledge may still take effect when
its handshake completes.

Writing the same value again is harmless, except for STATUS and APPLY_INDEX,
whose writes act once. Before repeating one of those, the host reads STATUS,
or APPLY_INDEX and APPLIED_SEQ, to learn whether the first write took effect.

The CHECK byte of a frame that the node answers is recomputed. A frame whose
CHECK does not match is forwarded unchanged and not answered.

6.4 Registers
-------------

The registers are 16 bits wide and live in the clk domain. Registers 0x00 to
0x0F form the shadow set. A write changes the shadow set, and a read returns
the shadow value. The working set, which the evaluation uses, is loaded from
the shadow set when a CTU starts whose sequence number equals APPLY_INDEX
while an apply is armed. Writing APPLY_INDEX arms one apply. A CTU starts when
the block takes it for evaluation, after its last map word is transferred and
before its first decision word. An apply whose APPLY_INDEX write came back
DONE before the CTU's first map word therefore takes effect at that CTU.

A clk reset loads the reset values into the working set as well as into the
shadow set. The next table gives the registers and their reset values.

.. table:: Registers

   =====  ===============  ======  =========  ============================================
   index  name             bits    reset      function
   =====  ===============  ======  =========  ============================================
   0x00   LAMBDA           [15:0]  16         lambda
   0x01   PRICE_PLANAR     [7:0]   2          mode price of planar
   0x02   PRICE_DC         [7:0]   3          mode price of DC
   0x03   PRICE_DM         [7:0]   1          mode price of DM
   0x04   PRICE_LM         [7:0]   3          mode price of LM
   0x05   FLAG_INH_NONE    [7:0]   1          inherited flag price, NONE
   0x06   FLAG_INH_QUAD    [7:0]   2          inherited flag price, QUAD
   0x07   FLAG_INH_HOR     [7:0]   2          inherited flag price, HOR
   0x08   FLAG_INH_VER     [7:0]   2          inherited flag price, VER
   0x09   FLAG_NEW_NONE    [7:0]   2          new flag price, NONE
   0x0A   FLAG_NEW_QUAD    [7:0]   4          new flag price, QUAD
   0x0B   FLAG_NEW_HOR     [7:0]   4          new flag price, HOR
   0x0C   FLAG_NEW_VER     [7:0]   4          new flag price, VER
   0x0D   BOUND            [3:0]   6          bound B, 4 to 8
   0x0E   PIC_WIDTH        [9:0]   480        picture width / 8 luma samples
   0x0F   PIC_HEIGHT       [9:0]   270        picture height / 8 luma samples
   0x10   APPLY_INDEX      [15:0]  0          sequence number of the CTU that applies
   0x11   STATUS           [3:0]   0          sticky flags, write 1 to clear
   0x12   APPLIED_SEQ      [15:0]  0          sequence number at the last apply
   0x13   SEQUENCE         [15:0]  0          sequence number of the next CTU to start
   =====  ===============  ======  =========  ============================================

Unused bits read 0 and ignore writes. A write of 0 to 3 to BOUND stores 4, a
write of 9 to 15 stores 8, and both set BOUND_CLAMPED. A PIC_WIDTH or
PIC_HEIGHT of 0 is used as 1 by the evaluation, and a read returns the 0 that
was written. Writes to read-only registers (0x12, 0x13) and
to indices above 0x13 are ignored and answered DONE. Reads of indices above
0x13 return 0. PIC_WIDTH must not exceed 512 (4,096 luma samples), because the
above line holds 2,048 chroma samples.

.. table:: STATUS bits

   =====  ===============  ==================================================
   bit    name             set when
   =====  ===============  ==================================================
   0      MAP_ERROR        the evaluation reads a malformed luma map word (functional specification, section 3)
   1      FRAME_ERROR      the loader drops a CTU or a word for its flags
   2      BOUND_CLAMPED    a BOUND write was clamped
   3      APPLIED          the shadow set was applied
   =====  ===============  ==================================================

7 Sequence Numbers and Slots
============================

Every CTU that the loader accepts in full gets the next sequence number, a
16-bit count that starts at 0 after a clk reset and runs on across pictures.
Bit 0 of the sequence number is the CTU's slot, for both the luma map bank and
the source buffer slot. The slot therefore alternates for every CTU, whether
or not a picture has an even number of CTUs. The apply index and APPLIED_SEQ
use the same numbers.

8 Resets
========

8.1 Core Reset
--------------

``rst_n`` is asserted asynchronously and released synchronously inside the
block. While it is asserted, and for up to three clk cycles after its
release, ``lmap_ready`` and ``dec_valid`` are low. The reset abandons every CTU in the
block: no further word of an unfinished CTU is sent, and a CTU whose total
word was not transferred must be dropped by the SoC. The registers return to
their reset values, the sequence number to 0 and STATUS to 0. The loader then
drops every word until one with both ctu_start and pic_start set, which starts
CTU 0 in slot 0.

After a core reset the SoC must write again every register that it had set,
apply them (APPLY_INDEX 0 applies at the first CTU), refill slot 0 with the
first CTU of a picture, and start the luma map at a picture start.

8.2 Ring Reset
--------------

``ring_rst_n`` is asserted asynchronously and released synchronously inside
the ring node, which leaves reset at the second rising edge of ring_clk after
``ring_rst_n`` rises. The first frame that it takes is one whose START it
samples at the third rising edge, and the host must send IDLE until then.
While the reset is asserted, ``ring_out`` carries IDLE, so a frame that
was leaving the node is cut and fails its CHECK downstream. The reset loses at
most the frame in flight. The register set and the core are not affected. A
handshake that was open completes in the clk domain. After the release the
node has no address, forwards frames that start after the release, and answers
only enumerate frames. The host must enumerate the ring again, and repeat any
access whose frame did not come back with DONE, with the exception for STATUS
and APPLY_INDEX given in section 6.3.

8.3 Ring Access during Core Reset
---------------------------------

From three ring_clk cycles after ``rst_n`` falls until it rises, write and
read frames addressed to the node are forwarded with REFUSED set, and nothing
is written. Section 6.3 gives the rule for frames near the fall and the rise
of ``rst_n``. A write refused because of a core reset never takes effect,
also not after the release. A write completed before the reset may return
DONE, and the reset then clears it. Enumeration still works.
