Reset hold ECO (release 1.2)
============================

Release 1.2 is release 1.1 with each lane's input and output ports reset by
``rst_port_n & rst_lane_n``. In releases 1.0 to 2.2 the port registers took
``rst_port_n`` (the pin register) alone. After a reset of one cycle they left
reset at edge ``k+2``, the edge at which ``rst_lane_n`` first cleared the lane,
and so reloaded the lane's state from before the reset: ``s<L>_axis_tready``
and ``m<L>_axis_tvalid`` rose at edge ``k+3``, an input beat was taken during
the preset and a result beat from before the reset could leave after it.
Resets of two cycles or more were not affected.

The RTL change is ``eco/reset_hold/rtl.patch`` (``xeq_lane`` hands the AND to
both ports) and the bench change ``eco/reset_hold/tb.patch``. The layout change
is ``flow/eco_reset_hold.tcl``, run by ``make r12-route`` on a copy of release
1.1's routed database, which make rebuilds from the frozen sources. The
sign-off configuration is ``signoff/tania_xeq_reset_hold.toml``. Run
``rh-1`` is the ECO built and signed off with ``--record`` in the working
build at ``ffbdeaa`` with the bench patch of that commit; figures below are
from it.

The bench
---------

The reset run now also drives resets of one and two cycles, idle and with
results waiting in both lanes, with the output ready and with it stalled
(``doc/verification.rst``). On the sources without the RTL patch it fails on
both release 1.2's and release 2.3's source stacks, first with::

   [2867000] cycle 3155 lane 0: ERROR s_axis_tready is 1 at edge k+3, 2 cycles after reset, before the preset is done

and, for a one-cycle reset with results waiting, ``m_axis_tvalid is 1 at edge
k+3`` and ``beat 01ee7e77 user 00 last 0 with nothing expected``, the beat
from before the reset. With the patch it passes, with ``s<L>_axis_tready``
rising 67 cycles after the reset, a beat taken in the first ready cycle after
each of 11 resets a lane, and a well's result 13 cycles after the beat that
completes it. The two-cycle resets pass with or without the patch.

The edits
---------

The script follows the buffer tree of ``rst_pin_n`` (through buffers and
inverters, keeping each net's polarity) to every input pin it reaches. The
pins on the two ``rst_lane_n`` registers and one scan input stay. Every other
pin must reach, through logic, only registers of one lane's input port or
output port; the script stops on a pin that reaches any other register, a
port, or both lanes, and on any other count of groups than two a lane. In
release 1.1 it found 24 pins in four groups. For each group it taps the
nearest inverted net of each tree (``rst_pin_n`` and the lane's
``rst_lane_n``), and a NOR2x1 of the two gives ``rst_port_n & rst_lane_n``,
an OR2x2 its complement for the one pin that took the reset inverted (the
enable of ``tuser`` and ``tlast``). Each gate goes on fill within a micron of
its pins' centre, and only the six new nets and the two taps' wiring change.

.. list-table::
   :header-rows: 1

   * - Gate
     - Cell
     - Place (um)
     - Pins moved
   * - ``eco_reset_hold_u_lane0_u_input_port``
     - NOR2x1
     - 44.982, 62.100
     - 7
   * - ``eco_reset_hold_u_lane0_u_output_port``
     - NOR2x1
     - 204.606, 52.920
     - 4
   * - ``eco_reset_hold_u_lane0_u_output_port_inverted``
     - OR2x2
     - 204.768, 52.380
     - 1
   * - ``eco_reset_hold_g_lane1_u_lane1_u_input_port``
     - NOR2x1
     - 40.230, 81.540
     - 7
   * - ``eco_reset_hold_g_lane1_u_lane1_u_output_port``
     - NOR2x1
     - 208.062, 103.950
     - 4
   * - ``eco_reset_hold_g_lane1_u_lane1_u_output_port_inverted``
     - OR2x2
     - 207.630, 103.680
     - 1

The router left no violation, and the ECO's own timing through the gates
kept 285.0 ps of setup at SS and 83.4 ps of hold at FF. The ECO netlist that
sign-off takes as its synthesized netlist is release 1.1's final netlist with
the same edits, written by ``scripts/reset_hold_netlist.py`` from the edit
list, which fails if a moved pin is not on the net the list names
(``make r12-netlist-cases`` shows each of its failures in CI).

Sign-off
--------

``make r12-signoff SIGNOFF_FLAGS=--record``::

   PASS  frozen       5 of 5 items passed, 154 s
   PASS  slack        36 of 36 items passed, 199 s
   PASS  bench        15 of 15 items passed, 239 s
   PASS  drc          3 of 3 items passed, 962 s
   PASS  mutants      2 of 2 items passed, 974 s
   PASS  rtl          7 of 7 items passed, 1249 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS tania_xeq_reset_hold: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``eco-1``)
     - Release 1.2 (``rh-1``)
   * - Setup, ``func``, SS (ps)
     - +37.3
     - +37.3
   * - Hold, ``func``, FF / SS (ps)
     - +8.1 / +27.1
     - +8.1 / +27.1
   * - Cells added, removed, resized, moved
     - 29, 8, 1, 17 (on release 1.0)
     - 6, 0, 0, 0
   * - Standard cells, full / idle / partial (mW)
     - 31.85 / 2.34 / 9.03
     - 31.85 / 2.34 / 9.03
   * - Total, full / idle / partial (mW, estimate)
     - 41.15 / 3.62 / 12.37
     - 41.15 / 3.62 / 12.37
   * - Sign-off power (mW, with the macros counted twice)
     - 64.20
     - 64.20
   * - Static drop (estimate)
     - 1.53%
     - 1.53%
   * - Lines, branches covered
     - 731 of 731, 324 of 326
     - 731 of 731, 324 of 326
   * - Mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20

