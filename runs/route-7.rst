Seventh routed block (route-7): scan pins on a long edge, signed off
====================================================================

route-7 is the full build of the closure fixes that route-6 tried, with that
run's two faults fixed (``runs/route-6.rst``). It ran ``make finish`` from
synthesis at ``NUM_CORES=8`` (about 55 minutes, 22 of them in the clock
stage), then ``make signoff SIGNOFF_ARGS=--record``.

The first sign-off failed one item of ``electrical``: ``scan/place18690/X``,
a ``sg13g2_buf_1`` driving 860 um of wire, at 300.9 fF against its 300 fF
limit at slow. The repair rounds had it at 300 fF, just inside, and the
antenna repair's rerouting pushed it over. The rounds now upsize every driver
whose load at slow lies within 5% of its Liberty limit
(``ECO_CAP_UPSIZE_MARGIN``), which took 19 drivers in the first round, and
the shift round repairs slew and capacitance before hold. From the repair
rounds on, the build was made again and signed off.

The sign-off command gave **SIGNOFF PASS**: 30 checks passed, none failed or
stayed open, and four had nothing to judge (frozen, levels and faults list
nothing; record had just been written). ``signoff/pending`` is empty, and all
47 lines of the own checks passed (``route-7/own_checks.txt``).

Margins against the aims
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - aim
     - route-5
     - route-7
   * - pins on the west or east edge
     - none
     - 17 (scan)
     - none
   * - clk_core insertion at slow (own check, every sink)
     - at most 2.2 ns
     - 2.551 ns
     - 2.357 ns (missed)
   * - clk_core skew at slow, SRAM clock pins included
     - at most 0.40 ns
     - 0.472 ns
     - 0.458 ns (missed)
   * - SRAM clock lead at slow
     - 0.18 to 0.22 ns
     - 0.140 to 0.170 ns
     - 0.088 to 0.173 ns (missed)
   * - clk_tdc and clk_rd mean against clk_core's, slow
     - matched (within 0.3 ns)
     - +0.008 ns (clk_tdc)
     - +0.042 ns (clk_tdc), +0.057 ns (clk_rd)
   * - setup WNS, func, slow (sign-off)
     - at least +0.20 ns
     - +0.078 ns
     - +0.044 ns (missed)
   * - SRAM pins buffered by the repair rounds
     - none needed
     - 28
     - 1
   * - SRAM pin to its cell, placed, mean and worst
     - short
     - 41.4 and 508 um
     - 19.6 and 66 um (a tie cell)
   * - hold-fix area in no class
     - at most 10%
     - 64% ("other")
     - 0%

The specification's targets hold throughout. The aims that were missed,
with what limits each:

* clk_core insertion. The builder's delay chain ahead of the register tree is
  gone (route-5: eight buf_16, 0.98 ns), and the branches are balanced to the
  latest one, which is now a bank branch. A bank register's clock passes the
  port, the builder's three-level tree of clock gates across the die, the
  size-1 gate and its buf_16, and a five-level subtree along the 700 um
  channel. From the north centre to the far end of a lower channel that is
  about 1.9 mm, and the bank branches' means came out at 2.14 to 2.30 ns at
  slow. Getting under 2.2 ns needs a trunk built by hand on the upper metals,
  which the plan's table asks for and the flow does not have.
* Skew. The latest sinks are bank registers at the ends of their leaves
  (``bank[1].update/early[1].value[8]`` at 2.357 ns, against clk_core's mean
  of 2.145 ns), and the earliest are SRAM clock pins, so the skew is the
  spread of the bank branches plus the SRAM lead.
* SRAM lead. The clock stage left the leads at 0.147 to 0.181 ns on its
  placement estimate (``route-7/clock_tree.txt``). The skew bound (SRAM pins
  no earlier than 0.4 ns before the latest sink) did not bind there; the
  buffers at the pins come in steps of 0.1 to 0.2 ns, and the sized last
  buffer still fell short. On the routed database the leads read 0.088 to
  0.173 ns, as the routed clock wires moved the bank branches against the
  estimate.
