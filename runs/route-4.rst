.. ============================================================================
.. route-4.rst : record of runs route-4, final-2 and signoff-3
.. ============================================================================

==========================================================
Runs route-4, final-2 and signoff-3: rebuilt routed design
==========================================================

RTL b501ddb, flow of commit 5d5f5a3 on the global route of run grt-3.
``make -f flow/flow.mk route`` and then ``final`` (THREADS=8; the router on
its fixed 14 threads), then the report stages, ``make views``, the own
checks and ``signoff run signoff/gerenuk_cpe.toml -j 8 --record``. No ECO
ran.

Detailed routing (route-4)
==========================

From ``build/flow/logs/route.log``. The 24 GB swap file was on, and 3 GB of
it was in use in pass 1.

=========  ==========  ========  ==========
pass       violations  time      peak (GB)
=========  ==========  ========  ==========
0          36,216      27.4 min  45.7
1          4,420       43.0 min  47.8
2          2,691       34.0 min  47.8
3          64          19.9 min  47.8
4          2           11.3 min  47.8
5          2           0.3 min   47.8
6          0           1.9 min   47.8
=========  ==========  ========  ==========

Detailed routing took 2 h 18 min (the stage 8,521 s), against 3 h 11 min in
run route-3, with 1,439,392 vias. The peak did not move from route-3's.
The antenna stage found nothing to repair, and the final stage took 171 s.

Sign-off (signoff-3)
====================

The run took 46 min and ended SIGNOFF FAIL only because five pending rows
named checks that now pass (gatesim, equiv, power, ir, electrical); the
pending list was rewritten from it. Its lines that moved::

    PASS  equiv: 25699 of 25699 registers' next states, 454 of 454 macro inputs proved equal
    power: 60.62 mW on the run case=workload,seed=1, mode func, corner TT
    ir: drop/VDD 0.92214 % (at most 3); drop/VSS 1.0707 % (at most 3)
    clocks: port_skew/func/SS/clk 0.030169 ns (at most 0.05); slew/func/TT 72.226 ps (at most 60), 7 of 25699 pins over
    electrical: slew/func/SS 0 pins over; worst place15079/A 0.3177 ns (at most 0.32)
    slack: setup/func/SS -0.005579 ns, 1 end point; hold/func/FF -0.009117 ns, scan_in[15] to u_ring.out_register[6] SI, 422 end points
    rtl: 8993 of 25976 registers' next states differ from the RTL
    rebuilt: views/gerenuk_cpe.lef equals build/views/gerenuk_cpe.lef

The next table compares the two full runs.

===========================  ======================  =========================
figure                       signoff-2 (final-1)     signoff-3 (final-2)
===========================  ======================  =========================
die area                     45,867.5 um2            44,538 um2
wire length                  937,275 um              887,100 um
setup slack                  -344.5 ps               -5.6 ps
hold slack                   -14.2 ps                -9.1 ps
port-register skew, SS       66.3 ps                 30.2 ps
clock slew, TT               80.0 ps (26 pins)       72.2 ps (7 pins)
signal slew, SS              19 pins over            0 pins over
gate-level bench, final      0 of 11                 passes
equiv                        2 macro inputs differ   passes
power, IR drop               not computed            60.6 mW, 0.92% / 1.07%
rtl                          8,996 registers differ  8,993 registers differ
===========================  ======================  =========================

The SRAM clock hookup explained gatesim, equiv, power and IR, but not the
rtl miss, whose cause is the next work. The clock slew miss is the leaf of
u_west.word_index[6], which both luma-map SRAM clock pins join.

Own checks on the final database
================================

check_floorplan passed 22 of 22 (north output registers within 24.3 um),
scan_shift 16 of 16, check_views 22 of 22, xcheck passed, and hold_buffers
counted the 12,761 hold buffers of run grt-3 unchanged. clock_groups, with
sign-off's extraction, gave at SS::

    gated registers       16826    378.4    397.3    431.1     52.6      -0.7
    ungated registers      8709    375.4    397.9    427.7     52.3       0.0
    lane band              2312    393.3    401.7    418.5     25.2       3.8
    port registers          482    381.0    399.1    427.7     46.7       1.1
    SRAMs                     6    422.8    432.2    446.9     24.1      34.2
    worst pair 55.7 ps

The SRAM clock pins arrive 34.2 ps after the ungated registers at SS (23.9
at FF). The flow's own report on the final database gives setup -5.6 ps
and hold -13.7 ps in func, +318.4 ps and -45.1 ps in shift, north inputs
+43.0 ps and outputs +132.9 ps.

Not done
========

The ECO stage, the release run (``--release``) and ``make signoff`` from a
clean checkout were not run.
