.. ============================================================================
.. gp-notd.rst : global placement without timing drive
.. ============================================================================

======================================================
Run gp-notd: Global Placement without Timing Drive
======================================================

Timing-driven global placement took 53 minutes at 8 threads on the 152,000
cells of synth-1, most of it in the placer's repeated virtual repair. To see
whether CI and the flow could use a plain global placement, the floorplan of
synth-2 (commit 3bdc3ed) was placed with ``place_timing_driven 0`` at 4
threads.

.. table:: Timing-driven against plain global placement

   ==========================  ==================  ==================
   figure                      timing-driven       plain
   ==========================  ==================  ==================
   run time                    53 min (8 threads)  2 min 52 s (4 threads)
   routing overflow estimate   not printed         20.6, 310 tiles (0.22%)
   setup WNS before repair     -525 ps (place-1)   -1,015 ps
   worst endpoint              ring input          lane multiply-add (g_lane[0])
   ==========================  ==================  ==================

The plain placement leaves the lane registers, which are fixed in their slots
on the north edge, far from the logic that feeds them, and the lane paths
lose 500 ps. The flow keeps timing-driven global placement. The run was
stopped during setup repair, so no after-repair figure exists, and the two
columns come from different netlists (synth-1 and synth-2).
