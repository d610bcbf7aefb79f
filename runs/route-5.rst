Fifth routed block (route-5): signed off
========================================

route-5 is route-4's database rebuilt from the first post-route repair round,
after the repair rounds learnt to buffer an SRAM output whose load lies within
15% of its 64 fF limit. The flow ran ``make finish`` (16 minutes, from the
repair rounds on), then ``make signoff`` (10 minutes): the whole sign-off
command in both modes at every corner, and the own checks.

The sign-off command gave **SIGNOFF PASS**: 30 checks passed, none failed or
stayed open, and four had nothing to judge (frozen, rebuilt, levels and
faults, for which the configuration lists nothing). ``signoff/pending`` is
empty. Every own check passed.

.. list-table::
   :header-rows: 1

   * - item
     - route-4
     - route-5
   * - sign-off setup WNS, func, slow / typical / fast
     - +0.077 ns
     - +0.078 / +1.943 / +2.436 ns
   * - sign-off setup WNS, shift, slow
     - +3.768 ns
     - +3.768 ns
   * - sign-off hold WNS, func and shift, fast / typical / slow
     - +0.031 ns (fast)
     - +0.031 / +0.088 / +0.127 ns
   * - slew and capacitance misses
     - 0 and 1 pin
     - none
   * - clock-pin slew at typical, port skew (sign-off)
     - 108 ps, 0.233 ns
     - 108 ps, 0.233 ns
   * - clk_core insertion and skew at slow (own check, every sink)
     - 2.551 and 0.471 ns
     - 2.551 and 0.472 ns (0.237 ns at fast)
   * - clk_rd insertion and skew at slow (own check)
     - 2.396 and 0.214 ns
     - 2.396 and 0.214 ns
   * - clk_tdc mean against clk_core (own check)
     - +0.008 ns at slow
     - +0.008 ns at slow, -0.018 ns at fast
   * - SRAM clock lead at slow (own check)
     - 0.140 to 0.170 ns
     - 0.140 to 0.170 ns
   * - hold-fix cells (own check)
     - 2,939 um2, 0.44%
     - 2,939 um2, 0.44%
   * - scan (own checks)
     - 8 chains, 674 to 675 flops; shift passes in all five reset runs
     - the same
   * - cells, standard-cell area, utilization
     - 34,050, 672,105 um2, 54.0%
     - 34,056, 672,197 um2, 54.0%
   * - wire length, routing and DRC violations, LVS
     - 2,622,822 um, 0, 0, clean
     - 2,622,837 um, 0, 0, clean
   * - IR drop, workload power
     - 0.22%, 57.2 mW
     - 0.22%, 57.2 mW

The repair rounds (``route-5/eco_rounds.txt``) buffered 26 SRAM pins in the
first round, which took setup from -0.520 to +0.030 ns and slew and
capacitance misses from 29 and 32 to none; the second round ended at
+0.075 ns and the shift round found no hold miss. The worst setup path runs
from a settings register to the bin mapper's valid flag
(``route-5/worst_setup_func_slow.txt``); the worst hold path ends at an SRAM
data input at the fast corner (``route-5/worst_hold_func_fast.txt``).

Thin margins, listed as weaknesses rather than misses:

- clk_core skew over every sink, SRAM clock pins included, is 0.472 ns
  against 0.5 ns at slow. The SRAM lead (0.14 to 0.17 ns, against the plan's
  0.2) is held back by that limit.
- setup at slow has 78 ps and hold at fast 31 ps (the repair's hold margin is
  30 ps).
- Sign-off's kit decks ran without the extra rules and density (its notes say
  so). The stricter copy of the kit's antenna deck that sign-off's help gives
  for nets across an SRAM's edge was run by hand on route-5's GDS (KLayout,
  6 minutes) and reported no marker in any rule; it was not shown to catch a
  planted fault, and ``make`` does not run it.

The same commit was then built again by ``make signoff`` on a fresh clone with
an empty ``build/`` folder (run clean-2, 50 minutes at ``NUM_CORES=8``): it
gave SIGNOFF PASS with the same figures (setup +0.078 ns, hold +0.031 ns,
672,197 um2, 57.24 mW), so the flow repeats exactly at that thread count.
There the lock check had nothing to judge, since the clone stood where the
locked reference files cannot be reached; every other check passed as in route-5, and so did
every own check.

Excerpts: ``route-5/signoff_summary.txt``, ``route-5/own_checks.txt``,
``route-5/flow_slack.txt``, ``route-5/clock_tree.txt``,
``route-5/routed.png``.
