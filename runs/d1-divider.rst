d1: shift divider check
=======================

The divider check simulates the divider and its four clock gates in four
states. It checks that each gated shift clock pulses every 10 ns with 5 ns
high, that the phases pulse in the order 2, 3, 0, 1, that every phase gets
the same number of pulses in a burst, and that all four rest low after
``shift_en`` drops, while ``scan_en`` is low, and after a reset.

On the first divider the check failed: after reset, shift clocks 0 and 1
stayed unknown, and after a reset in the middle of a burst they stayed high::

    FAIL shift clocks 00xx while idle after reset
    FAIL shift clocks 0011 while after a reset

The counter rests at 1111, where the raw phases 0 and 1 are high, so their
gates' latches never opened and kept their old enable. The divider now runs
one turn with every gate closed after reset, which clears all four latches.

.. list-table::
   :header-rows: 1

   * - divider
     - result
   * - counter_run reset to 0
     - DIVIDER FAIL (70 errors)
   * - counter_run reset to 1
     - DIVIDER PASS
