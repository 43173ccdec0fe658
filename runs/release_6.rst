Release 2.1
===========

Run ``release-6`` is the release run of release 2.1: ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` in a fresh clone of commit ``18dafbc``
with an empty home folder. The clone was not moved during the run and had no
changed file at its end. The run rebuilt release 1.0 from the RTL to GDS and
its views, signed it off with ``--release`` and ran its own checks, bad
cases, power figures and hand-off checks. It then built release 1.1's ECO on
that database and did the same for it. Next it built release 2.1 from its own
synthesis to GDS and views, signed it off with ``--release``, and ran the
grade's layout check, the SRAM clock summary, the own checks, the power
figures, the hand-off checks and the spare cell check. Last, it rebuilt
release 2.0 to its views and compared them with the committed ones. All three
configurations gave ``SIGNOFF PASS``, every own check passed, and the run
ended with exit status 0 after 5,837 s (1 hour 37 minutes). Seeded DRC draws
and probes of releases 1.1 and 2.1 shared the machine throughout, with up to
nine DRC threads beside the run's eight.

The first attempt (run ``release-6-stopped``)
---------------------------------------------

The same command in a fresh clone of ``d586e8f`` ended with exit status 2
after 3,974 s. Release 1.0 and release 1.1 gave ``SIGNOFF PASS`` with
``--release``, and their own and hand-off checks passed. Release 2.0's
rebuilt views equalled the committed ones. Release 2.1 was not signed off.

The variant's make named its hook scripts on its command line, as
``FLOORPLAN_HOOKS`` and the like. The top-level Makefile counts those lists
with the stage inputs of whatever flow the make builds. The variant's
sign-off needs release 1.0's final GDS, so in that make release 1.0's stage
inputs changed too. Make then ran release 1.0's floorplan, placement, tree
and global route again. The global route stage began with the flow's
``clean_route``, which also deletes the detailed route. The global route
came out with the same content, so the detailed route stage was not due,
and the next step found no ``5_route.def``.

Two changes mended this, in separate commits:

- The variant now names its hooks as ``GRADE_FLOORPLAN_HOOKS`` and the like
  (``scripts/low_power.mk``). Only the grade's make over its own folder passes
  them on as the hook lists (``scripts/grade.mk``). Release 1.0's stages keep
  their own inputs in every make.
- The global route stage clears only its own results before it runs
  (``tools/tools.mk``). A global route of unchanged content now leaves the
  detailed route standing, as the content hashes mean it to.

Before the second attempt, a fresh clone built release 1.0 with ``make final``,
and then ran ``make lp-check-layout``, whose target needs release 1.0's GDS.
It ran no stage of release 1.0's flow. The check itself stopped, as it had
to, on the variant's missing layout. In ``release-6``, release 1.0's flow ran
once, before its sign-off.

Results
-------

The lines below are from the log of release 2.1's part.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 145 s
   PASS  slack        36 of 36 items passed, 161 s
   PASS  ir           2 of 2 items passed, 803 s
   PASS  drc          3 of 3 items passed, 845 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tania_xeq_1250mhz_low_power: 30 passed; not applicable: lock, antenna, levels, faults
   PASS utilization: 52.88% of a 211.248 x 140.940 um core (at most 58)
   PASS reference_pins: 231 pins with the reference's shapes, layers and order
   PASS scan_flops: 12307 scan flops, 0 flops without scan, 84 spare flops apart
   PASS SRAM clocks: every SRAM behind its own clock gate, input hold and gate enable setup met at SS and FF
   PASS scan shift: 6_final.v, 12307 of 12307 flops shifted in 8 chains, lengths 1538 to 1539
   PASS clock gating: 6_final.v, 95.9% of 12307 flops behind a clock gate (11808 gated, 499 on the root, 0 behind a gate tied on), limit 90%, 84 spare flops apart
   PASS SLVT share: 6_final.def, 9.0% SLVT of 53844 cells (L 48997, SL 4847; 81806 tap or fill cells and 8 macros left out), limit 32%
   PASS standard-cell power: 6_final.v, idle 7.5% (limit 15%), partial 28.2% (limit 40%) of the workload's 33.392 mW
   PASS budgets: every port of tania_xeq_ss.lib within its budget; least margin m1_axis_tready 3.3 ps
   PASS lef pins: 231 signal pins and the size 217.728 x 145.260 um equal views/tania_xeq.lef's
   PASS spare cells: 504 spares in 42 clusters, 0.94%, every input tied, every spare inside the core

The three reports have ``release`` true and nothing left out. Release 2.1's
figures equal those of run ``lp-1``: setup +19.4 ps at SS, hold +8.3 ps at
FF, drop 1.32%, 53,844 placed cells, ``power_mw`` 70.06 and standard-cell
power 33.39 mW at full load. Its final DEF is byte for byte the one that
``lp-1`` left, and KLayout's layout comparison found its GDS equal to
``lp-1``'s; the files differ only in the GDS date stamps. Release 1.0's and 1.1's
figures are those of ``release-4`` and ``release-5``: least Liberty output margins
``m0_axis_tuser`` 24.7 and 22.4 ps, hold +7.9 and +8.1 ps at FF. Their
record checks passed against the committed rows. Release 1.1's GDS is, by
the same comparison, the layout that the DRC draws of run
``eco-drc-draws-3`` read (``runs/eco_drc_draws.rst``). The rebuilt LEF and
SS and FF Liberty models of releases 1.0, 1.1 and 2.1 equal the committed
ones (sign-off's ``rebuilt`` check). Release 2.0's, rebuilt by ``make
grade-views-check``, equal ``views/release_2.0/``.

Sign-off's default DRC draw checked 66 of the 330 windows of each layout.
The windows checked by the seeded draws are in ``runs/eco_drc_draws.rst``
and ``runs/grade_low_power.rst``.
