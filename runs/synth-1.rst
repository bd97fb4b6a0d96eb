.. ============================================================================
.. synth-1.rst : first synthesis of the full RTL, cell count and lane count
.. ============================================================================

===================================
Run synth-1: First Full Synthesis
===================================

The first synthesis of the integrated RTL (``make synth``, the working tree
between commits 061819c and 19048d3, before the datapath's last changes)
mapped the whole block to ASAP7 LVT at SS. The cell count by class, from
``build/flow/reports/1_synth_cells.txt``, is in the next table.

.. table:: Cells by class, synth-1

   ===============  ========
   class            cells
   ===============  ========
   flop             28,048
   clock gate       294
   combinational    95,324
   inverter         16,633
   buffer           11,949
   tie              142
   macro            6
   logic total      152,390
   ===============  ========

The plan estimated 43,000 logic cells and 48,000 placed. Flat Yosys names
most combinational cells anonymously, so the split by unit comes from the
flop names. The reference store holds 9,957 flops, the reference preparation
3,771, the two component reference sets 3,336, the luma state 3,084, the
resolver and cost compare 3,222, and the sixteen lanes 1,936. The reference
data are held three times (store, staging set, component sets), which the plan
did not budget.

LANES stays at 16. It is the smallest width that meets the 16,000-cycle CTU
requirement (the workload measured 14,830 cycles on the same RTL), and 32
lanes would add roughly 30,000 lane and SATD cells and move further from the
planned size. The size bar of the sign-off tool (1.5 x the locked 96,000
cells) held: 140,299 logic cells without buffers and ties.

Nothing after synthesis was judged in this run.
