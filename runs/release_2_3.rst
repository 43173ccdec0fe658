Release 2.3
===========

Release 2.3 is the block that the chip takes at 800 ps. It has release 2.2's
function (the limit flags in bits 31:30 of result beats), the port reset of
release 1.2 (``eco/reset_hold/``) and the 800 ps constraints with
``m<L>_axis_tready`` at the block specification's 365 ps, where releases 2.0
to 2.2 gave it the inputs' 321.6 ps. It is built anew from synthesis on
release 2.1's flow and hooks (``scripts/release_2_3.mk``,
``flow/grade_1250mhz_release_2_3.mk``), with the limit flags as RTL rather
than as release 2.2's metal-only ECO. The sign-off configuration is
``signoff/tania_xeq_1250mhz_release_2_3.toml``, with release 2.1's goals.

Three layouts were made in the working build; each was signed off with
``--record`` and checked by ``make r23-signoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off
     - Own checks
   * - ``r23-1`` (``7cdd83b``)
     - release 2.1's flow on the new sources
     - SIGNOFF PASS, setup +15.8 ps at SS, hold +8.3 ps at FF
     - the layout check's ``scan_enable`` failed: at placement the repair had
       put 39 clock gate test enables on one slew buffer (``net3160``), over
       the 32 pins a net of the tree may drive; the Liberty check could not
       read the constraints' second input delay and failed
   * - ``r23-2`` (``371dd98``)
     - the gates' test enables split again after the repair
       (``flow/scan_enable_gates.tcl``, at most 25 pins a net); the Liberty
       check budgets named ports from their own delay
     - SIGNOFF PASS, setup +27.1 ps at SS (on ``m1_axis_tready``), hold
       +9.1 ps at FF
     - every check but the Liberty budgets: ``m1_axis_tready`` 6.2 ps over its
       408 ps budget in the SS model, counted from the mean arrival
   * - ``r23-3`` (``346605e``)
     - the free count's two next values formed ahead of ``load``
       (``grades/1250mhz_release_2_3/tready_free_count.patch``)
     - SIGNOFF PASS, setup +15.8 ps at SS (on the filter's partial sums),
       hold +9.4 ps at FF; ``m0_axis_tready`` +49.4 ps
     - every check, the Liberty budgets with 23.5 ps left at
       ``m0_axis_tready``

The tready path
---------------

In ``r23-2`` sign-off timed ``m1_axis_tready`` to ``free_count[4]`` with
+27.1 ps, through the port buffer, the ``load`` AND and the three full adders
of ``free_count - claim + load``. The SS Liberty model writes the same path
at its worst table entry, a 320 ps input slew, where the weak port buffer
(HB1xp67) is slow, and the project's check then found it 6.2 ps over the
budget of 800 - 27 - 365 = 408 ps::

   FAIL budget: m1_axis_tready setup 93.9 ps, +320.3 ps from the clock pin to the mean arrival is over its 408 ps budget by 6.2 ps

The patch forms ``free_count - claim`` and ``free_count - claim + 1`` from
registers and lets ``load`` select between them, so ``m<L>_axis_tready`` no
longer passes through the adder. At global route the tready classes went from
+23.6 and +28.6 ps to +35.0 and +55.1 ps, while the filter's L2 products fell
to -1.0 ps, which routing and sign-off's extraction recovered.

Sign-off of ``r23-3``
---------------------

``make r23-signoff SIGNOFF_FLAGS=--record``::

   PASS  slack        36 of 36 items passed, 187 s
   PASS  frozen       4 of 4 items passed, 188 s
   PASS  bench        15 of 15 items passed, 250 s
   PASS  sdc          20 of 20 items passed, 500 s
   PASS  drc          3 of 3 items passed, 855 s
   PASS  mutants      2 of 2 items passed, 911 s
   PASS  rtl          7 of 7 items passed, 1110 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS tania_xeq_1250mhz_release_2_3: 30 passed; not applicable: antenna, levels, faults, record

and of the project's checks::

   PASS scan_enable: 12307 SE pins, at most 25 on a net
   PASS SRAM clocks: every SRAM behind its own clock gate, input hold and gate enable setup met at SS and FF
   PASS budgets: every port of tania_xeq_ss.lib within its budget; least margin m0_axis_tready 23.5 ps
   PASS spare cells: 492 spares in 41 clusters, 0.93%, every input tied, every spare inside the core

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (``lf-1``)
     - Release 2.3 (``r23-3``)
   * - ``m<L>_axis_tready`` input delay (ps)
     - 321.6
     - 365
   * - Setup, ``func``, SS (ps)
     - +3.7
     - +15.8
   * - Hold, ``func``, FF / SS (ps)
     - +8.3 / +25.3
     - +9.4 / +23.0
   * - Liberty port margin from the mean arrival (ps)
     - 4.0 at ``m1_axis_tready``
     - 23.5 at ``m0_axis_tready``
   * - Placed cells, with spares
     - 53,844
     - 53,654
   * - Hold cells
     - 2,387
     - 2,608
   * - SLVT share
     - 9.0%
     - 9.0%
   * - Standard cells, full / idle / partial (mW)
     - 33.52 / 2.50 / 9.45
     - 33.57 / 2.54 / 9.45
   * - Total, full / idle / partial (mW, estimate)
     - 43.94 / 3.82 / 13.11
     - 44.00 / 3.85 / 13.10
   * - Static drop (estimate)
     - 1.32%
     - 1.44%
   * - Lines, branches covered
     - 742 of 742, 327 of 329
     - 742 of 742, 329 of 331
   * - Mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20

Sign-off's register proofs (``rtl``) cover 11,662 of 12,315 registers, the
rest being compared over random cycles. The register clock arrives at a mean
of 312.8 ps at SS and 186.0 ps at FF, and the SRAMs 77 to 121 ps before that
mean at SS.

What went unchecked
-------------------

* DRC: run ``r23-drc-1`` (``make -j 2 r23-drc-coverage DRC_THREADS=2``, the
  default draw and seeds 2 to 5) checked 167 of the 330 windows, all clean;
  65 of the 163 others lie at least half under a macro. No probe chose the
  seeds, and the rest of the die was not drawn::

     draw build/signoff/r23_drc_5: 66 windows placed, 0 unplaced, 10 not in earlier draws, 167 of 330 so far; drc_violations 0, stock markers 32203
     covered 167 of 330 windows (50.6%) in 5 draws, at least; 0 clips left unplaced
* The bench clocks at 909 ps except in the power runs, so release 2.3's
  function is not simulated at 800 ps; timing at 800 ps is sign-off's.
* No mutant of sign-off's draw fell on the ports' reset term or on the free
  count's new select.
