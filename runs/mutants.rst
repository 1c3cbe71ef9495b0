Mutant survivors at the slice level
===================================

The whole sign-off run on routed run R9 (commit d0ff745) catches 26 of 30
general and 18 of 20 control mutants in ``pts_slice``, above the bars of 85%
and 70%. The top level's draw is caught in full (30 of 30, 20 of 20). Before
commit ed8c8ef the slice level stood at 25 of 30; the exact count of records
that the block takes with the exporter stopped (specification, Output merge)
now catches the off-by-one in the output room count (survivor 19).

Six survivors remain. We read each mutated netlist and found no difference
that the specification fixes at the ports, so no test was added for them:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why the ports do not show it
   * - 3
     - bit 5 of the table clear address inverted
     - the clear still writes every set before ready rises, in another order
   * - 9, 24
     - the reset of a synchronizer in the configuration crossing held off
     - the synchronized signal is already back at 0 within the reset's
       minimum length
   * - 10, 92
     - the configuration request toggles without waiting for the
       acknowledge
     - the held value is stable whenever it is copied, so new values arrive
       whole and sooner; the specification bounds only the delay
   * - 101
     - the forced sweep wait counts while the table is cleared or a forced
       step waits
     - it moves a forced sweep step by up to 13 cycles after the output
       storage has been full; the timeout window allows that

The last three would show with a timing check of the crossing or of the
sweep's spacing, which the specification does not state to the cycle.
