Tania-XEQ interface
===================

This is what a user of the block sees at its ports. Every number that a
testbench needs is here, and the order of events is defined in the
specification (sections Order of events and Reset). The two lanes are
independent and share nothing but the clock, the reset and the scan enable.

The chip takes release 1.2 at 909 ps and release 2.3 at 800 ps. Both have the
same ports and reset behaviour, and this document holds for both. Release 2.3
adds two limit flags to the result beat (see Output beats), and its timing
budgets are those of the 1.25 GHz grade in the specification.

Ports
-----

``<L>`` is the lane, 0 or 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 909 ps; 5 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable; low in functional operation
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs (chains 0 to 3 in lane 0, 4 to 7 in lane 1)
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chain outputs; low in the RTL
   * - ``s<L>_axis_tdata``
     - in
     - 64
     - west
     - input beat
   * - ``s<L>_axis_tuser``
     - in
     - 2
     - west
     - bit 0 start of frame, bit 1 configuration beat
   * - ``s<L>_axis_tlast``
     - in
     - 1
     - west
     - last well of a row, or last beat of a packet
   * - ``s<L>_axis_tvalid``
     - in
     - 1
     - west
     - input handshake
   * - ``s<L>_axis_tready``
     - out
     - 1
     - west
     - input handshake
   * - ``m<L>_axis_tdata``
     - out
     - 32
     - east
     - result, readback or status beat
   * - ``m<L>_axis_tuser``
     - out
     - 2
     - east
     - bit 0 first result of a frame, bit 1 readback or status beat
   * - ``m<L>_axis_tlast``
     - out
     - 1
     - east
     - last result of a row, or last beat of a readback
   * - ``m<L>_axis_tvalid``
     - out
     - 1
     - east
     - output handshake
   * - ``m<L>_axis_tready``
     - in
     - 1
     - east
     - output handshake

With ``LANES = 1``, ``s1_axis_tready`` and every ``m1_axis`` output are held
low, and lane 1's inputs are ignored.

Both streams follow AXI4-Stream: a beat transfers at a rising edge of ``clk``
where ``tvalid`` and ``tready`` are both high. The lane never lowers
``m<L>_axis_tvalid`` or changes the beat before the transfer, and never waits
for ``s<L>_axis_tvalid`` before raising ``s<L>_axis_tready``, except during
reset.

Input beats
-----------

A beat with ``tuser[1]`` low is a well.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - intensity of channel A, unsigned
   * - 23:12
     - intensity of channel B, unsigned
   * - 29:24
     - subtile, 0 to 63
   * - 63:30
     - zero; ignored

``tuser[0]`` marks the first well of a frame and ``tlast`` the last well of a
row. A beat with ``tuser[1]`` high belongs to a configuration packet, which
ends at the beat with ``tlast`` high. ``tuser[0]`` is ignored on such beats.

Output beats
------------

A result beat has ``tuser[1]`` low.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - corrected channel A, signed
   * - 27:14
     - corrected channel B, signed
   * - 29:28
     - base: bit 28 channel A called on, bit 29 channel B called on
   * - 30
     - LIMIT_A, channel A at a limit (release 2.3, zero in release 1.2)
   * - 31
     - LIMIT_B, channel B at a limit (release 2.3, zero in release 1.2)

A limit flag is set when its corrected channel equals 8191 or -8192. A clipped
value always sits at its limit and is flagged, and so is a value that reaches
the limit exactly without clipping. For example, 8191 and -8192 are flagged
whether or not they were clipped, while 8190 and -8191 are not.

``tuser[0]`` is high on the result of well (0, 0) of each frame, and ``tlast``
on the last result of each row (the well at column ``L-1``, or the last well
of a row cut short by a flush).

Readback and status beats have ``tuser`` equal to 2'b10. A readback is seven
beats. Beat ``b`` (0 to 6) carries accumulator ``2b`` in bits 15:0 and
accumulator ``2b+1`` in bits 31:16, where accumulator ``i = 7 ch + j`` is tap
``j`` of channel ``ch`` (0 for A, 1 for B). The seventh beat has ``tlast``
high. A status read is one beat with ``tlast`` high, holding the status word in
bits 5:0 and zero above.

Configuration packets
---------------------

