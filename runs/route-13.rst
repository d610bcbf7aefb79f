route-13
========

Route-13 is route-12 with one change to the two functional post-route
rounds: before they repair setup, they delay the clock leaves whose
registers capture a path short of the rounds' 0.35 ns margin, by sizing the
leaf buffer down (commit c6a8a11, ``flow/scripts/eco.tcl``, section Clock
leaves that capture late; plan, section Clock trees). It gave **SIGNOFF
PASS** with every own check passing, and it meets every aim of release 1.1's
margins table except the SRAM lead. It is not a release: release 1.1 stays
route-10 (commit 0044f91). The committed views and ``runs/signoff.csv`` on
the main line after this run are route-13's.

What changed from route-12
--------------------------

In route-11 and route-12 the worst setup path ran from
``settings/acc_pixel[7]`` on a leaf of free root 7 to ``mapper/map_valid[1]``
on a leaf of free root 3 and ended at +0.287 ns: its capture leaf arrived
0.04 ns before its launch leaf, and with the timing derate the two clocks
cost the path 0.25 ns. No data cell on it was left for setup repair to grow.
Read on route-12's routed database with a one-off script that is not
committed, the leaf that captures it, ``clkbuf_leaf_25_clk_core_free_root_3_net``
(a buf_8 driving eight registers), had 1.115 ns of slack on the paths out of
its registers and +0.151 ns of hold into them; sized to a buf_2, its sinks
arrive 0.063 ns later, the path reaches +0.368 ns, the paths out keep
1.009 ns and hold +0.120 ns.

Each functional round now sizes every such leaf down one step at a time
while the setup slack into its registers grows, the slack out of them stays
at 0.35 ns or more, their hold slack at either corner stays at 0.08 ns or
more, their latest arrival stays at or before the clock's latest sink, and
the leaf's slow edge stays within 0.18 ns; a step that breaks one condition
is undone. The first round took nine steps on five leaves and left two bank
leaves, whose registers are already the latest sinks, as they were; the
second took three steps on one leaf (``route-13/eco_rounds.txt``). The
rounds ended at +0.360 ns of setup by their own timing, where route-12's
ended at +0.288 ns.

Every stage up to detailed routing is route-12's, which is route-11's: the
routed database is byte for byte the same. The run is ``make -f
flow/flow.mk finish`` with ``NUM_CORES=8`` on commit c6a8a11, which ran all
four post-route rounds again (about 6 minutes each), then ``make -f
flow/flow.mk views-update`` and ``make signoff SIGNOFF_ARGS=--record``.

Margins against the aims
------------------------

.. list-table::
   :header-rows: 1

   * - aim
     - route-10 (release 1.1)
     - route-12
     - route-13
   * - setup WNS at slow, func, every clock group, at least +0.30 ns
       (sign-off)
     - +0.341 ns (clk_core)
     - +0.287 ns (clk_core, missed)
     - +0.359 ns (clk_core), +0.645 ns (clk_rd)
   * - hold WNS at fast, at least +0.05 ns, both modes (sign-off)
     - +0.079 ns (func), +0.067 ns (shift)
     - +0.079 ns (func), +0.079 ns (shift)
     - +0.080 ns (func), +0.080 ns (shift)
   * - shift keeps its margin (sign-off setup, slow)
     - +4.186 ns
     - +4.237 ns
     - +4.236 ns
   * - every pin's slew and load 10% inside its Liberty or macro limit, every
       corner (flow's final report, and a one-off read of the timer's 2,000
       least-slack pins at slow for the SRAM inputs)
     - met: SRAM pins at most 84.7%
     - met: SRAM inputs at most 80.4%
     - met: SRAM inputs at most 83.8% (``bank[5]`` ``B_DIN[12]``), other
       pins at most 94.0% of the SDC's 0.69 ns
   * - clk_core insertion at slow, at most 2.2 ns (own check)
     - 2.230 ns (missed)
     - 2.150 ns
     - 2.151 ns
   * - clk_core skew at slow over every sink, SRAM clock pins included, at
       most 0.40 ns (own check)
     - 0.444 ns (missed)
     - 0.360 ns
     - 0.361 ns
   * - SRAM lead at slow, 0.15 to 0.22 ns (own check)
     - 0.090 to 0.188 ns (missed)
     - 0.098 to 0.191 ns (missed)
     - 0.099 to 0.191 ns (missed, least at ``bank[4]`` ``B_CLK``)
   * - clk_tdc mean within 0.1 ns of clk_core's (own check, slow)
     - -0.037 ns
     - +0.017 ns
     - +0.017 ns
   * - clk_rd insertion at most 2.2 ns and skew at most 0.25 ns (own
       check, slow)
     - 1.952 and 0.158 ns
     - 1.953 and 0.154 ns
     - 1.953 and 0.154 ns

