Tania-XEQ specification
=======================

Tania-XEQ removes spatial crosstalk from the well intensities of one flowcell
camera. It has two identical lanes. Each lane takes a raster of wells on an
AXI4-Stream input, keeps the last two rows in line buffers, forms the
seven-well hexagonal neighbourhood of every well, filters each dye channel with
seven adaptive taps, calls a base, and sends the base and both corrected
channels out on its own AXI4-Stream output. A sign-error LMS loop adapts the 14
taps, with one coefficient set for each of 64 subtiles. The block is hardened
flat on ASAP7 at 909 ps (1.1 GHz), with one clock, a synchronous reset, clock
gating, operand isolation and full scan. The chip carries four instances, one
per camera.

The ports, beat formats, packet encoding and status bits are given in the
interface specification. This document gives the function, the order of
events, the lane's structure and the physical plan.

Function
--------

Numbers
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - Intensity ``x``
     - 12-bit unsigned
     - 0 to 4095
   * - Accumulator ``w``
     - 16-bit signed, Q2.14
     - -32768 to 32767 (-2.0 to just under 2.0)
   * - Coefficient ``c``
     - 12-bit signed, Q2.10, ``c = w >>> 4`` (floor)
     - -2048 to 2047
   * - Product ``x * c``
     - 24-bit signed
     - -8,386,560 to 8,382,465
   * - Sum of seven products ``s``
     - 27-bit signed
     - fits without overflow
   * - Corrected value ``y``
     - 14-bit signed
     - -8192 to 8191
   * - Thresholds ``t_A``, ``t_B`` and targets ``g_A``, ``g_B``
     - 14-bit signed
     - -8192 to 8191
   * - Step ``k``
     - 4-bit unsigned
     - 0 to 15

Here ``>>>`` is an arithmetic shift right, that is a division rounded toward
minus infinity.

Neighbourhood
~~~~~~~~~~~~~

A well at row ``r`` and column ``c`` has seven neighbours, numbered as below.
Odd rows are offset half a pitch to the right, so the wells above and below sit
at columns ``c-1`` and ``c`` on even rows and at ``c`` and ``c+1`` on odd rows.
Row parity counts from row 0, the first row of the frame.

.. list-table::
   :header-rows: 1

   * - Tap ``j``
     - Even row ``r``
     - Odd row ``r``
   * - 0 (centre)
     - ``(r, c)``
     - ``(r, c)``
   * - 1 (west)
     - ``(r, c-1)``
     - ``(r, c-1)``
   * - 2 (east)
     - ``(r, c+1)``
     - ``(r, c+1)``
   * - 3 (upper left)
     - ``(r-1, c-1)``
     - ``(r-1, c)``
   * - 4 (upper right)
     - ``(r-1, c)``
     - ``(r-1, c+1)``
   * - 5 (lower left)
     - ``(r+1, c-1)``
     - ``(r+1, c)``
   * - 6 (lower right)
     - ``(r+1, c)``
     - ``(r+1, c+1)``

A neighbour outside the frame (column below 0 or at the row length and above,
row above the first or below the last) reads as intensity zero on both
channels. So does a neighbour that had not been accepted when a flush was
accepted (see Flush).

Filter, caller and error
~~~~~~~~~~~~~~~~~~~~~~~~

Each channel ``ch`` (A or B) is filtered on its own intensities with its own
seven accumulators ``w[ch][j]``:

.. code-block:: text

   s[ch] = sum over j of x[ch][j] * (w[ch][j] >>> 4)
   y[ch] = saturate14((s[ch] + 512) >>> 10)

``saturate14`` clamps to -8192 and 8191. The addition of 512 before the shift
rounds half up.

The caller compares each corrected value with its threshold. The base is the
pair of decisions: ``base[0] = (y[A] >= t_A)`` and ``base[1] = (y[B] >= t_B)``.
Which nucleotide each code means is the host's business.

