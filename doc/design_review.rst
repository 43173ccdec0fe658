Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second time, also before any run, on the
ordering rules. The release 1.1 ECO (rows E1 to E4) was reviewed once before
its scripts were written, with the released project at hand, and so was the
1.25 GHz grade of release 2.0 (rows G1 to G6), its low-power variant,
release 2.1 (rows P1 to P5), and the limit flag ECO of release 2.2 (rows L1
to L5). Rows S1 and S2 are faults found in the released design and its
constraints after release 2.2, which releases 1.2 and 2.3 repair. Each row gives the failing case, its severity, the change to
the specification or the reason for none, and the bench run or script that
covers it. Bench runs are named by their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With configuration applied in input order, a 64-set load between two
       512-well frames without a flush must either wait for hundreds of beats
       or block the wells that complete the last row. The lane deadlocks.
     - serious
     - Packets act at the processing point. Settings travel with each well
       from L1.
     - ``test=config`` (packets between frames and inside rows, 64-set load
       without flush, watchdog)
   * - D2
     - A readback placed after well ``k`` cannot follow results ``k+1`` to
       ``k+3``, which leave before well ``k``'s update lands.
     - serious
     - Readback returns the set as it stands at the processing point. Queue
       slots are reserved in order at L1, seven at once for a readback.
     - ``test=readback`` (mid-run, after a subtile change, after a flush)
   * - D3
     - After the last frame and a flush, the last results stay inside a loop
       that moves only with wells, and the host waits forever.
     - serious
     - The result path runs without stalls, so every result leaves. A flush
       completes the waiting wells and needs no further input.
     - ``test=readback``, ``test=workload`` (both end on a flush and count
       every beat)
   * - D4
     - Runs A, B, C, A within ten wells: draining the banks at a change let
       well ``n+3`` see well ``n``'s update.
     - serious
     - No drain. An update to a set that left the banks goes to the store by
       read-modify-write at its usual count, with the input held.
     - ``test=short``
   * - D5
     - With the output always ready, a ``tready`` that reaches only its own
       flip-flop repeats or drops beats.
     - serious
     - ``m<L>_axis_tready`` drives the output register load, queue read
       pointer and free count directly (port registers at the east edge).
     - ``test=random`` (random and long backpressure), ``test=ready`` and
       ``test=workload`` (always ready); port skew in sign-off
   * - D6
     - From an all-ones start, the stage valid bits sit behind gates enabled
       by advance, which is low in reset, so a garbage result leaves.
     - serious
     - Every gate whose group holds a reset register is enabled while the
       reset is asserted.
     - sign-off gate simulation from all ones and three random starts on
       the synthesized and final netlists; the four-state reset check on the
       RTL and the synthesized netlist (``make check-reset-x``)
   * - D7
     - Idle and partial-load ratios that include the 23 mW of macro estimates
       read about 43% whatever the gating.
     - serious
     - The ratios use standard-cell power only.
     - power-ratio check with ``test=idle`` and ``test=partial`` on the
       final netlist with sign-off's parasitics (``make check-stdcell-power``)
   * - D8
     - M6 and M8 both run horizontally. With unrelated pitches or offsets, few
       via stacks form and the lower grid is cut off.
     - serious
     - Each M8 strap lies over an M6 strap, and the stacks use unreserved M7
       tracks.
     - sign-off grid and ir checks on the routed layout (run ``final-1``:
       1.62% drop); the first grid, with M8 at four times the M6 pitch, read
       3.61% and was changed (run record *Static drop over 3%*)
   * - M1
     - ``rst_n`` falls with ``tvalid`` high; if ``tready`` and the skid buffer
       clear on the same edge, a beat is taken as the buffer clears.
     - moderate
     - ``tready`` clears one reset stage ahead of the logic. A beat accepted
       before the reset takes effect is discarded, as the specification says.
     - ``test=reset`` (reset in mid-traffic, access in the first cycle after
       reset)
   * - M2
     - The plan's 205 x 137 um core holds 50.3% of the estimated area, not
       52%.
     - minor
     - The outline follows the formula from the frozen netlist.
     - floorplan check script
   * - M3
     - ``cells = 100000`` lets synthesis reach 150,000 logic cells before the
       size check fails.
     - minor
     - None. It is a ceiling against a runaway netlist, and the planned size
       is tracked by the cell count of each synthesis.
     - cell count in ``runs/``
   * - R1
     - Two readbacks with no wells between them, while six wells sit in L1 to
       L6: the first takes seven slots, the second finds three, and a loop
       that moves only with wells never frees them. The lane hangs.
     - serious
     - The result path L1 to L7 moves without new wells. The update path and
       the operand delay stay on the processed-well count, and the error signs
       wait in a small queue until their update step.
     - ``test=readback`` (back-to-back readbacks with wells in flight)
   * - R2
     - After wells 0 to 99 of one subtile and a flush, well 100 must see only
       updates 0 to 90. Empty steps at the flush landed 91 to 99 as well, and
       the model did the same, so no test could see it.
     - serious
     - A flush drains results only. Pending updates land at their usual well
       count, in the RTL and in the model.
     - ``test=readback`` (flush after wells 0 to 99 of one subtile with
       nine updates pending, then more wells of that subtile)
   * - R3
     - A set read ahead of need for a returning subtile misses a late update
       that goes to the store, then overwrites it at its next write-back. A
       whole-set write is lost the same way.
     - serious
     - The design reads no set ahead. A replacement reads the store only when
       the entering well needs the set, after every earlier late update and
       packet. The three-cycle replacement keeps the throughput goal.
     - ``test=short`` (A, B, C x8, A and other runs of one to nine wells,
       with whole-set writes and readbacks among them)
   * - E1
     - A clock gate in series behind each SRAM's clock buffer clocks the macro
       about 33 ps later at FF and 68 ps later at SS, against inputs that need
       50 ps of hold, and a small gate drives the 27 fF pin at about 103 ps of
       slew.
     - serious
     - The gate replaces the buffer at its place, from the buffer's input net,
       in a size of the ICGx5p33DC footprint.
     - ``make sram-clock-reports``: hold at every SRAM input and the macro
       clock slew at SS and FF, before and after (run ``eco-1``)
   * - E2
     - A window of arrivals taken from an older tree lets a macro move by 13 ps
       while its hold-repaired inputs lose that much.
     - serious
     - Each macro's arrival is measured on the release 1.0 layout and held
       within 3 ps of its own value. Six gates share one tree net, so that
       net's buffer goes up a size, and each gate takes the size of its
       footprint that keeps its macro's arrival.
     - ``make sram-clock-reports`` and ``make eco-gate-sizes`` (runs
       ``eco-sizes-1`` and ``eco-1``)
   * - E3
     - The power targets measure the macro models' 1.345 pJ on every edge,
       which a real macro would not charge on an edge without chip enable.
     - serious
     - The totals are stated as resting on the models, and the standard
       cells' clock power is given on its own.
     - ``make eco-power-figures``: the three loads with macro, clock and other
       standard-cell power apart (run ``eco-1``)
   * - E4
     - A configuration would need a locked limits file of its own name.
     - none
     - None: a configuration that includes ``tania_xeq.limits.toml`` under
       another name passes the lock check.
     - CI's lock check on ``signoff/tania_xeq_sram_clock_gating.toml``
   * - G1
     - Release 1.x's clock hooks take each macro's clock pin off the net before
       the tree and hang it on a new BUFx8 afterwards. On the grade's netlist,
       where the pin hangs on its own gate, the eight gates would drive nothing
       and every macro would be clocked on every edge.
     - serious
     - The hooks find a macro's own gate and take the gate's clock pin off the
       net instead. After the tree the gate is placed beside the macro's clock
       pin, sized to ICGx5p33DC, and driven from the level above the nearest
       free leaf, where release 1.x put the buffer. Release 1.0's layout is
       unchanged by this.
     - ``make grade-sram-clocks``: every macro behind its own gate, arrival,
       slew, input hold and gate enable setup at SS and FF (run ``grade-1``);
       ``make grade-bench-checks`` (the macro clock checks in all 12 bench
       runs); idle power beside release 1.1's; ``make grade-cases`` fails on
       release 1.0's buffered macros
   * - G2
     - Leaving placement 5% short sends failing classes to the tree, which
       cost release 1.0 26.5 ps, on cells already in SLVT.
     - serious
     - RTL changes for every class short at placement, until the worst slack
       at placement is at least 0 ps at SS. Synthesis aimed at 800 ps left no
       class short (+3.9 ps, L2 filter products), so no RTL change was needed.
     - ``make grade-slack`` by class at placement and after the tree, and
       sign-off's slack (runs ``grade-trial-1``, ``grade-1``)
   * - G3
     - The L8 lever named the intensity, but the worst L8 path starts at
       ``entry_index`` and reads the error-sign queue.
     - minor
     - The term is computed ahead for both signs and the read index is
       registered. That restructure was tried at placement (L8 from +26.8 to
       +182.5 ps) and is kept as a trial, since L8 met 800 ps without it.
     - L8 class slack at placement and sign-off (runs ``grade-trial-1``,
       ``grade-trial-2``, ``grade-1``)
   * - G4
     - No result-path stage has a cycle to give up: the caller and error
       class keeps 288 ps at 800 ps and its two steps would need about 900 ps
       in one.
     - minor
     - The stage boundaries stay. The explicit filter structures (Booth
       recoding, compressor trees, prefix adders) were tried at placement and
       are kept as a trial for the same reason as G3.
     - Filter class slacks at placement and sign-off (runs ``grade-trial-1``,
       ``grade-trial-2``, ``grade-1``)
   * - G5
     - At 45.2% of the period the scorer would get 361.6 ps for a channel
       whose wire delay does not scale.
     - serious
     - The output delay stays at 410 ps in ``func``; the inputs keep 40.2% of
       the period (321.6 ps).
     - Sign-off timing with the grade's limits (run ``grade-1``); the SS
       Liberty model against the port budgets (``make grade-handoff-checks``)
   * - G6
     - The layout check holds 51% to 53% starting utilization, which fails
       once cell area grows in the fixed core.
     - serious
     - The grade's layout check holds the outline, pins and pin order equal to
       release 1.0's final DEF and the starting utilization at most 58%.
     - ``make grade-check-layout`` (52.45%, run ``grade-1``) and its bad case,
       ``make grade-check-layout-cases`` in CI
   * - P1
     - Each of the operand delay's five write-once entries is written straight
       from stage 1, behind a gate other than stage 1's: 1,790 bare
       register-to-register paths with the hold exposure of the shift stages,
       and the select adds 700 to 1,100 cells, so the hold and cell targets
       could not both be met by the operand delay alone.
     - serious
     - Each stage-1 bit reaches the entries through one HB1xp67 of its own
       (``flow/operand_delay_branches.tcl``, 358 buffers, kept from removal and
       counted with the hold cells). Stage 1's, the entries' and stage 7's
       gates hang on one tree buffer with the lane's head gate
       (``flow/clock_gate_groups.tcl``), and so do the window's gates and the
       configuration's and banks' gates.
     - Hold cells by cause (``make hold-causes``) and placed cells with the
       spares apart, beside release 2.0's, in the run record
       (``runs/grade_low_power.rst``, runs ``lp-trial-1`` and ``lp-1``)
   * - P2
     - Stage 1 starts the grade's worst setup path (into an L2 product, +3.9 ps
       at placement); five more loads a bit would slow it by 10 to 25 ps at
       SS.
     - minor
     - The branch buffer of P1 is stage 1's only new load.
     - ``make lp-slack SLACK_STAGE=3_place`` beside ``make grade-slack``: the
       branch buffers did not hold the L2 class at release 2.0's slack at
       placement (-21.9 ps against +3.9 ps, and L8 -49.8 ps against
       +25.6 ps). The repair after the tree closed both, and sign-off's setup
       at SS is +16.7 ps (run ``lp-1``).
   * - P3
     - A pointer stepped on a flush's empty drain steps would land pending
       updates early.
     - minor
     - The pointer moves only when a well enters (``entry``), as the shift
       did.
     - ``test=readback`` (a flush with nine updates pending mid-run, and the
       final flush) and ``test=random`` (random flushes), bit-exact against
       the model, in sign-off's bench and in ``make lp-bench-checks``; the
       sequential proof below
   * - P4
     - Stage 7 and the entries are not reset, so a proof from reset that
       compares every output in every cycle fails on a correct unit.
     - minor
     - The proof compares ``window`` and ``update_valid`` in every cycle and
       the update outputs only while ``update_valid`` is 1. Stage 1 is not
       reset either, so ``window`` is compared from the first well's entry on;
       that is a narrower claim than the plan's "every cycle".
     - ``make operand-delay-proof`` (k-induction, depth 16) and ``make
       operand-delay-proof-cases`` (four and six entries each fail with a
       counterexample), both in CI
   * - P5
     - Release 2.0's restructured filter and L8 term cost 7,375 cells, more
       than the placed-cell budget allows.
     - minor
     - Not a lever of release 2.1.
     - None needed
   * - L1
     - The beat-kind term taps a port path: the D net of
       ``m<L>_axis_tuser[1]`` is ``rst_port_n & (load ? slot bit 33 :
       tuser[1])``, and ``load`` comes from ``m<L>_axis_tready``, whose arcs
       keep 3.3 ps in release 2.1's Liberty model.
     - serious
     - The term is the read select's net for slot bit 33, found in that D
       net's fan-in ahead of the enable and the reset; the ECO stops if a
       tapped net's fan-in reaches a port, a reset or any register but the
       slot and pointer registers.
     - ``make lf-taps`` (each tapped net proved equal to
       ``slot[read_pointer]`` over all 2^20 register states, and the proof
       failing on a wrong bit and on the ``tuser[1]`` D net); the stop case
       ``tap_reaches_port`` of ``make lf-eco-cases`` in CI; the Liberty
       port-budget margin and the ``tready`` arcs before and after
       (``runs/eco_limit_flags.rst``)
   * - L2
     - A metal-only ECO changes no cell, so DRC windows taken from cell
       changes find none, while the tapped nets end beside the east-edge
       port registers.
     - serious
     - The windows come from the wiring: every window that an old or new
       wire, via or patch of a changed net touches.
     - ``make lf-drc-windows`` and ``make lf-drc-coverage`` (the changed
       windows and the draws that checked them, ``runs/eco_limit_flags.rst``);
       ``make lf-windows-cases`` in CI, where a pair with no changed wiring
       must fail
   * - L3
     - The reason given against writing the flags at the slots was wrong:
       slot bits 31:30 exist in every slot.
     - minor
     - The reasons are the gate count (about 90 a lane against about 60) and
       the clock tree that spare flip-flops would change.
     - None needed
   * - L4
     - The flag path starts at 16 slot registers behind their own gates and at
       the free-running read pointer, and ends behind the output gate, so the
       derate on unshared clock paths counts.
     - minor
     - The class is timed from both kinds of start point, with the
       constraints' derates.
     - ``make lf-timing`` (flag class from the slots and from the pointer,
       setup at SS and hold at FF, before and after) and sign-off's
       ``slack`` check on release 2.2
   * - L5
     - The ECO's stop cases were defined on release 2.1's routed database,
       which CI never builds.
     - minor
     - The stop cases run on small made-up DEFs under
       ``tests/cases/eco_limit_flags/``.
     - ``make lf-eco-cases`` in CI
   * - S1
     - A reset of one cycle: the port registers, reset by the pin register
       alone, leave reset at edge ``k+2``, when the lane's reset first clears
       the state they reload, so both handshakes rise at ``k+3`` and a beat
       from before the reset can leave after it.
     - serious
     - The ports are reset by ``rst_port_n & rst_lane_n``; the specification
       allows a reset of one cycle. Release 1.2 is an ECO on release 1.1,
       release 2.3 is built anew; releases 1.0 to 2.2 are withdrawn.
     - ``test=reset`` (resets of one and two cycles, idle and with results
       waiting, output ready and stalled), which fails without the repair;
       sign-off's bench on releases 1.2 and 2.3
   * - S2
     - ``m<L>_axis_tready`` comes from the quality scorer across the channel,
       yet at 800 ps it had the inputs' 321.6 ps outside the block, 43.4 ps
       less than the specification's 365 ps.
     - serious
     - The 800 ps constraints give it 365 ps, with the reason, and the locked
       limits hold it there.
     - Sign-off's ``sdc`` and ``slack`` checks on release 2.3, and the
       Liberty port budgets (``make r23-handoff-checks``)
