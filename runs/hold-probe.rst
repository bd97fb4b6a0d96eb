.. ============================================================================
.. hold-probe.rst : record of run hold-probe
.. ============================================================================

=========================================================================
Run hold-probe: the global route stage's hold figure against a fresh read
=========================================================================

The global route stage of run close-2 (and of its repeat in run close-3)
ends with hold +5.0 ps at FF against the flow SDC, while the report stage,
reading the saved ``5_1_grt.odb`` in a session of its own, gives -25.5 ps
with the func sign-off SDC, on ring_clk scan hops. This probe, on
2026-12-24, reads run close-3's ``5_1_grt.odb`` (equal, cell for cell, to
close-2's: same counts, same report figures) with
``flow/probes/hold_sdc.tcl``, one session per reading, and reports the FF
hold path into ``u_ring.remaining[5]$_SDFFE_PP0N_/SI``.

Readings
========

=====================================  ========  ===========  ================
SDC read, estimate                     hold WNS  this path    ring_clk worst
=====================================  ========  ===========  ================
flow, global-routing estimate          -25.5     -25.5        -25.5
func, global-routing estimate          -25.5     -25.5        -25.5
flow, shift, flow in one session       -25.5     -25.5        -25.5
flow, placement estimate               -4.0      +32.4        +3.9
=====================================  ========  ===========  ================

(ps, FF.) The order in which the stage reads its SDC files changes
nothing, and neither does the flow SDC against func. The estimate does:
the path runs from ``u_ring.op_write`` QN through eight hold buffers
(``HB4xp67``) into the SI pin. With the global-routing estimate of a fresh
read each buffer's output net carries 0.6 fF, its load pin alone, and the
buffers give 29.2 to 36.4 ps each (arrival 342.6 ps against 368.1 ps
required). With the placement estimate the same nets carry 0.8 to 4.0 fF
and the buffers give 31.7 to 47.4 ps each (arrival 389.0 ps against
356.5 ps).

So the stage's hold repair, which ended at +5.0 ps, and its closing
report saw these nets with wire on them, as the placement estimate does,
whereas a fresh read of the saved database sees none. A net with its
load pin's capacitance alone is what the global-routing estimate gives
when all of a net's pins lie in one routing cell, as neighbouring hold
buffers may; this was not checked net by net. Neither figure is the routed one; the final database's
extraction decides, and the ECO stage repairs what is left.

Not done
========

Why the stage's own session sees wire on these nets after its incremental
global route was not found: the stage was not run again with a report of
the same path before and after ``global_route -end_incremental``. A fix
at the cause (the repair reading the estimate that the saved database
gives, or a margin on hold buffer chains) needs a new global route and was
not tried in this session.
