Static drop over 3%
===================

Sign-off of ``route-1`` read a VDD drop of 3.61% against the 3% limit. The
worst points all lay on one rail, at y = 51.03 um beside lane 0's coefficient
store. The grid generator had warned (PDN-0257) that the rail next to each of
the eight macros had no via up to M5 over two strap pitches: the macro grid's
2 um halo cut the core's M5 straps exactly where the rows begin, 2 um from the
macro. Off that rail VDD still read 2.98%. With M8 at four times the M6
pitch, three of every four M6 straps were fed only through the 0.12 um M5
straps, over up to 10.8 um of M5.

Two changes in ``flow/pdn.tcl``: a macro grid halo of 1 um, narrower than the
rows' 2 um gap, and M8 at twice the M6 pitch, which gives 936 M6 to M8 via
stacks on free M7 tracks instead of 504.

.. list-table::
   :header-rows: 1

   * - Grid
     - Flow's drop, VDD / VSS
     - Sign-off drop, VDD / VSS
   * - halo 2 um, M8 at 4x
     - 3.47% / 3.34%
     - 3.61% / 2.69%
   * - halo 1 um, M8 at 4x
     - 3.40% / 3.13%
     - not run
   * - halo 1 um, M8 at 2x (kept)
     - 1.79% / 1.84%
     - 1.71% / 1.61%

The flow's figure uses vectorless power at the slow corner, sign-off's the
workload at TT. Both include the SRAM power estimates (2.5 mW per line
buffer, 4 mW per coefficient store), so they are estimates. M8 carries no
signal and M7 stays near 3% use, so the denser grid costs no routing.