* Setup. The settings-to-mapper path of route-5 improved (the registers now
  sit at their loads, each with a balanced tree): the worst bin mapper
  endpoint holds +0.112 ns in the flow's final timing, where route-5's worst
  path had +0.078 ns. The bank merge paths took its place: ``bank[7].update/s2_near2`` to ``wdata1[15]`` at +0.044 ns
  (``route-7/worst_setup_func_slow.txt``). With ``rdata`` held at the
  ``DOUT`` pins and ``wdata1`` at the ``B_DIN`` pins, the 400 um between bit
  k and bit k + 16 moved from the SRAM nets into the increment and merge
  logic between E1 and E2. Placement repair now aims 0.4 ns above zero
  (reached +0.315 ns with ideal clocks), and the repair rounds closed the
  rest to +0.044 ns.

Other thin margins: hold at fast is +0.030 ns (the repair margin), at an SRAM
data input. The worst slew, ``bank[7].update/ram/macro/B_DIN[7]`` at
0.5927 ns against 0.5952 ns at slow, is 0.4% inside its limit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - route-5
     - route-7
   * - sign-off setup WNS, func, slow / typical / fast
     - +0.078 / +1.943 / +2.436 ns
     - +0.044 / +2.087 / +2.649 ns
   * - sign-off setup WNS, shift, slow
     - +3.768 ns
     - +4.056 ns
   * - sign-off hold WNS, func and shift, fast / typical / slow
     - +0.031 / +0.088 / +0.127 ns
     - +0.030 / +0.054 / +0.084 ns
   * - clock-pin slew at typical, port skew (sign-off)
     - 108 ps, 0.233 ns
     - 101 ps, 0.147 ns
   * - clk_rd insertion and skew at slow (own check)
     - 2.396 and 0.214 ns
     - 2.228 and 0.166 ns
   * - hold-fix cells (own check)
     - 2,939 um2, 0.44%
     - 3,642 um2, 0.54% (``route-7/holdfix_by_class.txt``)
   * - scan (own checks)
     - 8 chains, 674 to 675 flops; shift passes in all five reset runs
     - the same, each chain from and to its own pins on the south edge
   * - cells, standard-cell area, utilization
     - 34,056, 672,197 um2, 54.0%
     - 33,820, 672,941 um2, 54.1%
   * - wire length, routing and DRC violations, LVS
     - 2,622,837 um, 0, 0, clean
     - 2,702,047 um, 0, 0, clean
   * - IR drop, workload power
     - 0.22%, 57.2 mW
     - 0.25%, 58.0 mW

Of the hold-fix area, 65% sits on SRAM inputs and 31% on scan hops, whose
cells now load only the scan path behind a buffer of their own (58 hops at
the clock stage). The hold-fix check does not count those 58 ``sg13g2_buf_1``
(421 um2), since they are neither delay cells nor named as hold buffers; with
them the hold-fix area is 4,062 um2, 0.61%. This is listed as a weakness of
the check. The clock stage's own report is ``route-7/clock_tree.txt``
and the repair rounds are in ``route-7/eco_rounds.txt``.

Sign-off's kit decks ran without the extra rules and density, as before. The
stricter SRAM-edge antenna deck was not run on route-7.

Excerpts: ``route-7/signoff_summary.txt``, ``route-7/own_checks.txt``,
``route-7/flow_slack.txt``, ``route-7/clock_tree.txt``,
``route-7/worst_setup_func_slow.txt``, ``route-7/worst_hold_func_fast.txt``,
``route-7/holdfix_by_class.txt``, ``route-7/routed.png``.

The commit of this build, 6778127, was then built again by ``make signoff``
on a fresh clone with an empty ``build/`` folder and an empty ``HOME`` (run
clean-3, about 75 minutes at ``NUM_CORES=8``). It gave SIGNOFF PASS with the same
figures: every figure of ``runs/signoff.csv`` was repeated (record check, 18
items), the views built there equal the committed ones (rebuilt check), and
every own check passed. ``signoff run --release`` on route-7's build also
gave SIGNOFF PASS (31 checks passed).
