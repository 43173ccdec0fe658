make signoff from a clean checkout
==================================

Run ``release-1`` is ``make signoff`` in a fresh clone of commit ``3b96cf7``,
with an empty home folder and only the installed tools. It rebuilt the block
from the RTL to GDS, ran the whole sign-off command, then the project's own
checks. It took 46 minutes on 8 threads.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tania_xeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS scan shift: 6_final.v, 12297 of 12297 flops shifted in 8 chains, lengths 1537 to 1538
   PASS reset X: rtl clean (206 cycles, inputs ready at cycle 74); netlist clean (206 cycles, inputs ready at cycle 74)
   PASS clock gating: 6_final.v, 96.0% of 12297 flops behind a clock gate (11808 gated, 489 on the root, 0 behind a gate tied on), limit 90%
   PASS SLVT share: 6_final.def, 3.6% SLVT of 51265 cells (L 49418, SL 1847; 81437 tap or fill cells and 8 macros left out), limit 32%
   PASS standard-cell power: 6_final.v, idle 7.7% (limit 15%), partial 28.6% (limit 40%) of the workload's 31.892 mW, parasitics extracted .../build/signoff/full/parasitics/TT.spef

Every figure equals that of ``final-1`` (setup slack 37.313 ps, hold slack
7.881 ps, 45,300 synthesized cells, 79.868 mW), so the build repeats exactly
from committed files, and the record check holds the run to
``runs/signoff.csv``.
