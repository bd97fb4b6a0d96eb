.. ============================================================================
.. place-3.rst : placement after the RTL timing fixes
.. ============================================================================

==========================================
Run place-3: Placement after Timing Fixes
==========================================

The RTL of commit b501ddb (the control, ring and datapath timing fixes) went
through synthesis (7.8 minutes), the floorplan, timing-driven global
placement (44 minutes at 8 threads), the scan stitch, port buffering, repair
and detailed placement (6 minutes), with the flow of commit a945ca1.

.. table:: Figures, place-2 and place-3 (SS for setup, FF for hold, ideal clocks)

   ===============================  ======================  ======================
   figure                           place-2 (3bdc3ed)       place-3 (b501ddb)
   ===============================  ======================  ======================
   synthesized cells                130,906                 121,780
   flops                            25,061                  25,699
   core                             239.76 x 183.60 um      239.76 x 183.60 um
   utilization at the floorplan     53.7%                   52.7%
   setup WNS before repair          -582.3 ps               -96.3 ps
   endpoints failing before repair  715                     94
   setup WNS, func                  -524.6 ps (ring_clk)    +2.6 ps
   setup TNS, func                  -29.4 ns                0
   setup WNS, shift                 +329.6 ps               +303.6 ps
   hold WNS at FF                   -299.7 ps               -285.7 ps (not repaired)
   placed logic cells               132,235                 121,690
   SLVT share                       0.6%                    0.1% (81 cells)
   port buffers                     none                    462
   ===============================  ======================  ======================

Setup now meets at SS in both modes after placement. The last endpoints that
repair fixed were lane multiply-adds (``g_lane[*].u_pred_lane.first_sum``),
which remain the deepest lane path. The worst north input,
``src_y_rdata[88]``, reaches its capture register through one BUFx2 with
+260.7 ps of slack. The worst north output, ``src_c_addr[8]``, leaves its
register through an inverter (the scan flop has only QN), a BUFx12 that
repair put on the long wire from the datapath, and its port buffer, with
+43.4 ps. That register is not in a lane slot and was placed away from the
north edge, so the plan's one buffer per output port is not met yet.

``scripts/check_floorplan.py`` passed every check but "supply connections":
the 462 port buffers were on no supply net, because ``global_connect`` skips
dont_touch cells. Commit 474584d connects them before they are kept,
which the check then passed on a copy of this database. Hold, the clock tree
and routing were not run.

``signoff run --early`` on this database (run early-3) passed lock,
placement (taps), exceptions, constrained and sdc, with 104,050 timed
endpoints and 14 exceptions. It notes that rst_n and ring_rst_n are timed by
their set_max_delay alone, with no port budget, as the constraints intend.
