Release 1.0
===========

Run ``release-2`` is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a
fresh clone of commit ``e94edaf``, with an empty home folder and only the
installed tools. It rebuilt the block from the RTL to GDS and the hand-off
views, ran ``signoff run signoff/tania_xeq.toml --release`` (nothing open,
the committed LEF and Liberty models held to the rebuilt ones), then the own
checks and their bad cases, the power figures and the hand-off checks. It took
2,501 s (42 minutes) and ended with exit status 0.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 961 s
   PASS  ir           2 of 2 items passed, 1062 s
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

The report's ``release`` field is true and nothing was left out. Every
sign-off figure equals that of ``final-1`` and ``final-2`` (setup slack
37.313 ps at SS, hold slack 7.881 ps at FF and 27.412 ps at SS, shift setup
2,507.6 ps, drop 1.62%, 51,265 placed and 45,300 synthesized cells, die
31,627 um2, clock skew 26.5 ps, port skew 12.2 ps, clock slew 37.6 ps, 957
wells per 1,000 cycles, 100% lines and 99.4% branches covered, every mutant
and 19 of 20 control mutants killed). The figures did not move, so
``runs/signoff.csv`` stays as recorded. The power figures equal those of the
integration notes:

.. code-block:: text

   load     run             window ns   total*  macros*    cells   clock  internal switching  leakage
   full     test=workload      8441.9   56.702   24.810   31.892   6.223    20.030    11.781    0.081
   idle     test=idle          3054.2   27.148   24.707    2.441   1.322     1.485     0.849    0.108
   partial  test=partial       8129.2   33.852   24.735    9.117   2.485     5.753     3.278    0.086

Figures marked * include the SRAM macros and are estimates. The built LEF
equals the committed one byte for byte.

.. figure:: ../doc/pictures/final.png
   :width: 600

   The routed layout of ``release-2``, the same as ``final-1``'s, with fill
   cells hidden. Lane 0 is in the south half and lane 1 in the north, each
   with its three line buffers and its coefficient store along the outer
   edge. Drawn by ``make picture-final`` from ``flow/picture.tcl``. Release
   1.1 changes a few dozen cells of this layout and would look the same at
   this scale.

Not run here: the twelve seeded DRC draws (``runs/drc_draws.rst``), which
ran on the same layout beside it, and CI, which ran separately on the same
commit in a clean clone (8 of 8 steps passed in 9 minutes).
