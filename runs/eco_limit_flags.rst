Limit flags ECO (release 2.2)
=============================

Release 2.2 is release 2.1 with two flags in the result beat: bit 30 is high
when corrected channel A is 8191 or -8192, bit 31 likewise for channel B
(``doc/interface.rst``, Output beats). It is a metal-only ECO on release
2.1's routed database: spare cells take the flag logic, and no cell is added,
removed, moved or resized. The RTL, model and bench changes are the patches
under ``eco/limit_flags/``; the layout change is ``flow/eco_limit_flags.tcl``
(edit), ``flow/eco_limit_flags_route.tcl`` (routing of the changed nets) and
``scripts/splice_def.py``, run by ``make lf-route`` on release 2.1's
``6_final.odb``. The sign-off configuration is
``signoff/tania_xeq_1250mhz_limit_flags.toml``.

Runs ``lf-trial-1`` to ``lf-trial-7`` tried the gate form and the choice of
spares. Run ``lf-1`` is the ECO as it now stands, built by ``make
lf-signoff`` at commit ``ff59e2e``, signed off with ``--record`` and checked
with every target below; its views were committed at ``4d5e961``. Figures
below are from it unless another run is named.

Where the flags are made
------------------------

The flags are a function of the beat that the read pointer selects, so they
need no register of their own. We OR them into the D of
``m<L>_axis_tdata[30]`` and ``[31]``, whose registers carry accumulator bits
15:14 on readbacks and hold zero on result beats. Both registers sit behind
the output port's clock gate and load on ``load``, as before. Written at the
slots instead, each of the 16 slots would need a select on both flag bits
(about 90 gates a lane against about 60), and spare flip-flops would change
the clock tree that ``[frozen]`` holds.

Each lane and channel reads 17 nets of release 2.1 (``taps.txt`` of the
edit step):

* the 14 channel bits, taken ahead of the hold and repair buffers on the D
  nets of ``m_axis_tdata[13:0]`` and ``[27:14]`` (lane 1's bits carry hold
  buffers there, which were sized for one load);
* ``k``, the read select's output for slot bit 33 (high on readback and
  status beats). It is found in the fan-in of ``m_axis_tuser[1]``'s D ahead
  of the ``load`` enable and the port reset, as the nearest net whose
  fan-in is the 16 slot registers' bit 33 and the read pointer alone (lane 0
  ``_034127_``, lane 1 ``_020089_``);
* ``old``, the flag register's own D net (the read select of slot bit 30 or
  31).

The edit step stops when any tapped net's fan-in reaches a port, a reset or a
register other than the lane's 16 slot registers of that bit and its read
pointer. ``make lf-taps`` then proves each of the 62 tapped nets equal to
``slot[read_pointer]`` of its bit over all 2^20 states of those 20 registers,
from the cells' Liberty functions. It fails, as it must, on a taps file that
names bit 1 for bit 0's net and on one that names ``m_axis_tuser[1]``'s D net,
whose fan-in reaches the ``filled`` registers and ``m0_axis_tready``.

Gate form
---------

For one channel with bits ``d0`` to ``d13``, the new D is
``old | C & (U | V)``. ``C`` is bits 0 to 2 unlike bit 13 with ``k`` low,
``U`` is bits 3 to 12 high with bit 13 low and ``V`` bits 3 to 12 low with
bit 13 high. Together they hold exactly for 8191 (``0_1111111111111``) and
-8192 (``1_0000000000000``) on a result beat. The two channels of a lane
build ``U`` and ``V`` from different gate kinds, so that the spares beside
each port are used evenly (the forms are written out in the script):

.. list-table:: Gates of one lane
   :header-rows: 1

   * - Part
     - Channel A
     - Channel B
   * - bit 13 buffer, ``C`` (3 XOR2, INV, 2 NAND2, OR2), ``V2``, ``old``
       inverter, final AOI21 and OAI21
     - 13
     - 13
   * - ``U`` (bits 3 to 12 high, bit 13 low)
     - 5 NAND2, 3 NOR2, 2 AND2
     - 4 AND2, 3 NAND2, 2 OR2, NOR2
   * - ``V1`` (bits 3 to 10 low)
     - 4 OR2, 2 NOR2, AND2
     - 4 NOR2, 2 NAND2, NOR2
   * - Levels from a channel bit to the D
     - 6 (``U``), 5 (``V``), 4 (``C``)
     - 6, 5, 4

