Release 2.2
===========

Run ``release-7-stopped`` was the release run of release 2.2: ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` in a fresh clone of commit ``d463bc7``
with an empty home folder, started early in the session and not moved during
the run. It ended with exit status 2 after 6,897 s (1 hour 55 minutes), with
CI and seven seeded DRC draws of release 2.2 sharing the machine for its
first hour.

* Release 1.0 (``tania_xeq``), release 1.1 (``tania_xeq_sram_clock_gating``)
  and release 2.1 (``tania_xeq_1250mhz_low_power``) gave ``SIGNOFF PASS``
  with ``--release``, and every own, power, hand-off and spare cell check
  passed, with the figures of ``release-6`` (standard-cell power 31.89, 31.85
  and 33.39 mW; Liberty margins 24.7, 22.4 and 3.3 ps).
* Release 2.0's rebuilt views equalled the committed ones.
* Release 2.2 was not built. ``make lf-signoff`` wrote the ECO netlist from
  the edit step's ``edits.txt`` before the edit step had run:

  .. code-block:: text

     FileNotFoundError: [Errno 2] No such file or directory: 'build/eco/limit_flags/eco/edits.txt'
     make[2]: *** [scripts/limit_flags.mk:25: build/eco/limit_flags/netlist/tania_xeq.v] Error 1

The netlist rule names the routed stage as a prerequisite, but the make
include that defines that stage's path came after the rule, so make saw an
empty prerequisite. In the working build the stage already existed, which hid
this. Commit ``6bcf74c`` includes the tool steps first; ``make -n lf-synth``
on a build without release 2.2's folder then lists the edit step first.

Release 2.2 from release 2.1's database (run ``lf-release-1``)
--------------------------------------------------------------

With no time left in the session for a second whole release run, ``make
lf-signoff SIGNOFF_FLAGS=--release THREADS=14`` ran at ``6bcf74c`` in the
working build, with release 2.2's folder and sign-off folder moved away
first, so that the ECO, its routing, final stage, views, sign-off and every
check ran from release 2.1's database of ``lp-1`` alone. Releases 1.0 to 2.1
were not rebuilt in it. The ECO's pin edits and its routed DEF came out byte
for byte equal to ``lf-1``'s.

The run ended with exit status 0 after 1,378 s (23 minutes):

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS tania_xeq_1250mhz_limit_flags: 31 passed; not applicable: antenna, levels, faults
   lf-equiv: the ECO netlist is the reference, differs from release 2.1 at the four flags only, and the bad reference fails
   taps: 62 tapped nets proved over 1048576 register states
   PASS spare cells: 504 spares in 42 clusters, 124 used and driving loads, every other input tied, every spare inside the core
   PASS standard-cell power: 6_final.v, idle 7.5% (limit 15%), partial 28.2% (limit 40%) of the workload's 33.517 mW
   PASS budgets: every port of tania_xeq_ss.lib within its budget; least margin m1_axis_tready 4.0 ps
   PASS lef pins: 231 signal pins and the size 217.728 x 145.260 um equal views/release_2.1/tania_xeq.lef's

Its figures are ``lf-1``'s: setup +3.7 ps at SS, hold +8.3 ps at FF, 0 cells
added, removed, resized or moved, 204 nets rerouted (within the new goal).
Scan shift, reset, clock gating and SLVT checks passed, and ``make
lf-timing`` noted the one flag path that the project's timing puts 5.4 ps
under zero (``runs/eco_limit_flags.rst``, The flag path). The seeded DRC draws
are not part of ``make signoff`` and were not rerun; the GDS being that of
``lf-1`` (the same routed DEF), they stand from ``lf-drc-draws-1``.

A whole release run of ``6bcf74c`` or later, which would rebuild releases
1.0 to 2.1 too before release 2.2, has not been made.
