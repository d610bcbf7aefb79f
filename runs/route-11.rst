route-11
========

Route-11 is the first build of the flow after release 1.1 (commit 05ac3ad's
flow files). It gave **SIGNOFF PASS** with every own check passing, and it
meets the clk_core insertion and skew aims that route-10 missed. It is not a
release: it misses two aims that route-10 met, setup WNS at slow by 13 ps and
one SRAM input's slew margin. Release 1.1 stays route-10 (commit 0044f91).
The committed views and ``runs/signoff.csv`` on the main line after this run
are route-11's.

What changed from route-10
--------------------------

* Clock branches and SRAM lead on the global routes. The clock stage
  balances the clk_core branches and sets the SRAM lead on placement
  estimates. On route-10's databases the branch means at slow spread over
  0.16 ns on the global routes and 0.21 ns after detailed routing (read with
  a one-off script that is not committed), where the clock stage's table had
  them within 0.085 ns. Global routing now takes the
  clock stage's delay chains out before it routes (153 buffers), measures the
  branch means on its routes, grows each branch's chain by what it lacks
  against the latest branch, routes again, and does the same for the SRAM
  lead with a target of 0.19 ns (plan, section Clock trees). Tables:
  ``route-11/clock_tree.txt``.
* Parasitics before constraints. The post-route rounds and the final report
  read the extraction before the SDC, as sign-off does, so that the port
  budgets take their reference registers from annotated arrivals.
* The database helpers that the spare-cell, stitching and scan stages and
  the checks each held a copy of, and the placement stage's slack tables, are
  kept once in ``flow/scripts/load.tcl``.

Two ways of growing the chains on the global routes were tried first on
route-10's clock-stage database and are not kept. Timing each round on the
global routes with incremental routing stopped the resizer with EST-0104
(inconsistent parasitics state) at the first SRAM lead buffer, after a buffer
had been taken out, and again after the resizer's own ``remove_buffers``. The
chains are therefore timed on placement estimates. Grown from the step of
their first buffer, the SRAM chains overshot by up to 0.25 ns, since that
buffer takes the pins off a long wire and adds only 0.03 ns; a chain now adds
its first two buffers one at a time.

Margins against the aims
------------------------