The error unit takes the target of each channel as ``g[ch]`` when the
channel was called on and 0 when it was called off, and gives
``e[ch] = sign(target[ch] - y[ch])``, which is +1, 0 or -1 (0 when they are
equal).

Update
~~~~~~

The update of well ``n`` changes all 14 accumulators of the set of the well's
subtile, unless that subtile is frozen:

.. code-block:: text

   term[ch][j] = e[ch] == 0 ? 0
               : k == 0 ? e[ch] * x[ch][j]
               : (e[ch] * x[ch][j] + 2^(k-1)) >>> k
   w[ch][j] = saturate16(w[ch][j] + term[ch][j])

``saturate16`` clamps to -32768 and 32767. The intensities are the same seven
neighbour values (zeros included) that the filter took for that well, and the
step ``k`` and freeze bit are those in force when the well was processed.

For example, with ``k = 4``, ``e = -1`` and ``x = 23``, the term is
``(-23 + 8) >>> 4 = -1``; with ``e = +1`` it is ``(23 + 8) >>> 4 = 1``.

The identity set has ``w = 16384`` (1.0) on tap 0 of both channels and 0
elsewhere, so ``y = x``.

Order of events
---------------

The output of a lane is a function of its input stream alone, whatever the
handshake timing on either side. This section defines that function. The
reference model in ``model/`` follows it step by step.

Frames and rows
~~~~~~~~~~~~~~~

A well beat carries two intensities and a subtile number. The lane counts
columns itself. The first row after reset or a flush sets the row length
``L`` at its ``tlast`` (from 16 to 512 wells). Every later row has ``L``
wells; the row ends at column ``L-1`` whatever ``tlast`` says. A row starts a
new frame when its first well has ``tuser[0]`` set, and the first row after
reset or a flush always starts a frame. The interface specification lists how
each malformed case is handled and which status bit it sets.

Processing order
~~~~~~~~~~~~~~~~

A well is processed once its neighbourhood is complete, that is when the well
below and to the right of it in the stream has been accepted:

* well ``(r, c)`` with ``c < L-1`` completes when input well ``(r+1, c+1)`` is
  accepted;
* well ``(r, L-1)`` completes when input well ``(r+1, L-1)`` is accepted, so
  the ``tlast`` of row ``r+1`` completes the last two wells of row ``r``;
* the last row of a frame completes as the first row of the next frame
  arrives, column by column as above, with its lower neighbours read as zero;
* a flush completes every well that is still waiting.

Wells are processed in the order in which they complete, and that is also the
order of their results on the output. Processing numbers the wells of a lane
``n = 0, 1, 2, ...`` from reset; the number is never reset by a flush or by
a frame.

With the output ready and nothing waiting, a well's result beat transfers 13
cycles after the edge at which the beat that completes the well is accepted.
A subtile change whose set is in neither bank, a late update, a packet acting
and a full output queue each add to this (section Throughput).

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet acts at the processing point when its last beat is
accepted: after every well that is complete at that moment and before every
later one. Settings written by a packet apply to every well processed after
it. Wells already processed keep the settings they had, including their step
and freeze bit for an update that is still pending.

Adaptation loop
~~~~~~~~~~~~~~~

The update from well ``n`` is applied immediately after well ``n+9`` is
processed, so well ``n+10`` is the first to see it. This holds for every
stream. In particular:

* Updates are counted in processed wells only. Time, flushes, frames and
  configuration packets do not move them.
* An update goes to the set of the well's own subtile, wherever that set is
  held, and adds to whatever the set holds at that moment. A whole-set write
  followed by pending updates to that set therefore ends with those updates on
  top of the written values.
* A coefficient readback returns the set exactly as it stands at the
  processing point, which is what a well of that subtile processed next would
  see.

Flush
~~~~~

A flush completes every waiting well. Neighbours that had not been accepted
when the flush packet was accepted read as zero. The completed wells are
processed in the usual order and their results leave in order. The flush then
drains the result path, so every result of a well processed before it leaves
the lane without further input. Updates still pending stay pending, and are
applied after their usual well count once wells flow again. After a flush the
row length is open again and the next row starts a frame.

