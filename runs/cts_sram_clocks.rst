SRAM clock pins
===============

In ``cts-2`` each SRAM clock pin was hung straight on the net above the
nearest ungated leaf buffer. Each pin is 25 fF, and two of them 20 um away on
one upper net slowed every leaf below it. The project's clock report
(``flow/clock_report.tcl``) showed the registers at 280.5, 290.4 and
348.2 ps (minimum, mean, maximum at the slow corner), a skew of 67.7 ps, the
late ones all line-buffer address registers on eight leaf nets.

In ``cts-3`` each SRAM clock pin gets a BUFx8 of its own beside it, driven from
the net one level above the nearest ungated leaf.

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Minimum (ps)
     - Mean (ps)
     - Maximum (ps)
     - Skew (ps)
     - SRAMs against the register mean (ps)
   * - slow
     - 12,297
     - 280.3
     - 290.1
     - 310.8
     - 30.5
     - -15.1 to +6.9
   * - fast
     - 12,297
     - 169.5
     - 176.3
     - 187.7
     - 18.2
     - -11.0 to +2.7

Setup after repair was +26.3 ps and hold met the 10 ps margin with 1,986
delay cells and buffers. This tree was kept.
