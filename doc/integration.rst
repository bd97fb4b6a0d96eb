.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

=============================
Gerenuk-CPE Integration Notes
=============================

1 Deliverables
==============

The block is handed over as a hard macro with the views in the next table.
They are written from the final database, which the flow does not reach yet,
so the ``make views`` target that builds them is still to be written.

.. table:: Hand-off views

   ====================  ====================================================
   view                  file
   ====================  ====================================================
   layout                build/views/gerenuk_cpe.gds
   abstract              build/views/gerenuk_cpe.lef
   timing, slow corner   build/views/gerenuk_cpe_ss.lib
   timing, fast corner   build/views/gerenuk_cpe_ff.lib
   netlist               build/views/gerenuk_cpe.v
   parasitics            build/views/gerenuk_cpe.spef
   constraints           constraints/func.sdc, constraints/shift.sdc
   reference model       model/
   slice placement       flow/lane_slots.tcl
   ====================  ====================================================

The Liberty views are written in one OpenROAD session per corner, so the fast
view carries the fast clock-to-output delays.

2 Two Copies on One Ring
========================

The SoC places two copies, one per encode pipe, on one register ring. The copies
are identical. The ring address of each copy comes from the enumerate frame
(interface specification, section 6.2), so no strap or parameter tells them
apart. The ring enters on ``ring_in`` and leaves on ``ring_out`` of each copy,
both on the south edge. Each copy adds 8 ring_clk cycles of latency.

3 Clocks and Resets
===================

``clk`` (1.0 GHz) and ``ring_clk`` (100 MHz) are asynchronous. Both enter on
the south edge. Each has its own reset, asserted asynchronously and released
inside the block by a two-flop synchronizer. The SoC's duties after each
reset are given in the interface specification, section 8. In scan shift
(``scan_en`` high) both clocks run at 100 MHz and the resets bypass their
synchronizers.

4 Port Timing
=============

The budgets below count from the mean clock arrival at the port registers.
They are the external delays that the SoC side may use.

.. table:: Port budgets

   ==============  ==========  ==================  ====================================
   interface       clock       input / output      note
   ==============  ==========  ==================  ====================================
   src_*           clk         650 ps / 650 ps     the buffer reads its SRAM in our cycle
   lmap_*          clk         450 ps / 450 ps
   dec_*           clk         400 ps / 400 ps
   ring_in/out     ring_clk    5 ns / 5 ns
   ==============  ==========  ==================  ====================================

Every input is assumed driven by a BUFx2_ASAP7_75t_R and every output to
drive 4 fF. ``src_c_rdata`` and ``src_y_rdata`` are captured by a register
in the lane directly below each group of pins, with one buffer between.

5 Physical
==========

Pins are grouped by interface: ``src_*`` on the north edge in lane order,
``lmap_*`` on the west edge, ``dec_*`` on the east edge, and the ring, clocks,
resets and scan on the south edge. Signals are routed on M1 to M7. The supply
pins VDD and VSS are on the M8 and M9 mesh. The static drop inside the block
was computed with 2.0 mW for each 256x128 macro and 0.9 mW for each 256x32 or
256x34 macro. A drop above the block adds to it, so the SoC's share of the 3%
limit must allow for the block's figure in the README.
