.. ============================================================================
.. rtl-probe.rst : record of runs rtl-1 to rtl-13 and clean-1
.. ============================================================================

=====================================================================
Runs rtl-1 to rtl-5: the rtl check on floorplan databases
=====================================================================

Sign-off's rtl check compares the final netlist with the RTL. Run
signoff-3 found 8,993 of 25,976 registers differing and gave no cause. The
probes below ran the same check (``signoff run ... --only rtl``, signoff
1.6d, ``-j 4``) on the floorplan database instead of the final one: the
floorplan stage already has the scan flip-flops, and the equiv check holds
the final netlist equal to the synthesized one, so the registers that the
rtl check pairs are the same. Each probe used a copy of
``signoff/gerenuk_cpe.toml`` whose ``[files]`` named the probe's netlist
and database; the copies lay in the uncommitted build folder and are not
part of the repository. RTL b501ddb throughout.

======  ===================================================  ==============================================
run     netlist and configuration                            rtl result
======  ===================================================  ==============================================
rtl-1   synthesis of commit 945424e (as run signoff-3),      FAIL: 1 of 66 outputs, 8,993 of 25,976
        floorplan of run clean-1                             registers, 32 of 454 macro inputs differ
rtl-2   as rtl-1, with a [[retimed]] entry naming every RTL  FAIL: 1 output, 10,441 of 24,371 registers,
        register without a partner (probe only)              34 macro inputs differ
rtl-3   synthesis with ``-nofsm`` and keep on every          FAIL: 31 of 26,375 registers differ, all
        register (commit 64cf052), its own floorplan          through 3 registers without a partner
rtl-4   as rtl-3, with the [[retimed]] entry of commit       PASS, 7 of 7 items, 664 s
        64cf052
rtl-5   as rtl-4, keep dropped before mapping and unread     PASS, 7 of 7 items, 913 s; equiv PASS
        registers removed
======  ===================================================  ==============================================

Run rtl-1 reproduced signoff-3's figures exactly. Its ``points.txt`` listed
445 RTL registers and 16 netlist registers without a partner: synthesis had
recoded the state machines ``u_datapath.u_prep.state`` (3 bits into 8
one-hot flip-flops), ``u_prep.step`` and ``u_east.pending``, and merged
registers that take equal inputs (the bottom-right sample of each interior
group, bits 30 to 39 of ``interior_bottom``, with ``interior_right``; lane
taps; ``src_c_re`` with the stage-6 valid flag). The check's random runs
start each design's registers at random, so a register without a partner
starts apart from its RTL twin, and the difference spread to 8,993
registers.

Run rtl-2 listed those RTL registers under [[retimed]]; the difference grew,
and the entry was dropped. Run rtl-3 changed synthesis instead
(``flow/synth.tcl``): no state machine extraction, and keep on every
register after ``proc``. It kept 26,287 flip-flops against 25,699
(121,999 synthesized cells against 121,780), equiv passed on it in 45 s,
and the rtl check said::

    fail registers: 31 of 26375 registers' next states differ from the RTL: u_datapath.u_prep.lm_chroma[30], ...
    note: 3 registers of the RTL have no partner: u_datapath.u_prep.last_step[0], u_datapath.u_prep.pair_port[3], u_datapath.u_prep.pair_top[3]
    note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

The three registers are ones that keep does not hold: ``offer_top`` and
``offer_port`` of ``cpe_ref_prep`` are equal for pairs 2 and 3 in every
branch, so ``pair_top[3]`` and ``pair_port[3]`` merge into the pair-2
registers once an enable is folded in, and ``last_step`` is
``(2 << n) - 1``, always odd, so bit 0 becomes the constant 1. Run rtl-4
lists them under [[retimed]] with that reason and passes::

    PASS  rtl          7 of 7 items passed, 664 s
            note: not a full proof: 510 of 79135 compare points rest on 20000 random cycles (u_datapath.angle_position[18], u_datapath.angle_position[19], u_datapath.angle_position[46] and 507 more)

