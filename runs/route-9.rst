route-9
=======

Route-9 is route-8's flow with the two fixes that route-8 asked for: the
clk_core trunk carries no non-default rule, and global routing repairs slew and
capacitance 30% inside the limits, again after the antenna diodes and hold
cells. It reached GDS with no router violation and no antenna net. Sign-off
has not been run on it yet, so its figures below are the flow's own, from its
extraction of each corner, and it is not signed off.

Global routing left 4 pins over the 0.69 ns transition limit (route-8: 30),
the post-route rounds took the count from 72 to 0, and setup from -0.116 ns
after detailed routing to +0.305 ns (``route-9/eco_rounds.txt``).

.. list-table::
   :header-rows: 1

   * - aim
     - route-7
     - route-9 (flow)
   * - setup WNS at slow, func, every clock, at least +0.30 ns
     - +0.044 ns
     - +0.349 ns (clk_core), +0.621 ns (clk_rd), +5.803 ns (clk_tdc)
   * - hold WNS at fast, at least +0.05 ns
     - +0.030 ns
     - +0.079 ns
   * - every pin 10% inside its slew and capacitance limit
     - ``B_DIN[7]`` at 99.6%
     - missed: ``scan/place20446/A`` at 99.2% of 0.69 ns, SRAM ``B_DIN`` pins
       at up to 94.5% of 0.5952 ns
   * - clk_core insertion at most 2.2 ns, skew at most 0.40 ns
     - 2.357 and 0.458 ns
     - missed on the routed database: 2.274 and 0.431 ns (2.155 and 0.340 ns
       at the clock stage)
   * - SRAM lead 0.15 to 0.22 ns
     - 0.088 to 0.173 ns
     - 0.148 to 0.190 ns at the clock stage (``route-9/clock_tree.txt``)
   * - clk_tdc within 0.1 ns of clk_core's mean
     - +0.042 ns
     - -0.073 ns (2.046 against 2.119 ns)
   * - clk_rd insertion at most 2.2 ns, skew at most 0.25 ns
     - 2.228 and 0.166 ns
     - 1.999 and 0.185 ns

The design-rule fractions are the flow's final report (``route-9/design_rules.txt``).
The two slew pins at 99.2% sit on one long scan-unit net that the repair
left just inside the limit, and the SRAM data inputs show that the 10% aim
needs the repair to treat the macro limit with its own margin.

Run clean-4 cloned commit 9932ba8 into an empty folder and ran ``make
finish`` there with ``NUM_CORES=8`` and an empty ``HOME`` (49 minutes). Its
final DEF is byte for byte equal to route-9's.

Later, ``make signoff SIGNOFF_ARGS=--record`` ran on route-9's build in the
clean clone, with 3ee3144 and views renewed from that build (neither
committed). The sign-off command gave SIGNOFF PASS, but two own checks failed,
``views/shift/slow/ports`` (port slacks 0.85 ps apart against 0.5 ps) and
``holdfix_isolation`` (15 repair buffers taken for renamed isolation buffers).
Both were faults of the view writer and the check, and route-10 fixed them
together with the pins near their slew limits (``route-10.rst``). Route-9 was
not released.

Excerpts: ``route-9/flow_slack.txt``, ``route-9/design_rules.txt``,
``route-9/clock_tree.txt``, ``route-9/eco_rounds.txt``, ``route-9/routed.png``.