The final gate is ``OAI21(nc, nw, no)``, which gives ``(C & W) | old`` from
``C``, ``W = U | V`` and ``old`` inverted, so that ``old`` passes through one
inverter and one gate. A NAND2 may be an AOI21 with B left on its tie or an
OAI21 with A2 left on its tie, and a NOR2 an AOI21 with A1 and A2 joined.

The flag path
-------------

The flag path starts at the read pointer and the slot registers and passes the
16-way read select. The select's outputs arrive 830 to 850 ps after the clock
edge at the source, and the output register needs its D by 1,085 to 1,110
ps, so the flag logic and its wires have about 250 ps. The spares within about 30 um of each
output port are seven clusters of nine logic kinds (63 cells), while a lane's
two channels need about 60 gates of fewer kinds, so a few gates must come from
clusters 60 um away, and their x1 drive on such wires costs 100 ps or more.

.. list-table:: Attempts, worst flag path slack at SS (ps)
   :header-rows: 1

   * - Run
     - Change
     - Estimate (placement parasitics)
     - Routed, the project's timing
     - Sign-off
   * - ``lf-trial-1``
     - one U/V form (28 two-input gates a channel, 5 levels), each gate on
       the nearest free spare from the output back
     - -376
     - -
     - -
   * - ``lf-trial-2``
     - channel bits taken ahead of the hold buffers; gates moved or traded
       while the total half-perimeter falls
     - -142
     - -122 (flow report)
     - -
   * - ``lf-trial-3``
     - the two forms above that use XOR2 and INV, gates served by one kind
       placed first, bit 13 buffered
     - -56
     - -49
     - -
   * - ``lf-trial-4``
     - gates moved while an estimate of the flag delay (drive times wire and
       pin load) falls
     - -37
     - -43
     - -21.5, 3 endpoints; ``frozen`` also failed, for M1 in its ``layers``
   * - ``lf-trial-5``
     - then timed trials: each gate on the worst flag register's worst path
       tries its 20 nearest spares with the router's timer and placement
       parasitics, and a trial stays only if it raises the worst flag slack
       or the sum at the same worst
     - -14.1
     - -
     - -6.0, 1 endpoint (``--only slack``)
   * - ``lf-trial-6``
     - then a free BUFx2 next to a driver on that path may repeat its net
     - -10.5
     - -
     - +3.1, ``SIGNOFF PASS``; but a move undone after a repeater could leave
       the repeater's loads on the bare net, unscored
   * - ``lf-trial-7``
     - moves keep every repeated net's loads on its repeater
     - -10.5
     - -
     - -0.8, 1 endpoint (run stopped)
   * - ``lf-1``
     - moves and repeaters tried on every flag register's worst path, worst
       first, and no repeater stacked on a repeated net
     - -10.5
     - -5.4
     - +3.7

The edit step reports the trials (``edit.log``):

.. code-block:: text

   ECO: flag slacks before the timed trials (ps): -37.2 -14.5 -14.0 -36.2
   ECO: pass 0, flag slacks after 17 timed rounds (ps): -14.1 -6.8 0.0 -10.6
   ECO: pass 2, flag slacks after 2 timed rounds (ps): 1.5 -6.8 1.2 -10.5
   ECO: flag slacks after the timed trials, with 4 repeaters (ps): 1.5 -6.8 1.2 -10.5
   ECO: 124 spares wired in 4 flag channels, 204 nets changed

The routed figures of the project's own timing (``make lf-timing``) read the
flow's Liberty with sign-off's extracted parasitics. On the worst endpoint
they put the select output 9 ps later than sign-off does, upstream of the
spares, so they are 9 ps below sign-off's slack. Sign-off's figure is the one
that counts. ``make lf-timing`` gives the class by start point before and
after the ECO:

