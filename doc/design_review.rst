.. ============================================================================
.. design_review.rst : findings of the plan review and their coverage
.. ============================================================================

=========================
Gerenuk-CPE Design Review
=========================

1 Findings
==========

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second reading of the plan later added the cases
SR-1 to SR-3. The next table lists every finding that held, the fix now in the
specification, and the test or run that covers it. The bench runs are named by
their case (the verification plan, section 5). Every bench case named below
passes on the frozen RTL (commit b501ddb) in the bench check of run signoff-2,
which passed all 15 of its items. The gate-level runs of the same cases pass
on the synthesized netlist and fail on the final netlist of run final-1 (runs
signoff-1 and signoff-2), so no row is covered on a final netlist yet.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - A luma 32x32 node split HOR then each half VER, and one split VER then HOR, leave the same four 16x16 leaves. Per-unit depths alone then copy the wrong direction, and at B = 5 the roots differ (16x8 against 8x16).
     - The luma state holds the quad depth, the binary depth and one direction bit per binary level, and the map word carries them.
     - bench ``directed``: both trees at B = 4 and B = 5 (run signoff-2)
   * - DR-2
     - high
     - A quadrant split VER then each half HOR is coded TL, BL, TR, BR. Under z-order availability BL needs the bottom row of TR, which has not crossed the north port yet.
     - Availability follows coding order: the copied tree in luma order, and each search candidate in its own order.
     - bench ``directed`` (that tree with DM near mode 66 and planar) and ``workload`` (no idle cycle between nodes), run signoff-2
   * - DR-3
     - medium
     - A 16x16 search root reached through binary splits is offered quad children. When quad wins, the tree cannot be signalled.
     - Quad children are searched only when no binary split lies above the node.
     - bench ``directed``, and the RTL assertion where the search expands quad children, in every bench run. The planted fault ``quad_after_binary.patch`` fails the bench in the faults check of runs signoff-1 and signoff-2.
   * - DR-4
     - medium
     - At B = 8 an 8x4 chroma node over a 16x8 luma node split HOR copies into two 8x2 nodes. Malformed words send the walk into undefined nodes.
     - A luma split whose chroma children would have a side under 4 is not copied: the node is an inherited leaf priced from the new table. Malformed words read as no split and set MAP_ERROR.
     - bench ``directed`` at B = 7 and 8 with 16x4 and 4x16 luma, and malformed words (run signoff-2)
   * - DR-5
     - high
     - A core reset while CTU 7 is evaluated and CTU 8 is half loaded leaves every later CTU offset or read from the wrong slot.
     - ctu_start and pic_start flags in the map word. After a core reset the block restarts at the next picture start in slot 0, and the loader resynchronizes on a flag mismatch.
     - bench ``core_reset`` (a map word in the first cycle after the release) and ``directed`` (a misplaced ctu_start), run signoff-2; ``directed`` also sends a word with pic_start set and ctu_start clear between two CTUs, inside a CTU and while words are dropped, each the only framing error before a read of STATUS (``make bench`` at commit 9ed0866)
   * - DR-6
     - high
     - A ring reset mid-frame breaks the frame for the downstream copy, loses the bytes that follow the release, and returns registers to defaults while clk keeps the written values.
     - In-band frames (START, IDLE, LENGTH and CHECK), IDLE while in reset, the register set in the clk domain, and re-enumeration after a ring reset.
     - bench ``ring_reset`` (a reset mid-frame, a frame in the first cycle after the release, a frame passing through), run signoff-2
   * - DR-7
     - high
     - With synchronous resets only, lmap_ready stays high for one or two edges after rst_n falls, and a unit whose clock gate is off during reset never clears.
     - Async-assert, sync-release synchronizers of DFFASRHQNx1 cells, port handshakes gated by the synchronized reset, and clock-gate enables forced on in reset.
     - the testbench's check of no West or East transfer while rst_n is low, in every run (run signoff-2), and the four-state reset simulation (own checks of run final-1), whose planted fault ``lmap_ready_unreset.patch`` is caught in the faults check of run signoff-2. The gate-level runs from three random starts and from all ones pass on the synthesized netlist but fail on the final netlist of run final-1, so no gate-level run covers this row on a final netlist yet.
   * - DR-8
     - medium
     - A lambda write and a flag-table write 60 ns apart straddle a CTU start, so one CTU runs with a mix of settings, and which CTU takes a write depends on synchronizer timing.
     - Writes go to a shadow set that is applied at a named CTU sequence number. Each CTU uses one set throughout, and APPLIED_SEQ reports where a set was taken.
     - bench ``ring`` (writes at random phase under traffic), run signoff-2
   * - DR-9
     - high
     - Hold at 300 ps of ring uncertainty, hold buffers at macro inputs and on scan hops were not in the 48,000-cell budget.
     - The ring domain is cut to the ring node with hold met by structure where possible, and 5,000 cells are set aside for the clock tree and hold buffers. The 48,000 cells were an estimate, and the planned size is corrected to the frozen design (functional specification, section 11.1).
     - cell count by class in runs grt-1, grt-2 and final-1, with 19,328 clock-tree and hold cells in run final-1 against the 5,000 set aside (not met). The size check of runs signoff-1 and signoff-2 counts 113,097 cells against a bar of 144,000 (met). No run counts the hold buffers by path class yet.
   * - DR-10
     - high
     - Two 256x32 macros side by side leave one pin edge against the die edge or a neighbour, and three stacked macros need 168 um of a 130 um column.
     - Each small pair is mirrored so that its pin edges face a shared channel of about 6 um, at the bottom of its column. The outline is recomputed from synthesis.
     - floorplan check of SRAM places, keep-outs, pin sides and layers, in CI and on the final database of run final-1 (21 of 21). Global route without overflow at the channels (runs grt-1 and grt-2) and detailed routing without violation (run route-3).
   * - DR-11
     - medium
     - Every switching north port needs a buffer. With one BUFx2 the input has about 225 ps of wire and the output about 160 ps at SS.
     - Exactly one buffer per north port, beside its register, which bounds the distance from pin to register.
     - north port timing at SS in func mode, after placement with +260.7 ps at the inputs and +43.4 ps at the outputs (run place-3), and after routing with +90.4 ps and +104.8 ps in the flow's report (run final-1) and +34.0 ps and +41.6 ps in the sign-off timing (run signoff-2). In run final-1 the outputs did not meet the one-buffer rule (pending row north_outputs), and the sign-off check of port buffers finds only ports without any buffer, so no test counts the buffers on a north path.
   * - SR-1
     - high
     - A picture of 1920x1080 has 135 CTUs. If the CTU index restarts with each picture, the first CTU of the next picture reuses slot 0, which the block is still reading. The plan allowed both readings.
     - The slot is bit 0 of a sequence number that runs on across pictures and is cleared only by a core reset. APPLY_INDEX and APPLIED_SEQ use the same number.
     - bench ``pictures`` (pictures with an odd number of CTUs back to back), run signoff-2
   * - SR-2
     - medium
     - Nothing tells the block that a source slot has been filled. A CTU of inherited leaves ends early, the block reads the next slot before the SoC refilled it, and the decisions are wrong with no error.
     - The SoC must fill a slot completely before it offers the first map word of that CTU, and keep it until the CTU's total word has been transferred.
     - bench ``pictures`` (late fills, before the first map word), run signoff-2
   * - SR-3
     - high
     - While clk is in reset, ring writes are consumed and the next one is lost, since the clk side cannot acknowledge and the ring has no ready.
     - Frames addressed to the node return REFUSED when the core reset meets them or a handshake is open (interface specification, section 6.3), and the host repeats them.
     - bench ``core_reset`` (reads during the reset) and ``ring``, run signoff-2
