Second routed block (route-2)
=============================

route-2 repeats route-1 with the global-route capacity on Metal5 lowered from
0.1 to 0.05, after one gcell at an SRAM corner was one track short in a trial
global route. The flow ran from global placement to GDS, then the whole
sign-off command with ``--record`` (which wrote ``runs/signoff.csv``) and the
own checks.

.. list-table::
   :header-rows: 1

   * - item
     - route-1
     - route-2
   * - sign-off setup WNS, func, slow
     - -1.616 ns, 61 endpoints
     - -1.019 ns, 22 endpoints
   * - sign-off hold WNS, func
     - -0.059 ns (fast)
     - -0.027 ns (slow), -0.025 ns (fast)
   * - sign-off hold WNS, shift
     - -1.160 ns
     - -1.125 ns
   * - slew and capacitance misses at slow
     - 70 and 3 pins
     - 34 and 29 pins
   * - clock-pin slew at typical
     - 339 ps, 55 pins
     - 253 ps, 6 pins
   * - clk_core insertion and skew at slow (own check)
     - 2.814 and 0.851 ns
     - 2.540 and 0.569 ns
   * - clk_tdc mean against clk_core (own check)
     - +0.080 ns
     - +0.035 ns
   * - hold-fix cells (own check)
     - 3,478 um2, 0.52%
     - 2,515 um2, 0.38%
   * - cells, standard-cell area, utilization
     - 33,886, 675,583 um2, 54.2%
     - 33,953, 670,658 um2, 54.0%
   * - routing and DRC violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - IR drop, workload power
     - 0.83%, 58.4 mW
     - 0.26%, 56.4 mW

The same 24 checks passed. slack, sdc (the four lockup-latch bounds, which
match no path and had no comment) and exceptions failed; clocks and electrical
stayed open with their pending rows. The worst setup path now runs from bank
0's stage-one address register across the bank to an early-count register
(``worst_setup_func_slow.txt``): as in route-1, nets whose routed length
exceeds the placement estimate were never repaired after routing. The
remaining misses and their causes are in ``signoff/pending``. The own
clk_core skew of 0.569 ns is the only clock-tree target still missed.

The flow scripts were changed after this run (the lockup-latch bounds left the
SDC, and the tree script changed); those changes are not yet in a recorded run.
