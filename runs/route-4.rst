Fourth routed block (route-4)
=============================

route-4 is the flow of e06dbdb, rebuilt from synthesis because the functional
SDC changed (paths from the scan lockup latches bounded at 6.9 ns instead of
false), with cap violators upsized in the repair rounds. It went through
``make signoff SIGNOFF_ARGS=--record`` (47 minutes of flow, 11 of sign-off and
own checks), which wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - route-3
     - route-4
   * - sign-off setup WNS, func, slow
     - +0.129 ns
     - +0.077 ns
   * - sign-off hold WNS, func and shift
     - +0.030 ns (fast)
     - +0.031 ns (fast)
   * - slew and capacitance misses at slow
     - 0 and 7 pins
     - 0 and 1 pin (an SRAM output, 64.69 fF against 64)
   * - clock-pin slew at typical, port skew (sign-off)
     - 100 ps, 0.245 ns
     - 108 ps, 0.233 ns
   * - clk_core insertion and skew at slow (own check)
     - 2.557 and 0.436 ns
     - 2.551 and 0.471 ns
   * - SRAM clock lead at slow (own check)
     - 0.142 to 0.173 ns
     - 0.140 to 0.170 ns
   * - hold-fix cells (own check)
     - 0.44%
     - 0.44% (2,939 um2)
   * - cells, standard-cell area, utilization
     - 34,059, 672,161 um2, 54.0%
     - 34,050, 672,105 um2, 54.0%
   * - IR drop, workload power
     - 0.23%, 57.2 mW
     - 0.22%, 57.2 mW

Sign-off passed 28 checks, constrained and exceptions among them, and failed
only electrical, on one pin: bank 1's SRAM output ``A_DOUT[26]`` drives
64.69 fF against its limit of 64 fF. The repair rounds had left it just under
the limit, and the antenna repair of the finishing stage rerouted the net
over it. Each repair round now also buffers an SRAM output whose load lies
within 15% of the limit. Every own check passed (``route-4/own_checks.txt``).

Excerpts: ``route-4/signoff_summary.txt``, ``route-4/eco_rounds.txt``,
``route-4/flow_slack.txt``.