The first beat of a packet is its header, with the command in bits 63:60.

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - Beats
     - Header fields
     - Action
   * - THRESHOLD
     - 1
     - 1
     - ``t_A`` in 13:0, ``t_B`` in 27:14, signed
     - set both thresholds
   * - TARGET
     - 2
     - 1
     - ``g_A`` in 13:0, ``g_B`` in 27:14, signed
     - set both target amplitudes
   * - STEP
     - 3
     - 1
     - ``k`` in 3:0
     - set the update step
   * - FREEZE
     - 4
     - 1
     - subtile in 5:0, freeze bit in 8
     - freeze (1) or release (0) adaptation of one subtile
   * - WRITE_SET
     - 5
     - 8
     - subtile in 5:0
     - write a whole coefficient set; beats 1 to 7 carry accumulators in the
       readback layout (bits 31:0, higher bits ignored)
   * - READ_SET
     - 6
     - 1
     - subtile in 5:0
     - return the set as a seven-beat readback
   * - READ_STATUS
     - 7
     - 1
     - none
     - return the status word, then clear it
   * - FLUSH
     - 8
     - 1
     - none
     - complete and drain, as in the specification (section Flush)

Fields not listed are ignored. A command acts when its last beat is accepted,
at the processing point (specification, section Configuration packets), and
only if the packet has exactly the number of beats in the table.

Reset values
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Value after reset
   * - ``t_A``, ``t_B``
     - 2048
   * - ``g_A``, ``g_B``
     - 4096
   * - ``k``
     - 8
   * - freeze bits
     - all 0 (every subtile adapts)
   * - coefficient sets
     - all 64 the identity set (16384 on tap 0 of each channel, 0 elsewhere)
   * - status word
     - 0
   * - row length
     - open (set by the next row)

Status word
-----------

Each bit is sticky until a READ_STATUS returns it. It counts the faults of
every beat accepted before that packet's header.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ROW_SHORT
     - the first row after reset or a flush has ``tlast`` before column 15; the
       ``tlast`` is ignored and the row goes on
   * - 1
     - ROW_LONG
     - the first row after reset or a flush reaches column 511 without
       ``tlast``; the row ends there and ``L`` is 512
   * - 2
     - ROW_LENGTH
     - a later row has ``tlast`` on a column other than ``L-1``, or lacks it
       on column ``L-1``; the row still ends at column ``L-1``
   * - 3
     - SOF_MIDROW
     - a well with ``tuser[0]`` high is not at column 0; the flag is ignored
   * - 4
     - BAD_COMMAND
     - a header has an unknown command; the packet is ignored up to its
       ``tlast``
   * - 5
     - BAD_LENGTH
     - a packet ends before its last beat, goes on past it, or is cut by a
       well beat; the packet is not acted on (a cutting well is processed as
       usual)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Readback of a set with updates still pending
     - The pending updates are not in it. It equals what a well of that
       subtile processed next would read.
   * - Whole-set write to a set with updates still pending
     - The written values replace the set. The pending updates then land on
       top of them at their usual well counts.
   * - Readback or write of a set that is in a bank, in the store, or has just
       left the banks
     - The same outcome in every case. Where the set is held is not visible.
   * - A subtile returns while its set is still in the other bank
     - No wait. Updates from the earlier run keep landing in that bank.
   * - An update to a set that has left both banks
     - It is added to the stored set at its usual well count. The input waits
       three cycles (none when the well's subtile was frozen).
   * - The store's single port, wanted at once by a bank replacement,
       write-back, late update, readback, whole-set write or the preset
     - They take turns in processing order. The input waits; nothing is lost
       or reordered.
   * - Output not ready while results keep coming
     - Wells wait to enter the loop once 16 slots are reserved; the input
       takes a few more beats into the front end first (how many is not
       specified). No beat is dropped or repeated.
   * - Readbacks or status reads back to back, with or without wells between
     - Each waits for free slots. The queue always drains, since every result
       leaves without further input.
   * - FREEZE or STEP while updates of that subtile are pending
     - Each pending update keeps the freeze bit and step of its own well.
   * - A packet between two wells of a row
     - It acts at the processing point, about one row behind the input.
   * - FLUSH followed by wells
     - The next well starts a frame and sets ``L`` again. Updates pending at
       the flush land at their usual well counts.
   * - A packet with an unknown command cut by a well beat
     - BAD_COMMAND is set by the header and BAD_LENGTH by the cut. The well is
       processed as usual, and the next configuration beat is a header.

Reset
-----

The reset timing is given in the specification (section Reset). In short:
after ``rst_n`` is first sampled low, at most two more transfers take place
on each stream, the input ones being discarded. This departs from
AXI4-Stream, where TVALID is low throughout reset. Then both handshakes stay
low until the reset ends and the 64 sets have been preset, which takes at
most 80 cycles after ``rst_n`` is sampled high. Every setting then has its
reset value. A reset may be as short as one cycle.
