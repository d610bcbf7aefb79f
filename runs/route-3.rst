Third routed block (route-3)
============================

route-3 is the committed flow at 1699914 run with ``make finish`` from
synthesis, then the whole sign-off command on a snapshot of its final
database, GDS and netlist, and the own checks. Against clean-1 it adds:

- the scan port strip kept blocked through global placement;
- gated-branch balancing in the clock-tree stage (seven bank gates delayed by
  one buffer, the scan unit's gate moved up past the delay buffers that the
  tree builder had put above it), then the SRAM lead, now 0.14 to 0.17 ns;
- slow clock leaves split at the tree and in every functional repair round;
- three post-route repair rounds on extracted parasitics (two functional, one
  shift-mode hold), reading each corner's extraction with the capacitance
  factors that sign-off uses;
- every path from a scan lockup latch declared false in functional mode.

.. list-table::
   :header-rows: 1

   * - item
     - clean-1
     - route-3
   * - sign-off setup WNS, func, slow
     - -1.373 ns, 69 endpoints
     - +0.129 ns, none failing
   * - sign-off hold WNS, func and shift
     - -0.045 ns (slow)
     - +0.030 ns (fast)
   * - slew and capacitance misses at slow
     - 41 and 31 pins
     - 0 and 7 pins (at most 319 fF against 300)
   * - clock-pin slew at typical (sign-off)
     - 376 ps
     - 100 ps
   * - clk_core insertion and skew at slow (own check)
     - 2.554 and 0.584 ns
     - 2.557 and 0.436 ns
   * - SRAM clock lead at slow (own check)
     - 0.057 to 0.173 ns
     - 0.142 to 0.173 ns
   * - clk_tdc and clk_rd means against clk_core at slow (own check)
     - +0.031, +0.001 ns
     - -0.004, -0.056 ns
   * - hold-fix cells (own check)
     - 2,694 um2, 0.40%
     - 2,939 um2, 0.44%
   * - cells, standard-cell area, utilization
     - 33,978, 670,813 um2, 54.0%
     - 34,059, 672,161 um2, 54.0%
   * - wire length
     - 2,711,534 um
     - 2,622,249 um
   * - routing and DRC violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - IR drop, workload power
     - 0.27%, 56.5 mW
     - 0.23%, 57.2 mW

The flow's report on the final database read the same setup and hold as
sign-off (+0.129 and +0.030 ns), now that both read the slow and fast
extractions the same way (``route-3/flow_slack.txt``). Of the repair rounds
(``route-3/eco_rounds.txt``), the first took setup from -0.649 to +0.094 ns
and slew and capacitance misses from 30 and 31 to 0 and 8; the shift round
found no hold miss, since clk_rd now follows clk_core's mean.

Sign-off passed 24 checks, among them slack in every mode and corner, clocks,
crossings, drc, lvs, ir and power. It failed on:

- electrical: seven drivers 1 to 19 fF over the 300 fF limit. repair_design
  reported them on the extracted load but, estimating each net afresh,
  inserted nothing. The repair rounds now upsize such a driver; a trial of the
  second round on route-3's first-round database left none over.
- constrained: the lockup-latch hops, declared false in functional mode, are
  paths between two clocks with no bound. The SDC now bounds every path from a
  lockup latch at 6.9 ns like the other crossings, with no hold check.
- slack, clocks, exceptions and record only through pending rows that no
  longer fail and figures recorded from route-2.

The own checks all passed (``route-3/own_checks.txt``). Excerpts:
``route-3/signoff_summary.txt``, ``route-3/worst_setup_func_slow.txt``,
``route-3/worst_hold_func_fast.txt``, ``route-3/clock_tree.txt``,
``route-3/routed.png``.