A flush in mid-row is legal. For example, with ``L = 16``, a flush after input
well ``(5, 3)`` processes wells ``(4, 3)`` to ``(4, 15)``, then wells ``(5, 0)``
to ``(5, 3)``, with every neighbour in row 5 beyond column 3 and every
neighbour in row 6 read as zero. The last of them, ``(5, 3)``, carries
``tlast``.

Reference model
~~~~~~~~~~~~~~~

The model keeps 64 sets, the settings, the list of pending updates, the
partial rows, and the expected output. For each accepted beat it does the
following, in order:

#. A configuration beat is collected into its packet. On the packet's last
   beat the command acts (a flush first processes the waiting wells as above).
#. A well beat is placed in the raster, and each well that this completes is
   processed in turn.
#. Processing well ``n`` takes the set of its subtile as it stands, computes
   the result, appends it to the expected output, and queues the update with
   the well's step and freeze bit. Then the update of well ``n-9`` (if queued
   and not frozen) is applied.

A readback appends its seven beats, and a status read its one beat, at the
point where the packet acts.

Throughput
----------

Each lane accepts one well per clock. The input waits only at a subtile change
whose set is in neither coefficient bank (three cycles), at a late update to a
set that has left the banks (three cycles, none when the well's subtile was
frozen), while a configuration packet acts,
during a flush, and while the output queue is full. With a change of subtile
every 64 wells and the output always ready, a lane accepts at least
``64 / 67 = 955`` wells in every 1,000 cycles of a long run, against the 940
that the throughput goal asks for.

Lane structure
--------------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``xeq_front_end``
     - the front end below, as one unit that hands events to the loop
   * - ``xeq_input_port``
     - two-entry skid buffer on the input stream
   * - ``xeq_row_tracker``
     - beat decode, column count, row length, frame starts, packet framing, flush, error flags
   * - ``xeq_line_buffers``
     - three ``fakeram_256x64`` macros behind ``xeq_line_buffer_ram``, write packing, rotation, read prefetch
   * - ``xeq_window``
     - the 3 x 3 window, completion, zero masks, event queue
   * - ``xeq_config``
     - packet decode, settings, freeze bits, status
   * - ``xeq_filter``
     - 14 multipliers, two seven-term sums, rounding and saturation
   * - ``xeq_caller``
     - base call, error candidates and selection
   * - ``xeq_operand_delay``
     - window intensities and per-well settings kept until the update step
   * - ``xeq_lms_update``
     - the 14 update terms, shift and rounding
   * - ``xeq_coef_banks``
     - two banks of 14 accumulators with tags, saturating accumulate
   * - ``xeq_coef_store``
     - ``fakeram7_64x256`` behind ``xeq_coef_store_ram``, swap, write-back, read-modify-write, readback, preset
   * - ``xeq_output_port``
     - in-order result queue of 16 slots, reservation and output register
   * - ``xeq_clock_gate``
     - wrapper of the kit's integrated clock gate, test enable on ``scan_en``

The macros stand at these instance paths in the flat netlist (lane 1 sits in
the generate block ``g_lane1``, which exists only when ``LANES`` is 2):

.. list-table::
   :header-rows: 1

   * - Macro
     - Lane 0
     - Lane 1
   * - line buffers, ``fakeram_256x64``
     - ``u_lane0.u_front_end.u_line_buffers.u_line_buffer_{0,1,2}.u_macro``
     - ``g_lane1.u_lane1.u_front_end.u_line_buffers.u_line_buffer_{0,1,2}.u_macro``
   * - coefficient store, ``fakeram7_64x256``
     - ``u_lane0.u_coef_store.u_ram.u_macro``
     - ``g_lane1.u_lane1.u_coef_store.u_ram.u_macro``

Front end
~~~~~~~~~

