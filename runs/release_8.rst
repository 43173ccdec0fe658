Releases 1.2 and 2.3
====================

Run ``release-8`` was the release run of the two releases that the chip
takes: ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a fresh clone of
commit ``3804a47`` with an empty home folder and ``build/`` linked to an
empty cache folder. It built release 1.0 to its routed stage and release 1.1's
ECO, then release 1.2's ECO, and signed it off; then release 2.3 from
synthesis, and signed it off. It ended with exit status 0 after
4,195 s (1 hour 10 minutes), with CI and release 2.3's seeded DRC draws sharing the
machine for part of it.

* Release 1.2 (``tania_xeq_reset_hold``) and release 2.3
  (``tania_xeq_1250mhz_release_2_3``) gave ``SIGNOFF PASS`` with
  ``--release``; ``record`` held every figure within 2% of ``signoff.csv``
  (19 and 20 items), and ``rebuilt`` held the committed views equal to the
  rebuilt ones. The ``lock`` check was not applicable, since the clone has no
  locked limits beside it; the working build's runs ``rh-1`` and ``r23-3``
  passed it.
* Every own, power, hand-off and spare check of both releases passed: scan
  shift, reset X, clock gating, SLVT share, standard-cell power, power
  figures, abstract, Liberty (least margins ``m0_axis_tuser`` 22.4 ps in
  release 1.2 and ``m0_axis_tready`` 23.5 ps in release 2.3), LEF pins, and
  for release 2.3 the layout, SRAM clock and spare cell checks.
* The final DEFs of both releases were byte-equal to those of ``rh-1`` and
  ``r23-3`` in the working build.

::

   SIGNOFF PASS tania_xeq_reset_hold: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS tania_xeq_1250mhz_release_2_3: 30 passed; not applicable: lock, antenna, levels, faults

An earlier start, ``release-8-stopped`` at ``2462081``, failed within a
minute: release 1.2's netlist rule hashed release 1.1's final netlist before
any rule had written it, since the hash had no prerequisite in a fresh
build. It was stopped, and ``3804a47`` makes the hash wait for release 1.1's
final stage.