The synthesis of commit 64cf052 also kept registers that feed nothing, which
the synthesis before had dropped: the upper 15 bits of ``u_west.load_seq``,
a counter of which only bit 0 is read, made the worst setup path of run
clean-2 (-101.7 ps at global route, from ``lmap_valid`` through the counter's
carry chain). Run rtl-5 drops keep after the last pass that merges
registers and removes what feeds nothing (``opt_clean -purge``), which keeps
26,116 flip-flops, bit 0 of ``load_seq`` alone among them, and an outline of
237.60 x 181.44 um at 54.0%. On its floorplan database::

    PASS  equiv        6 of 6 items passed, 60 s
    PASS  rtl          7 of 7 items passed, 913 s
            note: behind [[retimed]], and never changed in the random cycles: u_datapath.u_prep.lm_chroma[34], u_datapath.u_prep.lm_chroma[36], u_datapath.u_prep.lm_chroma[70], u_datapath.u_prep.lm_chroma[71], u_datapath.u_prep.lm_chroma[73] and 2 more
            note: not a full proof: 514 of 79123 compare points rest on 20000 random cycles (u_datapath.g_lane[0].u_satd_lane.row_term[10], ...)

Run rtl-5 reached only the floorplan: its synthesis has not been placed,
routed or timed, and no figure of the README comes from it.

Run clean-1: first clean-checkout build, stopped
================================================

``make signoff THREADS=8`` from a fresh clone of commit 945424e with an
empty build folder, started 2026-12-23 at 15:30 UTC. It
was stopped in global route at 16:19 for the synthesis change above, and a
new clean build of commit 64cf052 started. Until then it had reproduced
the closure rebuild: 120,123 logic cells and +2.7 ps setup after detailed
placement, as run place-4, and 133,626 cells after the tree stage, as in
run place-4's tree stage. Stage times: synthesis 239 s, floorplan 23 s, global
placement 1,281 s, stitch 31 s, detailed placement 194 s, tree 508 s.

Runs rtl-6 to rtl-11: where the error behind [[retimed]] starts
=================================================================

Run clean-2's sign-off ended its rtl check in an error: the random cycles
moved nothing behind the three [[retimed]] registers. Runs rtl-6 to rtl-11
ran the same check (signoff 1.6d, ``--only rtl -j 4``, a copy of
``signoff/gerenuk_cpe.toml`` naming the probe's database, in the
uncommitted build folder) on the databases of run close-1 (commit 62b4f88,
synthesis of ec3921a, 26,116 flip-flops) stage by stage, on 2026-12-24.

======  ================================================  =========================================
run     database                                          rtl result
======  ================================================  =========================================
rtl-6   floorplan (``2_floorplan.odb``; SI pins open)     PASS, 7 of 7 items, 722 s
rtl-7   global placement (``3_1_global.odb``)             PASS, 7 of 7 items, 717 s
rtl-8   scan stitch (``3_2_stitch.odb``)                  ERROR: nothing behind [[retimed]] changed
                                                          in the random cycles, 717 s
rtl-9   detailed placement (``3_place.odb``)              ERROR, as rtl-8, 831 s
rtl-10  rtl-8's database with all 26,112 SI pins          PASS, 7 of 7 items, 694 s
        disconnected (probe copy)
rtl-11  close-1's final database with all 26,112 SI       ERROR, as rtl-8, 876 s
        pins disconnected (``make rtl-unstitched``)
======  ================================================  =========================================

Runs rtl-6, rtl-7 and rtl-10 gave the same note as run rtl-5: seven of the
registers behind [[retimed]] (``u_datapath.u_prep.lm_chroma[34]``, ``[36]``,
``[70]``, ``[71]``, ``[73]`` and 2 more) never changed in the random cycles,
so the other 24 did. The stitch stage (``flow/stitch.tcl``) connects each
scan flop's SI pin to the chain and the last QN of each chain to its
``scan_out`` port, whose tie cell it removes; nothing else. The check
compares with ``scan_en = 0`` ([[inserted]]), where no SI pin reaches a
register: ``scripts/scan_masked.py`` found every one of the 26,112 SE pins
driven from ``scan_en`` through buffers alone (in chains over 40 buffers
deep that repair built). Opening the SI pins again (rtl-10) restored the
pass on the stitched database. That suggested that the check's outcome
follows connections that its own mode setting masks, and the rtl row of
``signoff/pending`` briefly started with 'tool:' (commit feeff2f). Run
rtl-11 took that back: on the final database of run close-1, with every SI
pin opened in the same way, the check ended in the same error. Between the
stitch and the final database come port buffers, repair, the clock tree,
hold buffers (12,761 of them on scan hops, left driving nothing once the SI
pins are open) and routing; which of these keeps the random cycles from
moving the registers behind [[retimed]] is not found. The rtl row is a plain
pending row again, with these runs as its attempts. A copy with the SI pins
opened for the comparison was also tried with the ``scan_out`` ports
disconnected instead; its netlist could not be written (an unconnected port
gave a syntax error in the written netlist), so that probe says nothing.

