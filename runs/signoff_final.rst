Sign-off of the frozen RTL
==========================

Run ``final-1`` rebuilt the frozen RTL (commit ``0888f00``) with the flow of
commit ``42c6605`` from synthesis to GDS in 2 minutes 14 seconds on 8 threads,
then ran ``signoff run signoff/tania_xeq.toml -j 8 --record`` (23 minutes).

.. code-block:: text

   SIGNOFF PASS tania_xeq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           note: survivor 106 (control): rtl/xeq_window.sv:179: 'centre_row[2] <= centre_well[23:0]' stuck at 1, ...

``record`` is not applicable in a run that writes ``runs/signoff.csv``; the
file is committed from this run, and later runs are held to it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF (ps)
     - 37.3 / 196.7 / 270.1
   * - Hold slack, func, SS / TT / FF (ps)
     - 27.4 / 15.6 / 7.9
   * - Setup slack, shift, SS (ps)
     - 2,507.6
   * - Clock insertion, SS / TT / FF (ps)
     - 236.4 / 179.3 / 147.5
   * - Clock skew / port skew (ps)
     - 26.5 / 12.2
   * - Clock slew at TT (ps, limit 60)
     - 37.6
   * - Static drop (estimate)
     - 1.62%, 11.4 mV
   * - Power of the workload at TT (estimate)
     - 79.87 mW, of it 47.91 mW in the macros
   * - Placed cells / synthesized cells
     - 51,265 / 45,300
   * - Core / die area (um2)
     - 29,773 / 31,627
   * - Utilization after routing
     - 53.9%
   * - Wire length / vias
     - 375,229 um / 541,798
   * - Router violations / DRC violations
     - 0 / 0
   * - Coverage, lines / branches
     - 100% / 99.4%
   * - Mutants, all / control
     - 30 of 30 / 19 of 20

DRC samples 66 of the die's 330 windows in a run. Two more draws on this
layout (``--only drc --seed 2`` and ``--seed 3``) also passed, with 29,817
markers in the 13 rules that stock blocks break too in the second.

The SRAMs have typical timing views only. Paths that touch them are
estimates, and so are the drop and power figures, which include the SRAM
power estimates.
