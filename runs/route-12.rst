route-12
========

Route-12 is route-11 with one change to the last post-route round: the round
that only sizes drivers up now sizes the drivers of SRAM inputs near their
slew limit too (``flow/scripts/eco.tcl``, section Sizing alone). In route-11
the shift round's repair_design had left a new ``sg13g2_buf_1``,
``wire25588``, driving ``bank[5]``'s ``B_DIN[14]`` at 95.5% of the macro's
0.5952 ns, after the last round that buffers SRAM inputs. It gave **SIGNOFF
PASS** with every own check passing. It is not a release: setup at slow is
still +0.287 ns against the +0.30 ns aim. Release 1.1 stays route-10 (commit
0044f91); the committed views and ``runs/signoff.csv`` on the main line are
route-12's.

Every stage up to the third post-route round is route-11's: the run is ``make
-f flow/flow.mk finish`` with those three rounds' databases taken as made
(``-o``), since their code paths did not change, then ``make -f flow/flow.mk
views-update`` and ``make signoff SIGNOFF_ARGS=--record``. A clean clone
repeats all rounds; that was not run for route-12.

The last round sized two drivers up and routed four nets again
(``route-12/eco_close.txt``). No SRAM pin is among the 20 pins closest to
their limit in the final report (``route-12/design_rules.txt``); read over
the timer's 2,000 least-slack pins at slow, the closest SRAM input is
``bank[1]``'s ``B_DIN[17]`` at 80.4% of its limit (``route-12/sram_slew.txt``,
a one-off script that is not committed). Other pins stay at most 93.7% of the
SDC's 0.69 ns, 25.8% of the Liberty limit, as in route-11.

Against the aims, route-12 differs from route-11 only there: setup WNS at
slow +0.287 ns (missed, the same path), hold +0.079 ns at fast in both modes,
every pin 10% inside its Liberty or macro limit (met), clk_core insertion
2.150 ns and skew 0.360 ns (met), SRAM lead 0.098 to 0.191 ns (missed).
``make signoff`` gave SIGNOFF PASS with 30 checks passed
(``route-12/signoff_summary.txt``) and all 72 own check lines passed
(``route-12/own_checks.txt``). ``signoff run signoff/hist_engine.toml
--release`` on commit c6eb06d, which holds the renewed views and record, gave
SIGNOFF PASS with 31 checks passed. The other excerpts are route-11's, whose
figures route-12 keeps.