Each accepted well is written into the line buffer that holds the row below
(two wells to a 64-bit word, written every second cycle). The buffers that
hold the centre row and the row above are read one word every second cycle,
ahead of need. The window assembler shifts a 3 x 3 window of wells and picks
the seven taps by row parity. When an input well completes a window, the
centre well and its seven neighbours, with the masks applied, go to the loop as
one *event*. Configuration beats travel to the loop in the same event stream,
in stream order. The front end also decodes a flush, and feeds the window
with zero wells that are not themselves processed until every waiting well is
complete.

Each event carries the error flags of the beat that produced it, and the
configuration unit adds them to the status word when it takes the event. The
status read therefore reports exactly the faults of beats ahead of it.

The loop
~~~~~~~~

A well *enters* the loop in the cycle in which it reads its coefficients,
that is the top 12 bits of the 14 accumulators of its set, from one of the two
banks. That cycle is stage L1. The result path, L1 to L7, runs without stalls
and moves whether or not another well follows: a well's result reaches the
output queue six cycles after it entered. The update path moves only when a
well enters. The update of well ``n`` is written into its bank at the end of
the cycle in which well ``n+9`` enters, so that well ``n+10`` reads it. This
is the same rule as in the model, in cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - L1
     - window and coefficients registered
   * - L2, L3
     - partial products of the seven taps of each channel, reduced
   * - L4
     - 27-bit sum
   * - L5
     - round half up and saturate; corrected pair registered
   * - L6
     - threshold compares and both error-sign candidates
   * - L7
     - error select; result written to its queue slot; error signs queued
   * - L8
     - (at the entry of well ``n+7``) sign times intensity, shift and round
   * - L9
     - (at the entry of well ``n+8``) terms registered beside the banks
   * - L10
     - (at the entry of well ``n+9``) saturating accumulate into the bank

The split of L1 to L5 may move where placed timing asks, as long as the
result path stays at seven stages or fewer. Because a well enters at least
seven cycles after the well seven places ahead of it, its error signs are
always ready when its update step comes. The error signs wait in a queue of
eight entries of four bits. The window intensities, subtile, step and freeze
bit wait in the operand delay, which shifts only when a well enters.

Coefficient banks and store
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank holds one set (14 accumulators of 16 bits) with its subtile tag and a
valid bit. The store holds all 64 sets, one 256-bit word each (accumulator
``i = 7 * ch + j`` in bits ``16 i + 15`` to ``16 i``, ch = 0 for A, 1 for B;
the top 32 bits are zero).

Before a well enters, the loop makes sure its set is in a bank. When it is
not, the bank that was used least recently is replaced: the new set is read
from the store, the old set is written back in the next cycle while the read
data is registered, and the bank is loaded in the cycle after that. The well
then enters, three cycles late. A set whose subtile is already in the other
bank costs nothing.

An update goes to the bank whose tag matches. When no bank holds the set (the
set was replaced while its updates were still in flight, which happens only
after a run of fewer than ten wells), the update is added to the stored set
by read-modify-write through the same saturating adders, with the input held
for three cycles. This happens as part of the entry of well ``n+9``, after any
replacement that the entering well needs and after any packet that acts before
it, so readback and whole-set writes see the same state as the model. There is
no read-ahead of sets, so a set is never held outside the banks and the store
while an update could land on it.

A whole-set write goes to the bank if the set is there, else to the store. A
readback takes the set from its bank, else from the store. After reset the
store is preset to the identity set at all 64 addresses in 64 cycles, with the
banks empty and the input not ready.

Output queue
~~~~~~~~~~~~

The output queue has 16 slots of one output beat each. A well reserves one
slot when it enters, and its result fills the slot at L7. A readback reserves
seven slots and a status read one, at the point where the packet acts, and
fills them from the set or the status word. Slots leave in reservation order.
A well enters, and a packet that needs slots acts, only when enough slots are
free. Because the result path never stalls, every reserved slot is filled
within seven cycles, so the queue drains whenever the output is ready, and no
sequence of readbacks can hang the lane.

