.. ============================================================================
.. place-2.rst : placement of the datapath after its first timing changes
.. ============================================================================

==========================================
Run place-2: Placement of Commit 3bdc3ed
==========================================

Commit 3bdc3ed (the full RTL with the datapath's own first changes) went
through synthesis (synth-2), the floorplan, timing-driven global placement
(42 minutes at 4 threads), the scan stitch, repair and detailed placement.
It used the flow scripts of that time, before the supply connection and the
port buffers were added.

.. table:: Figures, place-2 (SS for setup, FF for hold, ideal clocks)

   ==============================  ==========================
   figure                          value
   ==============================  ==========================
   core                            239.76 x 183.60 um
   utilization at the floorplan    53.7%
   setup WNS, func, clk            +1.0 ps
   setup WNS, func, ring_clk       -524.6 ps (64 endpoints)
   setup TNS, func                 -29.4 ns, all in ring_clk
   setup WNS, shift                +329.6 ps
   hold WNS at FF                  -299.7 ps (not repaired)
   placed logic cells              132,235
   SLVT share                      0.6% (817 cells)
   lane registers in their slots   2,312, all FIRM
   worst north input               src_y_rdata[148], +277.7 ps, no buffer
   worst north output              src_c_addr[8], +98.3 ps
   ==============================  ==========================

Every clk path met after setup repair, which stopped with 64 violating
endpoints, all of them ``u_ring.g_entry[*].stored[*]``: the ring input
captured by falling-edge entries (``ring_in[*]`` at 5,195 ps against
4,671 ps required). Commit e8379d4 captures ``ring_in`` on the rising edge
first.

Two flow faults showed in the checks. ``scripts/check_floorplan.py`` failed
"supply connections" (21,732 pins of repair buffers on no supply net), fixed
by ``global_connect`` after each stage in commit 57faccf. The north ports had
no buffer (``src_y_rdata[148]`` drives its capture register directly, and
``src_c_addr[8]`` leaves through an inverter and two buffers), so commit
a945ca1 adds ``buffer_ports`` with the port buffers kept through repair.
Hold, the clock tree and routing were not run.