What remains of the probe: ``scripts/scan_masked.py`` (every SE pin from
``scan_en`` by buffers, else it fails, as it did on both bad copies of
close-1's stitched database made by ``tests/bad_inputs/scan_db.py``: an open
SE pin and an SE pin on a data net; on that database and on the final one it
passed 4 of 4) is one of the own checks, and ``make rtl-unstitched`` repeats
run rtl-11. Nothing stands in for the rtl item, which stays open.

Run rtl-12: another draw on the stitched database
==================================================

The check's random cycles move the registers behind [[retimed]] only
seldom: on the databases where it passes, seven of the 31 never changed
(note of runs rtl-5 to rtl-7). If the error were only an unlucky draw,
another draw would clear it. Run rtl-12 repeated run rtl-8 (run close-1's
stitched database, ``--only rtl -j 4``, the probe copy of the
configuration) with ``--seed 2``, on 2026-12-24 from 05:53 UTC::

    ERROR rtl          0 of 1 items passed, 897 s
            error run: nothing behind [[retimed]] changed in the random cycles (u_datapath.u_prep.lm_chroma[30], u_datapath.u_prep.lm_chroma[31], u_datapath.u_prep.lm_chroma[32] and 28 more); check the design's clocks and each reset's level

The same error, so the draw is not the cause either, or ``--seed`` does not
reach these random cycles (the help names mutants and sampled points). The
cause stays unknown.

A synthesis probe (``flow/synth.tcl`` with the generic synthesis run pass
by pass and the cells driving ``pair_top`` and ``last_step`` dumped after
each, in the uncommitted build folder) showed where the registers go. When
``opt_dff`` folds the enable in, ``pair_top`` and ``pair_port`` take
``{offer[2], offer[2], offer[0], offer[0]}`` as their next state; the next
``wreduce`` then cuts each 4-bit cell to 3 bits and joins bit 3 to bit 2,
though the cell carries keep (bits 1 and 0, equal too, stay). The same
pass works on ``last_step``, whose bit 0 is gone at the end. A synthesis
that keeps these flip-flops (``wreduce`` kept off the flip-flops, for
instance) would leave nothing under [[retimed]]; it needs a full rebuild,
and was not tried.

Run rtl-13: synthesis that keeps the three registers
====================================================

On 2026-12-24 the machine was new and the build folder empty, so the flow
had to be rebuilt from synthesis in any case. ``flow/synth.tcl`` was
changed first, in a worktree of commit 3a6a074 with its own build folder:

- the coarse part of ``synth`` is written out pass by pass, with
  ``wreduce`` run on everything but the flip-flops
  (``select -set flip_flops``, ``wreduce @flip_flops %n``);
- the fine part is written out too, with ``-keepdc`` on each ``opt``, and
  the ``opt -purge`` after the renaming carries ``-keepdc``.

A synthesis of ``cpe_ref_prep`` alone, with the flip-flop cells dumped
after each pass, showed why both were needed: with ``wreduce`` kept off
the flip-flops, ``last_step`` stayed a 4-bit cell to the end of the coarse
part, and its bit 0 went in the fine part, after the cell was split into
single bits, where ``opt_dff`` turned a flip-flop whose next state is
always 1 and whose start is not set into the constant 1. With ``-keepdc``
the bit stays.

The full synthesis (351 s) kept ``pair_top[3]``, ``pair_port[3]`` and
``last_step[0]``: 26,134 flip-flops against 26,116 (the other 15 that it
adds were not listed), 122,385 cells against 121,634 for the synthesis
before (``reports/synth_stat.txt``), and the same outline (core
237.60 x 181.44 um, 54.2%). The [[retimed]] entry was removed from a copy
of ``signoff/gerenuk_cpe.toml``, whose ``[files]`` named the new netlist
and a stitched database: the floorplan database with the scan chains
stitched by ``flow/stitch.tcl`` straight away (no placement; the chains'
order does not matter to a comparison with ``scan_en = 0``). Run rtl-8
had ended in the error on the stitched database of run close-1.
``signoff run ... --only rtl -j 4``, from 09:21 UTC::

    PASS  rtl          7 of 7 items passed, 862 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 36 of 79162 compare points rest on 20000 random cycles (u_datapath.planar_row_term[10], u_datapath.planar_row_term[11], u_datapath.planar_row_term[12] and 33 more)

With every register paired, the check needs no [[retimed]] entry, and 36
compare points rest on random cycles against 510 in run rtl-4. The
configuration's [[retimed]] entry was removed and the flow rebuilt with
this synthesis (run close-2). The rtl row of ``signoff/pending`` stays
until the check has passed on the final database.