``m<L>_axis_tready`` drives the output register's load enable, the queue's
read pointer and the free-slot count directly, as AXI4-Stream requires. These
registers (about 40 a lane) sit at the east edge and count as port registers.

Reset
-----

The reset ``rst_n`` is synchronous and active low, and may be as short as one
cycle. It is registered at the pin, and a second register stage drives the
lane logic through a short buffer pipeline. The input and output ports take
their reset from both stages (``rst_port_n & rst_lane_n``), so they stay in
reset until the lane logic behind them has been cleared. Let edge ``k`` be the
first rising edge of ``clk`` at which ``rst_n`` is low:

* transfers at edges ``k`` and ``k+1`` may still take place on either stream.
  Input beats taken then are discarded. Output beats given then are beats
  that the lane would have given without the reset;
* from edge ``k+2`` until the preset after the reset is done,
  ``s<L>_axis_tready`` and ``m<L>_axis_tvalid`` are low. Every beat, result,
  pending update, setting and status bit held by the lane is cleared, so no
  beat from before the reset leaves after edge ``k+1``;
* once ``rst_n`` is high again, the lane presets the 64 sets (64 cycles) and
  then raises ``s<L>_axis_tready``. It does so within 80 cycles of the first
  edge at which ``rst_n`` is high.

Only control registers are reset. Datapath registers are not, and are never
used without a valid bit. Every clock gate whose group holds a reset register
is enabled while the reset is asserted, so that the reset reaches it.

Clocks, modes and test
----------------------

There is one clock, ``clk``. Mode ``func`` has ``scan_en`` low and a period of
909 ps. Mode ``shift`` has ``scan_en`` high and a period of 5 ns. Capture runs
in ``func``. Setup uncertainty is 27 ps and hold uncertainty 8 ps in both.
Setup is met at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF. The two
SRAM macros have only a typical timing view (218 ps clock to output, 50 ps
setup and hold), derated by 10%.

Every flip-flop is scanned, in eight chains (four a lane) stitched by
placement. ``scan_in`` and ``scan_out`` stand in the RTL with the outputs tied
low and are rewired when the chains are stitched. Every clock gate has its test
enable on ``scan_en``, so every flip-flop shifts. After scan shift a reset must
come before functional traffic.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Left for logic
   * - input port to first register
     - 909 - 27 - 365 = 517 ps
     - one register with its input buffer and a little logic
   * - last register to output port
     - 909 - 27 - 410 = 472 ps
     - the output register and its buffer only
   * - ``m<L>_axis_tready`` to the port registers
     - 517 ps
     - load enable, read pointer and free count: three logic levels
   * - SRAM read data to register
     - 909 - 27 - 240 = 642 ps
     - a register next to the macro
   * - loop accumulate (L10)
     - 909 - 27 = 882 ps
     - 16-bit saturating add and bank input mux

Clock gating and operand isolation
----------------------------------

Every stage register group has its own gate. The result path's groups are
enabled by the valid bit of the stage ahead; the update path's groups by the
entry of a well, and the update stages also by the well's freeze bit; the banks
by their write enables; the queue slots by their writes; the settings by their
write strobes. At least 90% of the flip-flops stand behind a gate. Enables
come from registers through at most three logic levels.

Isolation adds no gate to any loop path. The multipliers take their operands
from the gated L1 registers, so they do not switch when no well enters. The
caller and error units compare registered sums, so the adder tree's glitches
stop at the L5 register. The *Viterbi Decoder Low-Power Design* lecture
slides (slide 10, glitch minimization) show the same effect: an adder whose
glitching output feeds a comparator directly costs more than 17% extra power.
Gating the register groups that hold idle data follows *Low-Power Systolic
Array Viterbi Decoder Implementation With A Clock-gating Method*, section 3.1. The term and accumulate logic takes its
operands from registers that hold when the well's subtile is frozen or nothing
enters.

