Release 1.1
===========

Run ``release-4`` is the release run of release 1.1: ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` in a fresh clone of commit ``f5ed228``,
with an empty home folder. It rebuilt release 1.0 from the RTL to GDS and its
views and signed it off with ``--release``, ran its own checks, bad cases,
power figures and hand-off checks, then built the ECO on that database (ECO
netlist, layout, GDS and views), signed it off with ``--release`` and ran the
equivalence proof, the SRAM clock comparison, the own checks, the power
figures and the hand-off checks on the ECO layout. It ended with exit status
0 after 6,229 s (1 hour 44 minutes). A CI run in another clone shared the machine for the first
quarter of an hour. The lines below are from the log, the first block from
release 1.0's sign-off, the rest from the ECO's part (the hand-off checks'
bad cases, which fail as they must, are left out). Between the ECO's sign-off
and its SRAM clock comparison, the equivalence checker proved the patched RTL
equal to the ECO netlist, and that netlist equal to the ECO layout register
by register (``make eco-equiv``).

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1064 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tania_xeq: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 323 s
   PASS  frozen       6 of 6 items passed, 348 s
   PASS  drc          3 of 3 items passed, 1290 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tania_xeq_sram_clock_gating: 31 passed; not applicable: antenna, levels, faults
   PASS SRAM clocks: every SRAM within 3.0 ps of its own arrival at SS and FF, input hold met
   PASS scan shift: 6_final.v, 12297 of 12297 flops shifted in 8 chains, lengths 1537 to 1538
   PASS reset X: rtl clean (206 cycles, inputs ready at cycle 74); netlist clean (206 cycles, inputs ready at cycle 74)
   PASS clock gating: 6_final.v, 96.0% of 12297 flops behind a clock gate (11808 gated, 489 on the root, 0 behind a gate tied on), limit 90%
   PASS SLVT share: 6_final.def, 3.6% SLVT of 51286 cells (L 49439, SL 1847; 81425 tap or fill cells and 8 macros left out), limit 32%
   PASS standard-cell power: 6_final.v, idle 7.3% (limit 15%), partial 28.4% (limit 40%) of the workload's 31.845 mW
   PASS power figures: build/eco/sram_clock_gating/checks/power/power_figures.txt
   PASS budgets: every port of tania_xeq_ss.lib within its budget; least margin m0_axis_tuser 22.4 ps

Both reports have ``release`` true and nothing left out. Every figure
recorded in ``runs/signoff.csv`` for either configuration is equal to the
report's: release 1.0 setup +37.3 ps, hold +7.9 ps at FF, drop 1.62%, 51,265
placed cells; release 1.1 setup +37.3 ps, hold +8.1 ps at FF, drop 1.53%,
51,286 placed cells, 29 cells added, 8 removed, 1 resized, 17 moved, 135 nets
rerouted. The rebuilt LEF and SS and FF Liberty models of both releases equal
the committed ones byte for byte, and the power figures equal those of runs
``release-2`` and ``eco-1``.
