Second routed block (route-2)
=============================

route-2 differs from route-1 in the floorplan and in global routing. The
bands between the two inner SRAMs of each column now take no cells (but a strip
for the scan port buffers): left free, the placer had put half of each bank's
logic behind its SRAM, so SRAM nets and clock branches ran round the macros,
which gave route-1 its clk_core insertion of 2.81 ns and most of its setup
miss. The global-route capacity on Metal5 was also lowered from 0.1 to 0.05,
after one gcell at an SRAM corner was one track short in a trial global route.
With the bands empty the bank channels run at about 70% density, so the
channel height is to be reconsidered. The flow ran from global placement to GDS, then the whole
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

The committed flow also delays clk_rd at its root so that its mean insertion
follows clk_core's, aimed at the shift-mode hold and port-skew misses, and cuts
the lockup hops in the flow instead of the SDC. A build with these changes
routed with setup -0.561 ns and hold -0.048 ns in the flow's own reports, and
clk_core skew 0.584 ns; it has not been through the sign-off command.
