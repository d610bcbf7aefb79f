route-10
========

Route-10 is the build of release 1.1. It is route-9's flow with three changes
to the post-route rounds and one to the view writer, and it gave **SIGNOFF
PASS** with every own check passing. The clock stage, placement and every
stage before the post-route rounds are route-9's, and so are their databases.

Route-9 left three SRAM data inputs at 94% of the macro's 0.5952 ns slew limit
and one scan-unit net at 99% of the SDC's 0.69 ns, although every round
repairs with a 15% margin (``ECO_DRV_MARGIN``). repair_design stops at the
violators, and the rounds buffered only SRAM pins that were over their limit.
Each round now reads every pin within 15% of its limit at slow or fast from the
timer. An SRAM input among them gets a buffer beside it, and the driver of any
other such pin takes the next drive strength. In the first round that was 76
pins, 14 SRAM buffers and 4 drivers.

The first build with that change came out with a new fault. The shift round's
repair_design put an ``sg13g2_buf_1`` (``scan/wire25497``) beside its driver,
400 um from its only load, and the final report read 1.50 ns of slew there
against 0.69 ns. A round times the nets that it makes without parasitics until
the next round's extraction, so it saw a short net. A further repair_design
round made the same buffer again. The flow now ends with a round that only
sizes drivers up, one step a pass, on the extracted wires, where the timer
reads the new slew exactly. It took that buffer to ``sg13g2_buf_4`` in two
passes. The first two builds are not kept.

Sign-off passed on route-9's build too (``make signoff SIGNOFF_ARGS=--record``
in a clean clone of 3ee3144, not committed), but two own checks failed:

- ``views/shift/slow/ports``: the SDC views were written in OpenROAD on the
  database, where clock arrivals differ from OpenSTA's on the netlist by under
  a picosecond. The helper then picked another ``scan_clk`` register, 0.35 ps
  nearer the mean, when the check read the flow SDC, and 995 port slacks came
  out up to 0.85 ps apart against a tolerance of 0.5 ps. The views are now
  written in OpenSTA on the netlist, and the check reads 0.000 ps on route-10.
- ``holdfix_isolation``: 15 ``wireN`` buffers, which repair_design put on long
  nets, end alone in front of a scan input, and the check took them for
  renamed isolation buffers. Buffers with the resizer's own repair names are
  now listed apart, and the bad case still fails.

Margins against the aims
------------------------

.. list-table::
   :header-rows: 1

   * - aim
     - route-7 (release 1.0)
     - route-10 (release 1.1)
   * - setup WNS at slow, func, every clock group, at least +0.30 ns
       (sign-off)
     - +0.044 ns (clk_core)
     - +0.341 ns (clk_core), +0.636 ns (clk_rd), +5.800 ns (clk_tdc)
   * - hold WNS at fast, at least +0.05 ns, both modes (sign-off)
     - +0.030 ns
     - +0.079 ns (func), +0.067 ns (shift)
   * - shift keeps its margin (sign-off setup, slow)
     - +4.056 ns
     - +4.186 ns
   * - every pin's slew and load 10% inside its Liberty or macro limit, every
       corner (flow's final report)
     - 99.6% (``bank[7]`` ``B_DIN[7]``)
     - met: SRAM pins at most 84.7% (``bank[4]`` ``B_DIN[2]``, slow), other
       pins at most 24.6% of the Liberty's 2.507 ns (89.3% of the SDC's
       0.69 ns), loads at most 23.9% (an SRAM ``A_DOUT``)
   * - clk_core insertion at slow, at most 2.2 ns (own check)
     - 2.357 ns
     - 2.230 ns (missed)
   * - clk_core skew at slow over every sink, SRAM clock pins included, at
       most 0.40 ns (own check)
     - 0.458 ns
     - 0.444 ns (missed)
   * - SRAM clock lead at slow, 0.15 to 0.22 ns (own check)
     - 0.088 to 0.173 ns
     - 0.090 to 0.188 ns (missed), 0.148 to 0.190 ns at the clock stage
   * - clk_tdc mean within 0.1 ns of clk_core's (own check)
     - +0.042 ns (slow)
     - -0.037 ns (slow), -0.097 ns (fast)
   * - clk_rd insertion at most 2.2 ns, skew at most 0.25 ns, slow (own check)
     - 2.228 and 0.166 ns
     - 1.952 and 0.158 ns
   * - clock stage run time, ``NUM_CORES=8``
     - 22 minutes
     - 5.1 minutes
   * - spare cells, about 1% of the cell area, every cell within about 150 um
     - none
     - 33 clusters, 6,227 um2 (0.97%), farthest cell 142.2 um

The specification's targets hold throughout. The three clock aims that were
missed, with what limits each:

