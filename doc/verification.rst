Verification
============

The self-checking testbench ``tania_xeq_tb`` drives both lanes and compares
every output beat, in order, with the reference model ``xeq_model_pkg``, which
follows the specification (section Reference model) step by step. The bench
and the model were written from the specification and the interface
specification alone, without the RTL. Each run ends in ``BENCH PASS`` or
``BENCH FAIL`` and has a watchdog. The bench also checks that an output beat
is never changed or withdrawn before it is taken, that nothing comes out when
nothing is expected, and that every expected beat arrives.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``test=workload``
     - both lanes, two frames of eight 512-well rows, subtile change every 64
       wells, input always valid, output always ready, settings first, flush at
       the end; prints ``FIGURE wells_per_kcycle``
   * - ``test=idle``
     - settings, then 3,000 cycles with no valid well
   * - ``test=partial``
     - one well in four on both lanes, odd subtiles frozen
   * - ``test=random +seed=1``
     - random frames, packets and flushes, input gaps, output stalls of up to
       300 cycles
   * - ``test=ready +seed=2``
     - the same with the output always ready, counting every beat
   * - ``test=config``
     - packets between frames and inside rows, all 64 sets written without a
       flush
   * - ``test=readback``
     - readback mid-run, at subtile changes, after a flush, and two or three
       back to back during a long output stall; a flush after wells 0 to 99 of
       one subtile, followed by more wells of it
   * - ``test=short +seed=3``
     - subtile runs of one to nine wells with returning and third subtiles
   * - ``test=reset``
     - four resets in mid-row with ``tvalid`` high, with the output queue full,
       during a flush and during the preset; then, in releases 1.2 and 2.3,
       resets of one and two cycles, idle and with results waiting, with the
       output ready and stalled; a beat taken in the first ready cycle after
       each; the latency of one well with nothing waiting
   * - ``test=malformed``
     - every status bit provoked alone and together, checked by READ_STATUS;
       unknown-command packets cut by wells
   * - ``test=rows``
     - row lengths 16, 17, 23 and 512, both row parities, mid-row flushes
   * - ``test=saturation``
     - both output limits, both accumulator limits, rounding at one half; in
       release 2.2 also each limit flag reached exactly, clipped and one short

The twelve runs take under a second together in the simulator.

Coverage and mutants
--------------------

Coverage and mutants are measured by the sign-off command. The first run
(``signoff run --only mutants,coverage``, RTL of commit ``882ebe6``) gave 100%
of lines and 99.4% of branches, and caught 30 of 30 mutants over all modules
and 19 of 20 in control logic. Two mutants were set aside by the command's own
rule (a RAM's idle pins).

The whole sign-off run on the frozen RTL (run ``final-1``) gave the same
figures; its survivor is the same mutant, numbered 106 there. The survivor,
number 107 in the first run, holds the load of the newest centre-row column of
the window (``rtl/xeq_window.sv``, line 179) on a drain step, so the column
takes the centre-row well instead of zero. We read it as a mutant that changes
no output. A drain step marks that column as outside the row (east mask), and
two shifts later it reaches the west tap of the next row's first well, which
the west mask zeroes. No test can reach it, so none was added. The command
could not prove this, because the masks depend on the reachable state.

Release 1.1: macro clock checks
-------------------------------

Release 1.1 gates each SRAM macro's clock, which no output shows: a macro that
is clocked on an edge without chip enable does nothing, and a gate whose
enable sticks at one costs only power. The ECO's test patch
(``eco/sram_clock_gating/tb.patch``, written from the specification by an
author who did not write the RTL patch) therefore adds a checker that is bound
into both RAM wrappers, one for each of the eight macros. It takes the
wrapper's free clock and ``scan_en`` and the macro's ``clk`` and ``ce_in``
pins, and fails the run

* when the macro's clock rises while ``ce_in`` is low and ``scan_en`` is low,
  and
* when ``ce_in`` was high at a free clock edge that did not reach the macro.
  The gated edge comes in the same time step as the free one, in either
  order, so the check compares the times of the two edges half a cycle later.

Sign-off counts a ``bind`` as the bench reaching inside the design, so the
checker is not in ``design.json``'s bench list and sign-off's bench, gate and
mutant runs do not run it. ``make eco-bench-checks`` runs all twelve bench
runs on the patched RTL with it in the four-state simulator (all pass, 957
wells per 1,000 cycles), and ``make eco-assertion-cases`` shows each check
failing on a broken copy in ``tests/cases/sram_clock_gating/``: a gate enable
tied high (only the first check fires, and the bench's own output checks
still pass) and a gate that holds back one enabled edge (only the second
fires). Both targets run in CI.

On the patched RTL, sign-off's bench passes all twelve runs, coverage is 100%
of lines and 99.4% of branches, and mutants are caught 30 of 30 and 19 of 20
in control logic, with the same survivor as release 1.0 (``xeq_window.sv``,
line 179). Mutants 3 and 15 were set aside by the command's rule. Mutant 15
sticks lane 0's coefficient store chip enable at one, a fault for the macro
clock checker, which sign-off's mutant runs do not include.

Release 2.0: the 1.25 GHz grade
-------------------------------

The grade's sources are release 1.1's, with no RTL patch of its own, so its
function checks repeat release 1.1's on a new netlist. In run ``grade-1``
sign-off's bench passed all twelve runs (957 wells per 1,000 cycles),
coverage was 100% of lines and 99.4% of branches, mutants were caught 30 of
30 and 19 of 20 in control logic with the same survivor (number 106 there),
and the gate-level runs passed on the grade's synthesized and final netlists.
``make grade-bench-checks`` runs all twelve bench runs on the grade's sources
with the macro clock checks, and all pass. CI runs both on every landing.

The bench clocks at the design description's 909 ps, which the grade keeps,
so the bench runs prove the function but not the function at 800 ps. Timing
at 800 ps is sign-off's. The power runs, in sign-off and in the
standard-cell power check, clock the bench at 800 ps (``+period_ns=0.8``),
and all three loads end in ``BENCH PASS`` there.

The restructured filter and L8 term that were tried at placement
(``grades/1250mhz/trials/filter_and_l8.patch``) passed the same bench,
coverage and mutant checks, with every mutant drawn in their new logic
caught, but they are not part of the grade.

Limit flags (releases 2.2 and 2.3)
----------------------------------

Release 2.2's patches, which release 2.3 keeps, (``eco/limit_flags/``) give the model the two flags and
add directed cases to ``test=saturation``, so the twelve runs stay twelve.
Two frozen coefficient sets weight a well and its west and east neighbours by
+1.0 or -1.0, so that a corrected channel is exactly the sum of three
intensities, and rows of (4095, 4095, k, 0) reach, on each channel, 8191 and
-8192 exactly, clipped above and below, and 8190 and -8191. A third set makes
readbacks with bits 31:30 at 01, 10 and 11, and readbacks whose channel
fields read 0x1fff or 0x2000 with the flag bit low. Every result beat is
compared with the model, flags included, and the beats of these sets also
with the bench's own plan, which catches a fault that the model and the RTL
would share. The run fails if any planned value or readback pattern never
reached the output. With one flag dropped from a copy of the RTL, sign-off's
bench failed in four runs.

Sign-off's bench, coverage and mutants on the patched sources (runs
``lf-1`` and CI): all twelve runs pass, lines 742 of 742 and branches 327 of
329 are covered, and mutants are caught 30 of 30 and 19 of 20 in control
logic, with release 2.1's survivor. No mutant of the default draw fell on the
flag lines, so none tested them. ``make lf-bench-checks`` runs the twelve runs
with the macro clock checks, and all pass.

