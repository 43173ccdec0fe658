Runs
====

One row for each run that decided something. Slack is the worst setup slack at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps uncertainty, in
ps; TNS is the total negative setup slack; hold is the worst hold slack at the
fast corner. Placement figures use the placer's parasitic estimate and ideal
clocks. Area is the cell, tap and macro area in um2 (utilization times core
area). A dash means the stage did not reach that figure. ``signoff.csv`` holds
the figures of the last ``signoff run --record`` of each configuration (runs
``final-1``, ``eco-1``, ``grade-1``, ``lp-1``, ``lf-1``, ``rh-1`` and
``r23-3``), written by that command.
Rows from ``grade-trial-1`` on are at the 1.25 GHz grade's 800 ps, but for
the DRC draws on release 1.1 and the figures of releases 1.0 and 1.1 in the
release runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-lanes
     - ``882ebe6``
     - synthesis
     - +1 (estimate)
     - 0
     - -
     - -
     - -
     - 14,275
     - :doc:`synth_lanes`
   * - place-1
     - ``882ebe6``
     - detailed placement
     - +7.1
     - 0
     - -
     - -
     - -
     - -
     - :doc:`place_1`
   * - place-2
     - ``dc22a80``
     - detailed placement
     - +52.8
     - 0
     - -13.9 (before the tree)
     - -
     - -
     - 15,460
     - :doc:`place_1`
   * - place-gate
     - ``ae4a843``
     - detailed placement
     - +52.8
     - 0
     - -
     - -
     - -
     - 15,460
     - :doc:`place_gate`
   * - cts-1
     - work tree before ``42c6605``
     - clock tree
     - +25.5
     - 0
     - +10.0 (margin)
     - -
     - -
     - 16,459
     - :doc:`cts_chain_order`
   * - cts-2
     - work tree before ``42c6605``
     - clock tree
     - +15.3
     - 0
     - +10.0 (margin)
     - -
     - -
     - -
     - :doc:`cts_chain_order`
   * - cts-3
     - work tree before ``42c6605``
     - clock tree
     - +26.3
     - 0
     - +10.0 (margin)
     - -
     - -
     - 16,043
     - :doc:`cts_sram_clocks`
   * - route-1
     - work tree before ``42c6605``
     - GDS, whole sign-off
     - +28.4 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0
     - -
     - :doc:`route_1`
   * - route-2
     - flow of ``42c6605``, RTL of ``882ebe6``
     - GDS, whole sign-off
     - +25.1 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0
     - 16,102
     - :doc:`grid_1`, :doc:`signoff_2`
   * - final-1
     - RTL of ``0888f00``, flow of ``42c6605``
     - GDS, whole sign-off: SIGNOFF PASS
     - +37.3 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 16,047
     - :doc:`rtl_freeze`, :doc:`signoff_final`
   * - release-1
     - ``3b96cf7``, clean clone
     - make signoff: SIGNOFF PASS, own checks pass
     - +37.3 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 16,047
     - :doc:`release_1`
   * - cts-hb
     - work tree after ``07aa276``
     - GDS, flow's own report only
     - +23.5 (flow)
     - 0
     - +8.5 (flow)
     - 0
     - -
     - 16,039
     - :doc:`clock_tree`
   * - final-2
     - work tree of ``77153f7``
     - make signoff: SIGNOFF PASS with the views held by ``[[rebuilt]]``
     - +37.3 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 16,047
     - :doc:`worst_paths`, :doc:`clock_tree`, :doc:`liberty_ports`,
       :doc:`abstract_lef`
   * - drc-draws
     - layout of ``final-1`` and ``final-2``
     - DRC alone, ``--seed 2`` to ``13``
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`drc_draws`
   * - release-2
     - ``e94edaf``, clean clone
     - make signoff with ``--release``: SIGNOFF PASS, nothing open, own and
       hand-off checks pass
     - +37.3 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 16,047
     - :doc:`release_2`
   * - release-3
     - ``6f08eb3``, clean clone, replaced machine
     - make signoff with ``--release``: SIGNOFF PASS, nothing open, own and
       hand-off checks pass, every figure as in ``release-2``
     - +37.3 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 16,047
     - :doc:`release_3`
   * - drc-draws-2
     - layout of ``release-3`` (same as ``final-1``), scripts of ``a865785``
     - DRC alone, default draw and 26 seeds; 249 of 330 windows checked, all
       clean
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`drc_draws`
   * - eco-sizes-1
     - layout of ``release-2``, ECO scripts of ``8c1ac72``
     - ECO to GDS four times, every gate at one of the four DC sizes; the size
       table of the gates
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`eco_sram_clock_gating`
   * - eco-0
     - layout of ``release-2``, ECO of ``a533f1e``
     - ECO to GDS and sign-off: SIGNOFF FAIL, equivalence with a new synthesis
       of the patched RTL undecided on 397 registers; hold +0.08 ps at FF
     - +37.3 (sign-off)
     - 0
     - +0.1 (sign-off)
     - 0
     - 0
     - 16,051
     - :doc:`eco_sram_clock_gating`
   * - eco-1
     - layout of ``release-2``, ECO of ``ce9ea22``
     - ECO to GDS and views, sign-off with ``--record``: SIGNOFF PASS; every
       SRAM clock within 3 ps; own and hand-off checks pass; power 41.15,
       3.62 and 12.37 mW (estimates)
     - +37.3 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 16,053
     - :doc:`eco_sram_clock_gating`
   * - release-4
     - ``f5ed228``, clean clone
     - make signoff with ``--release``: SIGNOFF PASS for release 1.0 and for
       the ECO, nothing open, own and hand-off checks of both pass, views of
       both equal the committed ones, every figure as in ``release-2`` and
       ``eco-1``
     - +37.3 (sign-off, both)
     - 0
     - +7.9 / +8.1 (sign-off)
     - 0
     - 0
     - 16,047 / 16,053
     - :doc:`release_4`
   * - eco-drc-draws-1
     - layout of ``eco-1``, scripts of ``391cad7``
     - DRC alone on release 1.1, default draw and eight seeded draws; every
       draw clean; all 24 windows that hold an ECO change checked
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`eco_drc_draws`
   * - grade-trial-1
     - ``5b105f5``, release 1.1's RTL
     - grade to GDS; every class met at placement; trial sign-off +17.7 ps,
       stopped at power (bench at 909 ps); a ``scan_en`` net of 36 pins
     - +3.6 (placement), +17.7 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 15,816 / 16,333
     - :doc:`grade_1250mhz`
   * - grade-trial-2
     - ``5b105f5`` with ``grades/1250mhz/trials/filter_and_l8.patch``
     - restructured filter and L8 term to placement; 15.7% more cells; not
       taken further
     - +19.2 (placement)
     - 0
     - -
     - -
     - -
     - -
     - :doc:`grade_1250mhz`
   * - grade-1
     - ``e696c45``
     - grade to GDS and views, sign-off with ``--record``: SIGNOFF PASS; own,
       layout, SRAM clock and hand-off checks pass; power 48.85, 4.32 and
       14.72 mW (estimates)
     - +16.7 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0
     - 16,303
     - :doc:`grade_1250mhz`
   * - grade-drc-draws-1
     - layout of ``grade-1``
     - DRC alone on release 2.0, default draw and seeds 2 to 5; every draw
       clean; 167 of 330 windows checked
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`grade_1250mhz`
   * - release-5
     - ``89aa6d5``, clean clone, fast-forwarded to ``7aef2ec`` during release
       1.1's sign-off
     - make signoff with ``--release``: SIGNOFF PASS for releases 1.0, 1.1
       and 2.0, nothing open, every own and hand-off check passes, views of
       all three equal the committed ones, figures as in ``release-4`` and
       ``grade-1``
     - +37.3 / +37.3 / +16.7 (sign-off)
     - 0
     - +7.9 / +8.1 / +6.7 (sign-off)
     - 0
     - 0
     - 16,047 / 16,053 / 16,303
     - :doc:`release_5`
   * - eco-drc-draws-2
     - layout of ``eco-1``, scripts of ``514c2ab``
     - DRC alone on release 1.1, seeds 31, 10, 32, 8, 33 and 18 kept from 41
       probed samples; every draw clean; 240 of 330 windows checked with
       ``eco-drc-draws-1``, 67 never drawn in 41 probes
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`eco_drc_draws`
   * - lp-trial-1
     - ``c8fe6ee``
     - release 2.1's first build to GDS and views, sign-off: SIGNOFF FAIL on
       port register skew (42.9 ps at SS, limit 40); the views and the
       record were not yet written; power 33.36 mW standard cells
     - +16.7 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - 0
     - 16,384
     - :doc:`grade_low_power`
   * - lp-tree-trials
     - placed database of ``lp-trial-1``, flow of ``545eff9`` and settings
       named in the record
     - nine trials of the tree stage alone (t1 to t9)
     - +1.9 to +18.5 (after the tree)
     - 0
     - -
     - -
     - -
     - -
     - :doc:`grade_low_power`
   * - lp-tree-power
     - tree-stage databases of ``lp-tree-trials`` t1, t2, t3 and t8, activity of ``lp-1``
     - clock power of the tree settings apart, placement parasitics (estimates)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`grade_low_power`
   * - lp-trial-2
     - ``545eff9``
     - release 2.1 with t8's tree to GDS and views, sign-off: SIGNOFF FAIL,
       the shared SRAM clock buffer and its net had one name, which the
       extracted SPEF could not tell apart
     - +14.9 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0
     - 16,368
     - :doc:`grade_low_power`
   * - lp-1
     - ``afe7acd``
     - release 2.1 to GDS and views, sign-off with ``--record``: SIGNOFF
       PASS; own, layout, SRAM clock, spare and hand-off checks pass; power
       43.82, 3.82 and 13.06 mW (estimates), 33.39 mW standard cells
     - +19.4 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 16,368
     - :doc:`grade_low_power`
   * - lf-trial-1
     - uncommitted, on the layout of ``lp-1``
     - release 2.2's edit step alone, one U/V form and the nearest spares;
       timed with placement parasitics
     - -376 (estimate)
     - -
     - -
     - -
     - -
     - 16,368
     - :doc:`eco_limit_flags`
   * - lf-trial-2
     - uncommitted, on the layout of ``lp-1``
     - release 2.2 to GDS: taps ahead of the hold buffers, spares traded by
       half-perimeter; the flow's final report
     - -121.7
     - -238.8
     - -
     - 0
     - -
     - 16,368
     - :doc:`eco_limit_flags`
   * - lf-trial-3
     - uncommitted, on the layout of ``lp-1``
     - release 2.2 to GDS: the two forms with XOR2 and INV, single-kind gates
       first, bit 13 buffered; the project's timing
     - -48.8
     - -
     - -
     - 0
     - -
     - 16,368
     - :doc:`eco_limit_flags`
   * - lf-trial-4
     - uncommitted, on the layout of ``lp-1``
     - release 2.2 to GDS and views, sign-off: SIGNOFF FAIL, setup at SS and
       ``frozen`` (M1 named in ``layers``); spares by a delay estimate
     - -21.5 (sign-off)
     - -46.5
     - +8.3 (sign-off)
     - 0
     - 0
     - 16,368
     - :doc:`eco_limit_flags`
   * - lf-trial-5
     - uncommitted, on the layout of ``lp-1``
     - as ``lf-trial-4`` with timed trials of the spares, sign-off's slack
       check alone
     - -6.0 (sign-off)
     - -6.0
     - +8.3 (sign-off)
     - 0
     - -
     - 16,368
     - :doc:`eco_limit_flags`
   * - lf-trial-6
     - ``3d0266b``
     - with repeaters, sign-off: SIGNOFF PASS; an undone trial could drop a
       repeater's loads unscored, fixed after
     - +3.1 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 16,368
     - :doc:`eco_limit_flags`
   * - lf-trial-7
     - ``a379ebd``
     - trials with repeaters kept exact, sign-off: setup at SS missed, run
       stopped
     - -0.8 (sign-off)
     - -0.8
     - -
     - 0
     - -
     - 16,368
     - :doc:`eco_limit_flags`
   * - lf-1
     - ``ff59e2e``, views ``4d5e961``
     - release 2.2 to GDS and views, sign-off with ``--record``: all but
       ``rebuilt`` (views of ``lf-trial-7``) pass, ``rebuilt`` passes on the
       renewed views; proofs, taps, spare, own, power and hand-off checks
       pass; 0 cells added, removed, resized or moved, 204 nets rerouted
     - +3.7 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 16,368
     - :doc:`eco_limit_flags`
   * - lp-drc-draws-1
     - layout of ``lp-1``
     - DRC alone on release 2.1, release 1.1's 14 seeds and 11 more kept
       from 26 probed; every draw clean; 258 of 330 windows checked with the
       default draw
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`grade_low_power`
   * - eco-drc-draws-3
     - layout of ``release-6-stopped``, the same as ``release-6``'s
     - DRC alone on release 1.1, 31 more seeds kept from probes of seeds 1 to
       80; every draw clean; 291 of 330 windows checked with the earlier
       draws; 39 unchecked, each listed
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`eco_drc_draws`
   * - lp-drc-draws-2
     - layout of ``lp-1``, the same as ``release-6``'s
     - DRC alone on release 2.1, 22 more seeds kept from probes of seeds 1 to
       80; every draw clean; 287 of 330 windows checked with the default
       draw and the 47 seeds; 43 unchecked, each listed
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`grade_low_power`
   * - lf-drc-draws-1
     - layout of ``lf-1``
     - DRC alone on release 2.2, seven seeds of release 2.1's draws; every
       draw clean; with the default draw, all 53 windows that the ECO changed
       checked
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`eco_limit_flags`
   * - release-6-stopped
     - ``d586e8f``, clean clone
     - make signoff with ``--release``: SIGNOFF PASS for releases 1.0 and
       1.1, release 2.0's views equal; stopped in release 2.1's sign-off,
       whose make rebuilt release 1.0's stages and lost its routed DEF
     - +37.3 / +37.3 / - (sign-off)
     - 0
     - +7.9 / +8.1 / -
     - 0
     - 0
     - 16,047 / 16,053 / -
     - :doc:`release_6`
   * - release-6
     - ``18dafbc``, clean clone
     - make signoff with ``--release``: SIGNOFF PASS for releases 1.0, 1.1
       and 2.1, nothing open, every own, hand-off and spare cell check
       passes, views of all four equal the committed ones, figures as in
       ``release-5`` and ``lp-1``
     - +37.3 / +37.3 / +19.4 (sign-off)
     - 0
     - +7.9 / +8.1 / +8.3 (sign-off)
     - 0
     - 0
     - 16,047 / 16,053 / 16,368
     - :doc:`release_6`
   * - release-7-stopped
     - ``d463bc7``, clean clone
     - make signoff with ``--release``: SIGNOFF PASS for releases 1.0, 1.1
       and 2.1, every own, hand-off and spare cell check passes, release 2.0's
       views equal; release 2.2 not built, its ECO netlist rule ran ahead of
       the ECO (include order, fixed at ``6bcf74c``)
     - +37.3 / +37.3 / +19.4 (sign-off)
     - 0
     - +7.9 / +8.1 / +8.3 (sign-off)
     - 0
     - 0
     - 16,047 / 16,053 / 16,368
     - :doc:`release_7`
   * - lf-release-1
     - ``6bcf74c``, working build without release 2.2's folders
     - make lf-signoff with ``--release`` from release 2.1's database:
       SIGNOFF PASS, nothing open; ECO edits and routed DEF equal to
       ``lf-1``'s
     - +3.7 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 16,368
     - :doc:`release_7`
   * - rh-1
     - ``ffbdeaa``, working build
     - release 1.2 ECO on release 1.1's routed database, sign-off with ``--record``: SIGNOFF PASS, six gates added, placement frozen
     - +37.3 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 16,053
     - :doc:`eco_reset_hold`
   * - rh-drc-1
     - ``b17768e``, working build
     - seeded DRC draws 4 and 22 on release 1.2: clean, all 5 windows with new gates checked
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`eco_reset_hold`
   * - r23-1
     - ``7cdd83b``, working build
     - release 2.3 from synthesis, sign-off with ``--record``: SIGNOFF PASS; own checks failed (scan enable fan-out at placement, Liberty check could not read the second input delay)
     - +15.8 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 16,412
     - :doc:`release_2_3`
   * - r23-2
     - ``371dd98``, working build
     - release 2.3 with the gates' test enables split after repair: SIGNOFF PASS; Liberty budgets failed, ``m1_axis_tready`` 6.2 ps over
     - +27.1 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0
     - 16,453
     - :doc:`release_2_3`
   * - r23-3
     - ``346605e``, working build
     - release 2.3 with the free count selected by ``load``: SIGNOFF PASS, every own check passed
     - +15.8 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 0
     - 16,354
     - :doc:`release_2_3`
   * - r23-drc-1
     - layout of ``346605e``, working build
     - sign-off's default draw and seeded DRC draws 2 to 5 on release 2.3: clean, 167 of 330 windows checked
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`release_2_3`
   * - release-8-stopped
     - ``2462081``, fresh clone
     - make signoff with ``--release``: stopped within a minute, release 1.2's netlist rule hashing a file not yet built
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`release_8`
   * - release-8
     - ``3804a47``, fresh clone, empty home
     - make signoff with ``--release``: releases 1.2 and 2.3 SIGNOFF PASS, nothing open, every own check passed, DEFs equal to ``rh-1`` and ``r23-3``
     - +37.3 / +15.8 (sign-off)
     - 0
     - +8.1 / +9.4 (sign-off)
     - 0
     - 0
     - 16,053 / 16,354
     - :doc:`release_8`