* Insertion. The latest sinks are ``settings`` registers on a free root
  (``settings/active_start[131]`` at 2.230 ns). The clock stage balances
  every branch to the latest branch mean, 2.042 ns at slow on its placement
  estimate, and the routed clock wires come out about 0.1 ns slower than that
  estimate. Getting under 2.2 ns needs the latest branch itself shortened, not
  more balancing.
* Skew. The own check reads arrivals from 1.786 to 2.230 ns. On the flow's
  slow extraction, 9 of the 4,941 sinks arrive before 1.95 ns, where the rest
  begin: a few scan-unit registers (``scan/div_valid[4]`` first, at
  1.847 ns) and three SRAM clock pins. The rest spread by 0.32 ns. Both ends
  need the clock stage: those early leaves padded, and the latest branch
  shortened as for insertion.
* SRAM lead. The clock stage sets 0.148 to 0.190 ns on its estimate
  (``route-10/clock_tree.txt``). On the routed database the leads read 0.090
  to 0.188 ns, the least at ``bank[4]``'s ``B_CLK``, as the routed wires moved
  the bank branches against the estimate.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - route-7
     - route-10
   * - sign-off setup WNS, func, slow / typical / fast
     - +0.044 / +2.087 / +2.649 ns
     - +0.341 / +2.215 / +2.658 ns
   * - sign-off hold WNS, func, fast / typical / slow
     - +0.030 / +0.054 / +0.084 ns
     - +0.079 / +0.124 / +0.164 ns
   * - sign-off hold WNS, shift, fast / typical / slow
     - +0.030 / +0.054 / +0.084 ns
     - +0.067 / +0.124 / +0.164 ns
   * - hold-fix cells (own check)
     - 3,642 um2, 0.54% (without the 58 isolation buffers)
     - 11,276 um2 in 740 cells, 1.61% (``route-10/holdfix_by_class.txt``)
   * - scan (own checks)
     - 8 chains, 674 to 675 flops
     - 8 chains, 678 to 679 flops with the 33 spare flops; shift passes in
       all five reset runs
   * - standard-cell area, utilization
     - 672,941 um2, 54.1%
     - 712,018 um2, 55.5%
   * - wire length, routing and DRC violations, LVS
     - 2,702,047 um, 0, 0, clean
     - 2,743,230 um, 0, 0, clean
   * - IR drop, workload power
     - 0.25%, 58.0 mW
     - 0.17%, 60.3 mW

The worst setup path is route-7's, ``bank[7].update/s2_near2`` to
``wdata1[15]``, now at +0.341 ns with a hold delay cell (0.61 ns) on it
(``route-10/worst_setup_func_slow.txt``). The worst hold path is the output
hold of ``res_data[6]`` in shift mode at fast, +0.067 ns
(``route-10/worst_hold_shift_fast.txt``). Hold-fix area grew from 0.54% to
1.61%, mostly on SRAM inputs (8,034 um2), since hold is now repaired 0.08 ns
above zero where route-7 used 0.03 ns.

The post-route rounds, with the slew pins over the limit and near it, are in
``route-10/eco_rounds.txt``: setup went from -0.116 ns after detailed routing
to +0.328 ns, and the last round left no pin over a limit.

Checks run by hand
------------------

The stricter copy of the kit's antenna deck that the sign-off command's help
gives (section closing, ihp-sg13g2) ran on route-10's GDS in 8 minutes
(``route-10/strict_antenna.txt``). It marks two nets, the inputs of
``place23406`` and ``scan/place20838`` (both ``sg13g2_buf_4``), at cumulative
ratios of 200.19 and 200.01 against 200, nearly all of it Metal4. That help
lets a ratio up to 220 stand. ``make`` does not run the deck, and it was not
shown to catch a planted fault.

``signoff run signoff/hist_engine.toml --release`` on route-10's build gave
SIGNOFF PASS with 31 checks passed, the record check among them, and frozen,
levels and faults with nothing to judge.

Run clean-5 cloned commit 0044f91 into an empty folder and ran ``make
signoff`` there with ``NUM_CORES=8`` and an empty ``HOME`` (71 minutes, of
which 49 in the flow's stages and 5 in the clock stage). Its final DEF is byte
for byte route-10's. The sign-off command gave SIGNOFF PASS with 31 checks
passed, its record check found all 18 items of ``runs/signoff.csv`` repeated,
and every own check passed. ``signoff run --release`` in the clone then gave
SIGNOFF PASS, 31 checks passed.

Excerpts: ``route-10/signoff_summary.txt``, ``route-10/own_checks.txt``,
``route-10/flow_slack.txt``, ``route-10/design_rules.txt``,
``route-10/clock_tree.txt``, ``route-10/eco_rounds.txt``,
``route-10/holdfix_by_class.txt``, ``route-10/spare_cells.txt``,
``route-10/worst_setup_func_slow.txt``, ``route-10/worst_hold_func_fast.txt``,
``route-10/worst_hold_shift_fast.txt``, ``route-10/strict_antenna.txt``,
``route-10/routed.png``.