SRAM clock gating (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 clocks all eight SRAM macros on every edge, and their models
charge 1.345 pJ on each edge, enabled or not. Release 1.1 gives each macro a
clock gate of its own, ``u_gate_macro`` in ``xeq_line_buffer_ram`` and
``xeq_coef_store_ram``. The gate is enabled by the macro's chip enable, the
same signal that drives ``ce_in``, and its test enable is ``scan_en``, so the
macros are clocked on every edge in scan shift as before. A line buffer's
enable comes from a register. The coefficient store's enable is the OR of its
read and write enables (the preset, victim, sum and set writes), and the
coefficient store wrapper takes ``scan_en`` for its gate.

A macro does nothing on an edge without chip enable, so gating changes only
power. One thing differs inside: a line buffer's read data is now held after a
cycle without a read, where the macro's model made it unknown. The design
registers it only in the cycle after a read, as in release 1.0.

The gate's clock pin comes before the macro's, so the enable has less time to
reach the gate than it had to reach the macro. The budget is the gate's own
setup (about 80 ps at SS) before its clock pin, which is about 40 ps ahead of
the macro's. The coefficient store's OR had 240 ps of setup slack at the
macro's ``ce_in`` in release 1.0 and keeps 146 ps at its gate's enable, so it
needs no registered enable.

Release 1.1 is made as an ECO on the routed layout of release 1.0
(the integration notes and the run records give the figures): each macro's own
clock buffer is replaced by the gate at its place.

The 1.25 GHz grade (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 runs release 1.1's function at 800 ps (1.25 GHz) in release 1.x's
outline and pins, so that it takes release 1.1's place on the chip. It is
built from its own synthesis, with constraints of its own
(``constraints/tania_xeq_1250mhz.func.sdc`` and ``.shift.sdc``). Any RTL
change of the grade is a patch under ``grades/1250mhz/``, applied on top of
release 1.1's patch to a copy of the frozen sources.

The loop keeps its ten stages, the result path its seven, and L10 its single
cycle. Synthesis aimed at 800 ps maps the filter's products and sums for the
new period, and with SLVT allowed the stage table of release 1.x meets 800 ps
unchanged, so the grade has no RTL patch of its own. The run record of the
grade gives the slack of each stage at placement, after the tree and at
sign-off.

.. list-table:: Stages at 800 ps
   :header-rows: 1

   * - Stage
     - Work
     - Budget
   * - L1
     - window and coefficients registered
     - 773 ps, register to register
   * - L2
     - products of the seven taps of each channel
     - 773 ps
   * - L3
     - partial sums of taps 0 to 3 and 4 to 6
     - 773 ps
   * - L4
     - 27-bit sum
     - 773 ps
   * - L5 to L7
     - round and saturate, compares, error select, as in release 1.x
     - 773 ps each
   * - L8
     - (at the entry of well ``n+7``) sign times intensity, shift and round
     - 773 ps
   * - L9, L10
     - terms registered; saturating accumulate into the bank
     - 773 ps each

.. list-table:: Timing budgets at 800 ps
   :header-rows: 1

   * - Path
     - Budget
     - Left for logic
   * - input port to first register
     - 800 - 27 - 321.6 = 451.4 ps
     - one register with its input buffer and a little logic
   * - last register to output port
     - 800 - 27 - 410 = 363 ps
     - the output register and its buffer only
   * - ``m<L>_axis_tready`` to the port registers
     - 800 - 27 - 365 = 408 ps
     - load enable, read pointer and free count
   * - SRAM read data to register
     - 800 - 27 - 240 = 533 ps
     - a register next to the macro
   * - coefficient store enable to its clock gate
     - the 146 ps of slack at 909 ps, less 109 ps, about 37 ps
     - the OR of the read and write enables
   * - loop accumulate (L10)
     - 800 - 27 = 773 ps
     - 16-bit saturating add and bank input mux

The input delay is 40.2% of the period, since the extraction block that
drives the inputs abuts this one and speeds up with it. The output delay
stays at 410 ps, because the quality scorer sits across a channel whose wire
delay does not scale. For the same reason ``m<L>_axis_tready``, which comes
from the quality scorer, keeps its 365 ps. The drop analysis takes 2.85 and 4.55 mW per macro, the
release 1.x figures scaled with the clock.

Releases 1.2 and 2.3
~~~~~~~~~~~~~~~~~~~~

Release 1.2 is release 1.1 with the port reset of section Reset, made as an
ECO on release 1.1's routed layout: six gates on fill, one for each lane's
input port and two for its output port. Release 2.3 is the 1.25 GHz grade with
that reset and the limit flags of the interface (Output beats), built anew
from synthesis with less power, fewer hold cells and 492 spare cells. Their
RTL changes are patches on the frozen sources under
``eco/sram_clock_gating/`` (release 1.1's macro clock gates),
``eco/reset_hold/``, ``eco/limit_flags/``, ``grades/1250mhz_low_power/`` and
``grades/1250mhz_release_2_3/``. Release 1.2 takes only the first two.

Floorplan
---------

The core is a 3:2 rectangle at 52% starting utilization, with width
``sqrt(1.5 A / 0.52)``, where ``A`` is the cell, tap and macro area of the
frozen scan netlist. The macros alone take 7,326 um2 (six
``fakeram_256x64`` of 16.72 x 42.00 um and two ``fakeram7_64x256`` of
33.25 x 46.80 um).

The outline was fixed at RTL freeze and is set as numbers in the flow
settings, so a later change of synthesis or an ECO cannot move it. The frozen
netlist gave the figures below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells, with flops at the size of their scan twins
     - 8,014.0 um2
   * - Taps (about 4,403)
     - 128.4 um2
   * - Macros
     - 7,325.6 um2
   * - ``A``
     - 15,468.0 um2
   * - ``sqrt(1.5 A / 0.52)``
     - 211.23 um, snapped to 211.248 um on the site grid
   * - Core
     - 211.248 x 140.940 um at (3.240, 2.160), 51.95% starting utilization
   * - Die
     - 217.728 x 145.260 um

The core height is 522 rows of 0.270 um, and the margins
(3.240 um east and west, 2.160 um north and south) keep the core corner on the
row, site and M4/M5 track grids and the die at 3:2. The layout check holds the
die and core to these numbers and the starting utilization to 52% within one
point.

Lane 0 takes the south half and lane 1 the north half, mirrored about the
centre line (lane 1's macros in MX).

* Each lane's three line buffers stand in a row along its outer edge in the
  western half, with channels of about 10 um between them and their pins
  facing west into the channels. The input port sits between the west edge and
  the first buffer, and the window assembler lies inward of the buffers.
* The coefficient store stands on the outer edge east of the centre, pins
  facing west toward the banks and LMS, which sit between it and the filter.
  The filter fills the middle of the lane, and the output queue and port
  registers sit at the east edge.
* Macros sit flush with the core edge, with 2 um halos.
* ``clk``, ``rst_n`` and ``scan_en`` sit at the middle of the north edge,
  between lane 1's buffers and its store. Inputs are on the west edge and
  outputs on the east edge, each lane level with its own logic.
* Signals use M2 to M7. Every third M7 track is blocked for top-level routes
  over the block. No signal uses M8 or M9.

Power grid
~~~~~~~~~~

M1 and M2 followpin rails, M5 and M6 straps, and M8 and M9 straps, with the
supply pins on M9. Each macro gets M5 straps over its M4 supply pins. M6 and M8
both run horizontally, so each M8 strap lies directly over an M6 strap (the M8
pitch a multiple of the M6 pitch, on a shared offset), and the via stacks
between them use only the M7 tracks that are not reserved. The static drop is
held to 3% per rail with 2.5 mW for each line buffer and 4 mW for each
coefficient store; those are estimates, and so is every power figure that
includes them.