.. list-table::
   :header-rows: 1

   * - aim
     - route-10 (release 1.1)
     - route-11
   * - setup WNS at slow, func, every clock group, at least +0.30 ns
       (sign-off)
     - +0.341 ns (clk_core)
     - +0.287 ns (clk_core, missed), +0.643 ns (clk_rd)
   * - hold WNS at fast, at least +0.05 ns, both modes (sign-off)
     - +0.079 ns (func), +0.067 ns (shift)
     - +0.079 ns (func), +0.079 ns (shift)
   * - shift keeps its margin (sign-off setup, slow)
     - +4.186 ns
     - +4.237 ns
   * - every pin's slew and load 10% inside its Liberty or macro limit, every
       corner (flow's final report)
     - met: SRAM pins at most 84.7%
     - missed: ``bank[5]`` ``B_DIN[14]`` at 95.5% of the macro's 0.5952 ns at
       slow; every other SRAM pin at most 85.1%
   * - clk_core insertion at slow, at most 2.2 ns (own check)
     - 2.230 ns (missed)
     - 2.150 ns
   * - clk_core skew at slow over every sink, SRAM clock pins included, at
       most 0.40 ns (own check)
     - 0.444 ns (missed)
     - 0.360 ns
   * - SRAM clock lead at slow, 0.15 to 0.22 ns (own check)
     - 0.090 to 0.188 ns (missed)
     - 0.098 to 0.191 ns (missed), least at ``bank[4]``'s ``B_CLK``
   * - clk_tdc mean within 0.1 ns of clk_core's (own check)
     - -0.037 ns (slow), -0.097 ns (fast)
     - +0.017 ns (slow), -0.072 ns (fast)
   * - clk_rd insertion at most 2.2 ns, skew at most 0.25 ns, slow (own check)
     - 1.952 and 0.158 ns
     - 1.953 and 0.154 ns

The specification's targets hold throughout. What limits the three aims that
route-11 misses:

* Setup. The worst path runs from ``settings/acc_pixel[7]`` on free root 7
  to ``mapper/map_valid[1]`` on free root 3 (``route-11/worst_setup_func_slow.txt``):
  5.9 ns of logic, launched at 2.18 ns and captured at 1.93 ns with the
  timing derate, so the two leaves' clocks cost it 0.25 ns. Balancing branch means does not
  reach the spread between leaves of different branches, and the post-route
  rounds ended at +0.289 ns by their own timing with a 0.35 ns margin asked
  (``route-11/eco_rounds.txt``).
* SRAM input slew. The shift round's hold cells came after the last round
  that buffers SRAM inputs near their limit, and the last round, which only
  sizes drivers up, passes over SRAM inputs. ``bank[5]`` ``B_DIN[14]`` ended
  at 0.568 ns against 0.5952 ns (``route-11/design_rules.txt``). The last round
  needs to size up the drivers of SRAM inputs too.
* SRAM lead. On the global routes the chains were to give leads of 0.15 to
  0.18 ns by their placement estimate (``route-11/clock_tree.txt``). Routed,
  the second clock pin of ``bank[4]``, ``bank[5]`` and ``bank[7]`` arrives
  0.04 to 0.05 ns after the first (same one-off script): the two pins sit on
  separate nets, each with a chain of its own sized on the estimate. A
  second measurement on the routes after the chains, with a correction,
  would close that; it was not tried.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - route-10
     - route-11
   * - sign-off setup WNS, func, slow / typical / fast
     - +0.341 / +2.215 / +2.658 ns
     - +0.287 / +2.208 / +2.687 ns
   * - sign-off hold WNS, func, fast / typical / slow
     - +0.079 / +0.124 / +0.164 ns
     - +0.079 / +0.124 / +0.185 ns
   * - sign-off hold WNS, shift, fast / typical / slow
     - +0.067 / +0.124 / +0.164 ns
     - +0.079 / +0.124 / +0.185 ns
   * - output hold at fast, shift (sign-off)
     - +0.067 ns (``res_data[6]``)
     - +0.083 ns (``res_data[4]``)
   * - hold-fix cells (own check)
     - 11,276 um2 in 740 cells, 1.61%
     - 9,273 um2 in 609 cells, 1.33% (``route-11/holdfix_by_class.txt``)
   * - standard-cell area, utilization
     - 712,018 um2, 55.5%
     - 709,400 um2, 55.4%
   * - wire length, routing and DRC violations, LVS
     - 2,743,230 um, 0, 0, clean
     - 2,741,955 um, 0, 0, clean
   * - IR drop, workload power (clock share)
     - 0.17%, 60.3 mW (21.4 mW)
     - 0.17%, 60.0 mW (21.8 mW)

With the extraction read first, the shift round's own timing and sign-off
agree on the output holds: the round ended at +0.079 ns, and sign-off reads
+0.083 ns on ``res_data[4]``, where route-10's round ended at +0.080 ns and
sign-off read +0.067 ns on ``res_data[6]``.

The run is ``make -f flow/flow.mk finish`` with ``NUM_CORES=8`` on commit
05ac3ad (the clock stage 5.4 minutes, global routing 8.6 minutes with its two
extra routes, detailed routing 12 minutes), then ``make -f flow/flow.mk
views-update`` and ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS with
30 checks passed (``route-11/signoff_summary.txt``) and every own check
passing (``route-11/own_checks.txt``). ``signoff run
signoff/hist_engine.toml --release`` on commit cf9cb71, which holds the
renewed views and record, gave SIGNOFF PASS with 31 checks passed, the record
among them.

Run clean-6 cloned commit 05ac3ad into an empty folder and ran ``make finish
views`` there (``NUM_CORES=8``, an empty ``HOME``, 62 minutes, beside other
runs). Its final DEF is byte for byte route-11's. The clone was then moved on
to cf9cb71, whose changes after 05ac3ad are the renewed views, the sign-off
record and documents, no input of the flow, and ``make signoff`` there rebuilt
nothing and gave SIGNOFF PASS with 31 checks passed, the record check finding
all 18 items of ``runs/signoff.csv`` repeated. Two own checks, ``xstate`` and
``scan_shift``, failed there with "PDK_ROOT is not set", since that shell had
no ``PDK_ROOT`` and ``checks/checks.mk`` did not export its default; run again
with ``PDK_ROOT`` set they passed, as did every other own check. The makefile
now exports it. This is not a clean-clone ``make signoff`` of one commit from
an empty folder: the flow was built at 05ac3ad and signed off at cf9cb71.

Checks run by hand
------------------

The stricter copy of the kit's antenna deck that the sign-off command's help
gives (section closing, ihp-sg13g2) ran on route-11's GDS in 11 minutes and
marks nothing (``route-11/strict_antenna.txt``), where it marked two nets at
ratios of 200.19 and 200.01 on route-10's. ``make`` does not run it.

Excerpts: ``route-11/signoff_summary.txt``, ``route-11/own_checks.txt``,
``route-11/flow_slack.txt``, ``route-11/design_rules.txt``,
``route-11/clock_tree.txt``, ``route-11/eco_rounds.txt``,
``route-11/holdfix_by_class.txt``, ``route-11/worst_setup_func_slow.txt``,
``route-11/worst_hold_func_fast.txt``, ``route-11/worst_hold_shift_fast.txt``,
``route-11/strict_antenna.txt``, ``route-11/routed.png``.
