Rebuild on a replaced machine
=============================

The build machine was replaced after release 1.0, and nothing built survived
it. Run ``release-3`` is the release run once more, to show that the
committed files alone give the same block: ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` in a fresh clone of commit ``6f08eb3``
(release 1.0 and its records), with an empty home folder, on the new machine.
The tools printed the versions that ``tools/README.rst`` lists, and the
sign-off command printed ``signoff 1.6d``.

It rebuilt the block from the RTL to GDS and the hand-off views, then ran the
whole sign-off with ``--release``, the own checks and their bad cases, the
power figures and the hand-off checks, and ended with exit status 0 after
5,790 s. Seeded DRC draws (``runs/drc_draws.rst``) and a CI run shared the
machine for most of that time, so the duration does not compare with that of
``release-2``; the sign-off run alone took 1,800 s.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1435 s
   PASS  ir           2 of 2 items passed, 1472 s
   PASS  mutants      2 of 2 items passed, 1541 s
   PASS  rtl          7 of 7 items passed, 1800 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tania_xeq: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS scan shift: 6_final.v, 12297 of 12297 flops shifted in 8 chains, lengths 1537 to 1538
   PASS reset X: rtl clean (206 cycles, inputs ready at cycle 74); netlist clean (206 cycles, inputs ready at cycle 74)
   PASS clock gating: 6_final.v, 96.0% of 12297 flops behind a clock gate (11808 gated, 489 on the root, 0 behind a gate tied on), limit 90%
   PASS SLVT share: 6_final.def, 3.6% SLVT of 51265 cells (L 49418, SL 1847; 81437 tap or fill cells and 8 macros left out), limit 32%
   PASS standard-cell power: 6_final.v, idle 7.7% (limit 15%), partial 28.6% (limit 40%) of the workload's 31.892 mW
   own-checks-cases: every check failed on its bad input
   PASS power figures: build/checks/power/power_figures.txt
   power-figures-cases: the script failed on each bad input
   22 passed, 0 failed
   check-abstract-cases: the small block's abstract passed and every bad input failed as expected
   PASS budgets: every port of tania_xeq_ss.lib within its budget; least margin m0_axis_tuser 24.7 ps
   check-liberty-cases: the check fails on each bad model
   PASS scan chains: 12297 flops in 8 chains of 1537 to 1538, scan_en active high, shift clock clk rising
   scan-chains-cases: the description fails on a broken chain

The report's ``release`` field is true and nothing was left out. The 17
figures recorded in ``runs/signoff.csv`` are equal to the report's, and so are
those that the records of ``release-2`` quote: setup slack 37.313 ps at SS, hold
slack 7.881 ps at FF and 27.412 ps at SS, shift setup 2,507.595 ps, drop
1.623%, 51,265 placed and 45,300 synthesized cells, die 31,627 um2, clock skew
26.5 ps, port skew 12.2 ps, clock slew 37.6 ps, 957 wells per 1,000 cycles,
DRC's default draw with the same 31,281 markers in stock-block rules, and the
same power figures. The rebuilt LEF and SS and FF Liberty models equal the
committed ones byte for byte. ``runs/signoff.csv`` stays as recorded.

CI (``.ci/run``) in another fresh clone of the same commit, with an empty home
folder, passed its 8 steps in 727 s.