.. list-table:: Release 2.1 (``lp-1``) against release 2.2 (``lf-1``), ps, the project's timing
   :header-rows: 1

   * - Lane, path
     - Setup SS before
     - after
     - Hold FF before
     - after
   * - 0, flag 30 from the slots
     - +515.6
     - +241.0
     - +19.2
     - +33.0
   * - 0, flag 30 from the read pointer
     - +259.8
     - +22.1
     - +87.2
     - +101.7
   * - 0, flag 31 from the read pointer
     - +291.1
     - +0.8
     - +72.9
     - +109.3
   * - 1, flag 30 from the read pointer
     - +271.2
     - +16.5
     - +67.8
     - +100.5
   * - 1, flag 31 from the read pointer
     - +272.9
     - -5.4
     - +67.8
     - +101.5
   * - 0 / 1, channel bits
     - +219.0 / +259.5
     - +179.6 / +187.5
     - +18.8 / +21.0
     - +23.0 / +25.9
   * - 0 / 1, ``m<L>_axis_tready`` arcs
     - +46.5 / +33.9
     - +46.1 / +34.9
     - +29.2 / +34.7
     - +29.3 / +35.0

The flag paths from the slots keep more than 220 ps. The ``tready`` arcs and
``tuser[1]`` move by at most 1 ps, since no tapped net lies on them. In the
Liberty model, counted from the mean register clock arrival, every port
budget is met with 4.0 ps left at ``m1_axis_tready`` (release 2.1: 3.3 ps),
from ``make lf-handoff-checks``:

.. code-block:: text

   budgets counted from the mean clock arrival, 326.7 ps after the clock pin (func SS, build/signoff/limit_flags)
   m1_axis_tready   inp     1      120.7   451.4     4.0  m1_axis_tready fall_constraint (setup_rising group ...)
   PASS budgets: every port of tania_xeq_ss.lib within its budget; least margin m1_axis_tready 4.0 ps

Spares
------

124 of the 378 logic spares are wired: 120 flag gates and four BUFx2
repeaters (two on lane 0's bit 13 and channel nets, two on lane 1's).

.. list-table:: Spares used and left by kind (``make lf-spare-cells``)
   :header-rows: 1

   * - Kind
     - Used
     - Left
   * - AND2x2
     - 18
     - 24
   * - AOI21x1
     - 17
     - 25
   * - BUFx2
     - 8
     - 34
   * - INVx2
     - 8
     - 34
   * - NAND2x1
     - 14
     - 28
   * - NOR2x1
     - 16
     - 26
   * - OAI21x1
     - 15
     - 27
   * - OR2x2
     - 16
     - 26
   * - XOR2x1
     - 12
     - 30
   * - DFFHQNx1, TIELOx1
     - 0
     - 84, 42

By place, the seven clusters beside each output port (``spare_c2``, ``c6``,
``c7``, ``c8``, ``c27``, ``c28`` and ``c29`` for lane 0; ``c11``, ``c15``,
``c16``, ``c17``, ``c39``, ``c40`` and ``c41`` for lane 1) give 7 to 9 cells
each, and ``c1``, ``c5``, ``c10`` and ``c37``, 60 to 70 um west of the
ports, give 14. The 24 clusters over the lanes' west logic are untouched.
Every wired spare drives a load, and every other spare keeps its inputs on
its cluster's tie net.

Routing
-------

Every changed net loses its wiring. A scratch session reads the edited DEF,
makes every other net special with its wires and vias as fixed shapes, and
routes the changed nets alone on M2 to M5 (0 violations); their new wiring
then replaces their entries in the edited DEF. This keeps the router from
moving neighbouring wires and clock nets, as it does on a routed database.

.. list-table:: Changed nets (``make lf-drc-windows``)
   :header-rows: 1

   * - Nets
     - Count
     - Wire before (um)
     - Wire after (um)
   * - tapped nets (channel bits, ``k``, ``old``)
     - 62
     - 242.7 (M2 134.8, M3 56.9, M4 50.5, M5 0.5)
     - 5,184.5 in all (M2 509.4, M3 749.1, M4 2,711.2, M5 1,214.8)
   * - new flag and repeater nets
     - 124
     - -
     -
   * - spare tie nets that lost pins
     - 18
     - -
     -

The changed layers are V1 (M1 pin vias), M2, V2, M3, V3, M4, V4 and M5.
M1's shapes count as changed too, since each via to an M1 pin is drawn on M1.
V5 and M6 to M9 are held unchanged by ``[frozen]`` ``layers``, and
``base_layers`` and ``clock_tree`` hold every cell, its place and the tree.

Sign-off and proofs
-------------------

.. code-block:: text

   PASS  frozen       15 of 15 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=204
            setup_slack_func_SS_ns=0.003669 hold_slack_func_FF_ns=0.008279

