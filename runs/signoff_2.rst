Whole sign-off of the second routed layout
==========================================

Run ``signoff-2`` is ``signoff run signoff/tania_xeq.toml -j 8`` on
``route-2``, the ``route-1`` flow with the grid fix, RTL of commit
``882ebe6``. It took about 20 minutes.

.. code-block:: text

   SIGNOFF FAIL tania_xeq: 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   error run: runs/signoff.csv has no row for tania_xeq: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-1`` (``route-1``)
     - ``signoff-2`` (``route-2``)
   * - ir
     - fail, 3.61% VDD
     - pass, 1.71% VDD, 1.61% VSS
   * - Setup slack, func SS (ps)
     - 28.4
     - 25.1
   * - Hold slack, func FF (ps)
     - 6.3
     - 7.6
   * - Clock skew / port skew (ps)
     - -
     - 26.8 / 8.9
   * - Clock slew, TT (ps)
     - -
     - 34.4
   * - Power, workload at TT (mW)
     - 80.2
     - 79.7

DRC samples 66 of the die's 330 windows in a run. Two more draws
(``--seed 2`` and ``--seed 3``, DRC alone) also passed. The power and drop
figures include the SRAM estimates and are estimates.

The record check needs a row in ``runs/signoff.csv``, written by a run with
``--record``. That row is made on the layout of the frozen RTL.