The register proofs of sign-off's ``rtl`` check cover 11,801 of 12,305
registers, the rest being compared over random cycles, as for release 1.1.
The project's own checks (scan shift, reset X, clock gating, SLVT share,
standard-cell power, abstract, Liberty and LEF pins) all pass; the SS
Liberty model's least margin is ``m0_axis_tuser`` at 22.4 ps, as in release
1.1.

DRC
---

The ECO placed its gates in five windows of the DRC grid, (4, 6), (4, 8),
(20, 5), (20, 10) and (21, 10) by column and row, and the wiring of its 14
new or rerouted nets touches 45 windows, these five among them (``make
r12-drc-coverage``, which compares release 1.1's and release 1.2's final
DEFs). Sign-off's default draw checked (20, 5) and (20, 10). Probes of seeds 2
to 25 (each draw stopped once it had written its 66 window clips) showed
seed 4 taking (4, 6) and (4, 8), and seed 22, alone among them, (21, 10) on
the east edge. Run ``rh-drc-1`` (``make -j 2 r12-drc-coverage DRC_THREADS=3``)
drew both in full::

   draw reset_hold: 66 windows placed, 0 unplaced; drc_violations 0, stock markers 31307; ECO windows 2: (20, 5) (20, 10)
   draw r12_drc_4: 66 windows placed, 0 unplaced; drc_violations 0, stock markers 31916; ECO windows 3: (4, 6) (4, 8) (20, 10)
   draw r12_drc_22: 66 windows placed, 0 unplaced; drc_violations 0, stock markers 30668; ECO windows 1: (21, 10)
   wiring: 35 of its 45 windows checked, 30 of the 40 outside the ECO windows (not required)
   checked 5 of 5 ECO windows in 3 draws, at least

Every window with a new gate was checked and clean. Ten windows that only the
two taps' rerouted wiring crosses were not drawn; the rest of the die keeps
release 1.1's record.

What went unchecked
-------------------

* The ECO script's stops (a pin reaching another register, a port or both
  lanes, a missing reset register, no fill within 15 um) are not run on bad
  inputs; only its netlist script's are (``make r12-netlist-cases``).
* Ten windows crossed by rerouted tap wiring were not drawn.
* No mutant of sign-off's draw fell on the ports' new reset term
  (``rst_ports_n`` in ``xeq_lane.sv``), so the mutants did not test it; the
  reset run does, and fails without it.
