.. ============================================================================
.. place-1.rst : first placement, timing causes and the RTL fixes they set
.. ============================================================================

================================
Run place-1: First Placement
================================

The netlist of synth-1 went through the floorplan, timing-driven global
placement (53 minutes at 8 threads), the scan stitch, repair and detailed
placement (``make place``). Setup repair was capped at 1,500 iterations and
did not finish. Hold is not repaired before the clock tree.

.. table:: Figures, place-1 (SS for setup, FF for hold, ideal clocks)

   =========================  ===============
   figure                     value
   =========================  ===============
   core                       252.72 x 194.40 um
   utilization, floorplan     53.5%
   utilization, placed        56%
   setup WNS, func            -487.1 ps
   setup TNS, func            -217.6 ns
   setup WNS, shift           +400.5 ps
   hold WNS at FF             -276.4 ps (not repaired)
   placed logic cells         158,803
   SLVT share                 1.7%
   lane registers in slots    1,936, all FIRM
   =========================  ===============

The worst path was ``ring_in[6]`` into ``u_ring.g_entry[*].stored[7]``, at
-487 ps: the ring delay entries are written on the falling edge, half a cycle
after a 5 ns input budget. The next groups, from an OpenSTA report of the 3,537
worst endpoints of the global placement before repair, were the reference scan of
``u_datapath.u_prep`` (``step`` through the store's read multiplexers into
the substitution sums, -504 ps), the lane multiply-add (-342 ps) and rounding
(-277 ps), the cost compare's saturating sums (-244 ps), the SATD tree
(-237 ps) and the resolver step (-163 ps).

These are RTL causes, so the fix is in the RTL: the ring input is captured on
the rising edge, the reference scan reads its address a cycle ahead and
registers the read data before substitution, the lane multiply-add and the
cost sums are split over two stages, and the resolver forms its next choice a
cycle ahead. The results are in the record of the next placement.

``signoff run --early`` on this database (run early-1) passed lock,
placement (taps), sdc, constrained and exceptions. ``scripts/check_floorplan.py``
passed all its checks. Global routing, the clock tree and everything after
were not run.