The run itself failed ``rebuilt``, since the committed views were those of
``lf-trial-7``'s layout; they were renewed from ``lf-1``'s at ``4d5e961``,
and ``signoff run --only rebuilt`` then passed.

* ``make lf-equiv`` (eqcheck, register by register): the ECO netlist, which
  is release 2.1's final netlist with the ECO's 378 pin edits and sign-off's
  ``files.synth``, equals release 2.1's netlist with each flag D written as
  the assign ``old | ~k & (bits == 8191 | bits == -8192)``, with ``k`` taken
  from the slot registers and the read pointer. Against release 2.1's own
  netlist it differs at exactly the four flag registers of 50,872 compare
  points, and a reference that flags 8190 in place of 8191 is found different.
* Sign-off's ``equiv`` proves the ECO layout's netlist equal to the ECO
  netlist, and ``rtl`` proves it equal to the patched RTL.
* The bench, coverage and mutants pass on the patched sources (lines 742 of
  742, branches 327 of 329, 30 of 30 mutants and 19 of 20 control mutants,
  the survivor being ``xeq_window.sv:179`` as in release 2.1). No mutant of
  the default draw fell on the flag lines of ``xeq_output_port.sv``.

Power
-----

.. list-table:: Power at 1.25 GHz, one block, mW
   :header-rows: 1

   * - Load
     - Release 2.1 standard cells
     - Release 2.2 standard cells
     - Release 2.2 total (estimate)
   * - Full
     - 33.39
     - 33.52
     - 43.94
   * - Idle
     - 2.50
     - 2.50
     - 3.82
   * - Partial
     - 9.40
     - 9.45
     - 13.11

The flag logic adds 0.13 mW at full load. Sign-off's own figure for the
whole block is 70.19 mW (release 2.1: 70.06).

DRC
---

The windows that the ECO changed come from the wiring: every window that an
old or new wire, via or patch of a changed net touches (``make
lf-drc-windows``). No cell differs, so the other windows hold the same
geometry as release 2.1's and keep its record. 53 windows changed, all
along the east edge from rows 2 to 12, and none is among the 43 windows that
no draw of release 2.1 reached, so no route had to be kept out of one.
Sign-off's default draw of ``lf-1`` checked 15 of them, and seven seeds of
release 2.1's draws (39, 24, 9, 3, 23, 25 and 40), picked greedily from the
windows each drew there, reach the other 38. ``make lf-drc-draws`` ran the
seven on ``lf-1``'s GDS (run ``lf-drc-draws-1``), each with its own
``--out``, beside the release run and CI. Every draw was clean. Five of the
seeds and the default draw placed their windows on release 2.2's GDS as on
release 2.1's; seeds 24 and 23 placed theirs elsewhere, so a seed's windows
follow the GDS as well as the die. The eight draws still reached every
changed window, and ``make lf-drc-coverage`` checked all 53:

.. code-block:: text

   draw limit_flags: 66 windows placed, 0 unplaced; drc_violations 0, stock markers 31299; changed windows 15
   draw lf_drc_39: 66 windows placed, 0 unplaced; drc_violations 0, stock markers 29950; changed windows 20
   checked 53 of 53 changed windows in 8 draws

.. code-block:: text

   changed wiring, north row first (nets that touch a window, 9 for nine or more)
     ......................
     ......................
     ..................1299
     ................459999
     ................518999
     ..............99989999
     ..................3931
     ...................3..
     ...................3..
     .............498899963
     .................99999
     .................29999
     ..................2571
     ......................
     ......................

   draws that checked each changed window
     ......................
     ......................
     ..................1141
     ................234133
     ................312142
     ..............13224251
     ..................4311
     ...................4..
     ...................1..
     .............442244341
     .................53531
     .................42321
     ..................1111
     ......................
     ......................

What failed or went unchecked
-----------------------------

* ``lf-trial-1`` to ``lf-trial-3`` were judged on estimates and the project's
  own timing only, without a sign-off run.
* The timed trials estimate wires from placement. At ``lf-1`` they left the
  worst flag path at -10.5 ps by their estimate, and sign-off's extracted
  timing gives +3.7 ps, which is the smallest margin of any release.
* The project's own timing of the flag class reads 9 ps below sign-off's on
  the worst endpoint, as above, and lists that path under 0 as a note.
* The made-up databases of ``make lf-eco-cases`` stop the edit step for each
  fault; the timed trials, which need the libraries, run only on the real
  database.