Releases 1.2 and 2.3: the port reset
------------------------------------

The patch ``eco/reset_hold/tb.patch`` adds to ``test=reset`` eight resets of
one and two cycles (idle or with results waiting in both lanes, the output
ready or stalled around the reset) and the latency check of one well. From
edge ``k+2`` until ``s<L>_axis_tready`` rises after the preset, both
handshakes must be low; a ready seen less than 64 cycles after ``rst_n`` is
high fails, since the preset cannot be over by then; the bench's first beat,
offered through the preset, must be taken in the first ready cycle; and the
model is cleared at ``k+1``, so a beat from before the reset that leaves after
it fails the comparison. On the sources without ``eco/reset_hold/rtl.patch``
the run fails on both releases' source stacks, first with ``s_axis_tready is
1 at edge k+3``; with the patch it passes. A copy of the RTL that delays the
output by a cycle failed the latency check with 14 cycles.

Sign-off's bench, coverage and mutants on the patched sources: release 1.2
(run ``rh-1``) passes all twelve runs, covers 731 of 731 lines and 324 of 326
branches, and catches 30 of 30 mutants and 19 of 20 in control logic; release
2.3 (run ``r23-3``) passes all twelve, covers 742 of 742 lines and 329 of 331
branches, and catches 30 of 30 and 19 of 20. The survivor is the known one at
``xeq_window.sv:179``. No mutant of either draw fell on the ports' new reset
term. ``make r12-bench-checks`` and ``make r23-bench-checks`` run the twelve
runs with the macro clock checks, and all pass.

Known weaknesses
----------------

* The model and the bench were written by one author. A misreading of the
  specification common to both would not be seen.
* Resets of one and two cycles are driven on both lanes at once, since they
  share ``rst_n``. Only the one-cycle resets fail without the port reset of
  releases 1.2 and 2.3. A short reset during a flush, during the preset or at
  the edge where ``s<L>_axis_tready`` first rises is not driven.
* The latency of 13 cycles is checked for one well, with rows of 16 wells,
  one subtile and the output ready. With a bank miss or a stalled output it
  is not checked.
* The check that a beat is taken in the first ready cycle after a reset can
  fail only if the bench offers none; whether the lane handles that beat
  rests on the model comparison.
* The check that a beat stays unchanged until taken is skipped at edge
  ``k+1`` of a reset.
* ``scan_out`` is not checked by this bench. Scan shift is tested on the
  final netlist by its own check (``make check-scan-shift``).
* Throughput is measured in the workload run only.
* ``test=malformed`` cuts unknown-command packets by wells in three places
  (after inner beats, right after the header, and by a row's last well), and
  every output beat and status word is compared with the model. The status
  words are also held to the planned value (BAD_COMMAND and BAD_LENGTH), so a
  fault shared by the model and the RTL fails there. A cut during a flush, by
  a start-of-frame well or while the output is stalled is not driven, and only
  one seed is run.
* The macro clock checks hold the gated clock to ``ce_in``, not ``ce_in`` to
  real need: a chip enable that is high more often than the design needs
  passes. They never see scan shift, since the bench keeps ``scan_en`` low,
  and they do not judge unknown values.
