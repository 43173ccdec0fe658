Release 2.0
===========

Run ``release-5`` is the release run of release 2.0: ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` in a fresh clone with an empty home
folder. It rebuilt release 1.0 from the RTL to GDS and its views and signed
it off with ``--release``, ran its own checks, bad cases, power figures and
hand-off checks, built release 1.1's ECO on that database and did the same
for it, and then built release 2.0 from its own synthesis to GDS and views,
signed it off with ``--release`` and ran the grade's layout check, SRAM clock
summary, own checks, power figures and hand-off checks. All three
configurations gave ``SIGNOFF PASS``, and the run ended with exit status 0
after 11,909 s (3 hours 18 minutes). Seeded DRC draws and a CI run shared the
machine for part of it.

The clone was made at commit ``89aa6d5``. Release 1.0's part had passed and
release 1.1's sign-off had begun when we found that the grade's sign-off
would fail its record check, since ``runs/signoff.csv`` held no row for the
grade at that commit (run ``grade-1`` recorded them in another clone, and
they were committed after the clone was made). A restart would have doubled
the run, so the clone was fast-forwarded to ``7aef2ec`` during release 1.1's
sign-off. The commits in between add the grade's recorded figures, run
records and documents, CI steps, the ECO window script, DRC draw targets, the
grade's clock tree report target, and ``patch`` in CI's package list. None
of them changes a file that the build or the checks of ``make signoff`` read,
but for ``runs/signoff.csv``, whose release 1.0 and 1.1 rows stayed as they
were. Release 1.0's part therefore ran at ``89aa6d5``, and the grade's part
at ``7aef2ec``.

The lines below are from the log of the grade's part. Release 1.0's and
1.1's parts gave the same verdicts and figures as run ``release-4``, and
their record checks passed against the same rows.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 383 s
   PASS  equiv        6 of 6 items passed, 419 s
   PASS  slack        36 of 36 items passed, 542 s
   PASS  ir           2 of 2 items passed, 1636 s
   PASS  drc          3 of 3 items passed, 1778 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tania_xeq_1250mhz: 31 passed; not applicable: antenna, levels, faults
   PASS utilization: 52.45% of a 211.248 x 140.940 um core (at most 58)
   PASS reference_pins: 231 pins with the reference's shapes, layers and order
   PASS SRAM clocks: every SRAM behind its own clock gate, input hold and gate enable setup met at SS and FF
   PASS scan shift: 6_final.v, 12297 of 12297 flops shifted in 8 chains, lengths 1537 to 1538
   PASS reset X: rtl clean (206 cycles, inputs ready at cycle 74); netlist clean (206 cycles, inputs ready at cycle 74)
   PASS clock gating: 6_final.v, 96.0% of 12297 flops behind a clock gate (11808 gated, 489 on the root, 0 behind a gate tied on), limit 90%
   PASS SLVT share: 6_final.def, 6.0% SLVT of 53704 cells (L 50489, SL 3215; 80695 tap or fill cells and 8 macros left out), limit 32%
   PASS standard-cell power: 6_final.v, idle 7.8% (limit 15%), partial 28.8% (limit 40%) of the workload's 38.427 mW
   PASS power figures: build/grade/1250mhz/checks/power/power_figures.txt
   PASS budgets: every port of tania_xeq_ss.lib within its budget; least margin m0_axis_tready 7.0 ps
   PASS lef pins: 231 signal pins and the size 217.728 x 145.260 um equal views/tania_xeq.lef's

The three reports have ``release`` true and nothing left out. The grade's
figures equal those of run ``grade-1``: setup +16.7 ps, hold +6.7 ps at FF,
drop 1.48%, 53,704 placed cells, and its power figures are the same to the
last digit. Release 1.0's and 1.1's figures are those of ``release-4``
(release 1.0's least Liberty output margin ``m0_axis_tuser`` 24.7 ps,
release 1.1's 22.4 ps). The rebuilt LEF and SS and FF Liberty models of all
three releases equal the committed ones byte for byte.