The worst setup path is still ``settings/acc_pixel[7]`` to
``mapper/map_valid[1]`` (``route-13/worst_setup_func_slow.txt``), now
captured at 1.995 ns by the buf_2 leaf. The SRAM lead stays as in route-11:
the second clock pin of ``bank[4]``, ``bank[5]`` and ``bank[7]`` arrives 0.04
to 0.05 ns after the first, each pin having a chain of its own that ends in a
buf_1 of about 0.1 ns. Taking that last buffer out on route-13's first
post-route database, by hand in a scratch session, moved those pins by 0.10
to 0.12 ns, past the aim's upper end on three of the four; the step is
coarser than the band, and no correction was kept.

A stage-by-stage read of the chains on route-13's final database (one-off
script, not committed) shows where the lag comes from. Global routing inserts
each chain's buffers at its SRAM clock pin and times them there, stacked on
one spot, and only the detailed placement after it moves them apart. Near the
pin edge, which the SRAM input buffers and hold cells crowd, the three
buffers of ``bank[4]``'s ``B_CLK`` chain ended up to 27 um apart, and its
stages take 0.109, 0.121 and 0.136 ns against 0.100, 0.102 and 0.114 ns on
the ``A_CLK`` chain, whose buffers stand within 8 um. Legalising each round's
new buffers before the chain is timed again would show that spread to the
chain's own sizing. Run route-14 tried that change at global routing and
did not keep it: the chains then met their timing, but the pins of one SRAM
stayed as far apart as before (run record route-14).

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - route-12
     - route-13
   * - sign-off setup WNS, func, slow / typical / fast
     - +0.287 / +2.208 / +2.687 ns
     - +0.359 / +2.209 / +2.686 ns
   * - sign-off hold WNS, func, fast / typical / slow
     - +0.079 / +0.124 / +0.185 ns
     - +0.080 / +0.125 / +0.186 ns
   * - sign-off hold WNS, shift, fast / typical / slow
     - +0.079 / +0.124 / +0.185 ns
     - +0.080 / +0.125 / +0.186 ns
   * - hold-fix cells (own check)
     - 9,273 um2 in 609 cells, 1.33%
     - 9,273 um2 in 609 cells, 1.33% (``route-13/holdfix_by_class.txt``)
   * - standard-cell area
     - 709,403 um2
     - 709,234 um2
   * - wire length, routing and DRC violations, LVS
     - 2,741,980 um, 0, 0, clean
     - 2,741,700 um, 0, 0, clean
   * - IR drop, workload power (clock share)
     - 0.17%, 60.0 mW
     - 0.17%, 59.9 mW (21.8 mW)

``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS with 30 checks
passed (``route-13/signoff_summary.txt``) and all 72 own check lines passed
(``route-13/own_checks.txt``). The three control mutants that survived
before survive still, as listed in the verification document.

Run clean-7 cloned commit 54a725a, which holds route-13's flow, views and
record, into an empty folder and ran ``make signoff`` there with
``NUM_CORES=8`` and an empty ``HOME`` (83 minutes, of which 61 in the flow's
stages, beside the release check of the main checkout). Its routed database
is byte for byte route-13's, its four post-route rounds took the same steps,
and its final DEF is byte for byte route-13's. The sign-off command gave
SIGNOFF PASS with 31 checks passed, its record check found all 18 items of
``runs/signoff.csv`` repeated and its rebuilt check found the committed views
equal to the ones it built, and all 76 own check lines passed (the four more
than above are the GDS check's, which ``make finish`` ran before the record
run in the main checkout). ``signoff run signoff/hist_engine.toml
--release`` on commit 54a725a gave SIGNOFF PASS with 31 checks passed, in the
main checkout and again in the clone.

Checks run by hand
------------------

The stricter copy of the kit's antenna deck that the sign-off command's help
gives (section closing, ihp-sg13g2) ran on route-13's GDS in 10 minutes and
marks nothing (``route-13/strict_antenna.txt``). ``make`` does not run it.

Excerpts: ``route-13/signoff_summary.txt``, ``route-13/own_checks.txt``,
``route-13/flow_slack.txt``, ``route-13/design_rules.txt``,
``route-13/clock_tree.txt``, ``route-13/eco_rounds.txt``,
``route-13/holdfix_by_class.txt``, ``route-13/worst_setup_func_slow.txt``,
``route-13/worst_hold_func_fast.txt``, ``route-13/worst_hold_shift_fast.txt``,
``route-13/strict_antenna.txt``, ``route-13/routed.png``.
