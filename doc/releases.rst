Releases and runs
=================

``hist_engine`` has been released four times. Releases 1.0 and 1.1 hold the
RTL frozen at c699aa1, release 1.2 adds the result-stall flag to that design
as a metal-only change, and release 1.3 is a new build with the flag and the
clock gates of the power recovery in the RTL. A release is a
commit that holds the flow, the hand-off views and ``runs/signoff.csv`` of one
run. It is signed off with ``signoff run signoff/hist_engine.toml --release``
on that commit and repeated with ``make signoff`` in a fresh clone of it. The
builds of the main line after release 1.1 are signed off in the same way, but
none of them is a release. The runs table (Runs) lists every run that decided
something, and each run record gives its figures.

RTL freeze
----------

The RTL is frozen at commit c699aa1 (``QUEUE_DEPTH`` 3). We fixed the outline
from the measured placement at that commit: 1,394,067 um2 of standard cells
and macros at 52% utilization, die 2,097.12 x 1,309.14 um at 1.6:1 (plan,
section Floorplan). A later RTL change needs a reason from a report, a review
or a failing test.

Release 1.0
-----------

Release 1.0 is commit 6778127. It holds the RTL frozen at c699aa1, the flow
that built run route-7, the hand-off views of that build in ``views/`` and its
``runs/signoff.csv``. The commits after it, up to the flow for release 1.1,
changed documents and run records only.

``signoff run signoff/hist_engine.toml --release`` on route-7's build gave
SIGNOFF PASS with 31 checks passed, the record check among them, and frozen,
levels and faults had nothing to judge.

Run clean-3 cloned commit 6778127 into an empty folder and ran ``make
signoff`` there with ``NUM_CORES=8`` and an empty ``HOME`` (about 75 minutes).
It gave SIGNOFF PASS with the same figures (setup +0.0435 ns, hold
+0.0301 ns, 672,941 um2, 57.98 mW, 2,702,047 um of wire). Its record check
found every figure of ``runs/signoff.csv`` repeated, its rebuilt check found
the committed views equal to the ones it built, and every own check passed.
``signoff run --release`` in that clone gave SIGNOFF PASS as well.

This release met every target (hist_engine, section Targets) and brought
the scan pins on a long edge (no pin on a short edge, checked in CI), the
hold closure report, the bin latency test (``make bench-latency``), the
committed views that sign-off holds to the built ones, and the integration
notes.

What release 1.0 left open or weak:

- Three control mutants survive (Verification, section Coverage and
  mutants).
- Four closure aims were missed: clk_core insertion, skew, SRAM lead and
  setup margin (run record route-7, margins table).
- The margins were thin: setup +0.044 ns at slow, hold +0.030 ns at fast,
  clk_core skew 0.458 of 0.5 ns, and the slew at ``bank[7]`` ``B_DIN[7]``
  0.4% inside its limit (run record route-7).
- The stricter SRAM-edge antenna deck ran by hand on route-5's GDS and not on
  route-7's, and sign-off's decks ran without the extra rules and density
  (run records route-5 and route-7).
- The hold-fix check did not count the 58 scan-hop isolation buffers
  (421 um2). With them the total is 0.61% (run record route-7, hist_engine
  hold closure).
- The committed SDC views sourced the sign-off command's ``sdc.tcl``, the
  timing models covered the functional mode only, and the scan chains exist
  only in the final netlist (integration notes).

Release 1.1
-----------

Release 1.1 is commit 0044f91, and its figures are those of run route-10. It
closes the same block again with production design rules and margins, spare
cells and hand-off views that a chip timer can read. The RTL, clocks,
outline, pins and function are those of release 1.0, and release 1.0 stays
buildable from its commit. The commits after 0044f91 change documents, run
records and the order in which the hold closure report's script reads its
inputs, and from 05ac3ad the flow (section After release 1.1).

``make signoff SIGNOFF_ARGS=--record`` on route-10's build gave SIGNOFF PASS
(30 checks passed, and frozen, levels, faults and record had nothing to
judge), and every own check passed. ``signoff run signoff/hist_engine.toml
--release`` on 0044f91 with that build gave SIGNOFF PASS with 31 checks
passed, the record among them.

Run clean-5 cloned commit 0044f91 into an empty folder and ran ``make
signoff`` there with ``NUM_CORES=8`` and an empty ``HOME`` (71 minutes). Its
final DEF is byte for byte route-10's, and it gave SIGNOFF PASS with the same
figures (setup +0.3412 ns, hold +0.0671 ns, 712,018 um2, 60.32 mW,
2,743,230 um of wire). Its record check found every figure of
``runs/signoff.csv`` repeated, its rebuilt check found the committed views
equal to the ones it built, and every own check passed. ``signoff run
--release`` in that clone gave SIGNOFF PASS as well (31 checks passed).

What changed from release 1.0, with route-7's figures against route-10's:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (route-7)
     - release 1.1 (route-10)
   * - setup WNS at slow, func (sign-off)
     - +0.044 ns
     - +0.341 ns (clk_core), +0.636 ns (clk_rd)
   * - hold WNS at fast (sign-off)
     - +0.030 ns
     - +0.079 ns (func), +0.067 ns (shift)
   * - closest pin to its slew limit
     - 99.6% (an SRAM data input)
     - 84.7% (an SRAM data input), other pins 24.6% of the Liberty limit
   * - clk_core insertion and skew at slow
     - 2.357 and 0.458 ns
     - 2.230 and 0.444 ns
   * - clock stage run time
     - 22 minutes
     - 5 minutes
   * - spare cells
     - none
     - 33 clusters, 495 cells, 6,227 um2 (1%)
   * - hold-fix area
     - 0.54%
     - 1.61%
   * - workload power, static drop
     - 58.0 mW, 0.25%
     - 60.3 mW, 0.17%

The changes behind those figures:

- Design rules are 0.69 ns on data and 0.25 ns on clock transitions in both
  SDCs, repaired 10% inside every limit (30% at global routing, 15% after
  routing), with setup and hold margins at every repair stage (plan, section
  Design rules). The post-route rounds buffer or size up every pin within
  15% of its limit, and a last round only sizes drivers up.
- The flow builds the clk_core trunk, from a buffer at the pin through six
  taps to every clock gate and ten free roots, on Metal4 and Metal5 (plan,
  section Clock trees).
- 33 spare-cell clusters are placed, each with a scan flop on the chains
  (plan, section Spare cells, and integration notes, section Spare cells,
  with the generated table).
- The SDC views are plain SDC written in OpenSTA. Shift-mode timing models
  are committed and held by sign-off's rebuilt check, and ``make
  check-views`` reads the views in a fresh OpenSTA run (integration notes,
  section Hand-off views).
- The hold-fix check and the hold closure report count the scan-hop
  isolation buffers in a class of their own.

What release 1.1 leaves open or weak:

- Three clock aims are missed: clk_core insertion, skew and SRAM lead (run
  record route-10, section Margins against the aims). The specification's
  limits hold.
- Three control mutants survive (Verification, section Coverage and
  mutants).
- The hold-fix area tripled against release 1.0 with the larger hold margin,
  mostly on SRAM inputs. It stays at a fifth of the budget (hist_engine hold
  closure, section Hold-fix cells against the budget).
- The post-route rounds read the SDC before the extraction, so
  ``at_mean_arrival`` picks their port reference registers on unannotated
  arrivals. The shift round ended at +0.080 ns of hold by its own timing,
  where sign-off reads +0.067 ns on the output ``res_data[6]`` (hist_engine
  hold closure, section Hold-fix cells against the budget). The flow after
  release 1.1 reads the extraction first (run record route-11).
- The stricter antenna deck runs by hand only. On route-10's GDS it marks two
  nets at ratios of 200.19 and 200.01 against 200 (run record route-10,
  section Checks run by hand). Sign-off's decks ran without the extra rules
  and density.
- The spare cells' distance is measured in a straight line at global
  placement. Along x plus y the farthest cell is about 200 um from a cluster
  (plan, section Spare cells).
- The scan chains exist only in the final netlist (integration notes,
  section Scan).

After release 1.1
-----------------

The main line has moved on from release 1.1 in four runs, two of them
repeated from a clean clone. They change the flow only, and the RTL, outline,
pins and constraints stay release 1.1's. Route-13 is the main line's build,
and the committed views and ``runs/signoff.csv`` are its own. None of these
runs is a release.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
     - aims of release 1.1 missed
   * - route-11
     - flow 05ac3ad, views and record cf9cb71
     - SIGNOFF PASS, release check on cf9cb71
     - setup (+0.287 ns), slew at one SRAM input (95.5%), SRAM lead
   * - clean-6
     - fresh clone of 05ac3ad, signed off on cf9cb71
     - route-11's final DEF, SIGNOFF PASS, record repeated
     - as route-11
   * - route-12
     - c6eb06d
     - SIGNOFF PASS, release check on c6eb06d
     - setup (+0.287 ns), SRAM lead
   * - route-13
     - flow c6a8a11, views and record 54a725a
     - SIGNOFF PASS, release check on 54a725a
     - SRAM lead
   * - clean-7
     - fresh clone of 54a725a
     - route-13's final DEF, SIGNOFF PASS, record repeated
     - SRAM lead
   * - route-14
     - trial on route-13's flow, not kept
     - stopped after the first post-route round
     - SRAM lead, clk_core skew

Route-11 and clean-6
~~~~~~~~~~~~~~~~~~~~

Commit 05ac3ad changes the flow, and run route-11 is its build:

- Global routing takes the clock stage's delay chains out, measures the
  clk_core branches and then the SRAM lead on its routes, grows each chain by
  what its pins lack and routes again (plan, section Clock trees).
- The post-route rounds and the final report read the extraction before the
  SDC, as sign-off does.
- The database procedures that several stages and checks each held a copy
  of are kept once in ``flow/scripts/load.tcl``.

``make signoff SIGNOFF_ARGS=--record`` on route-11 gave SIGNOFF PASS (30
checks passed) with every own check passing, and the views and
``runs/signoff.csv`` were renewed from it. ``signoff run --release`` on commit
cf9cb71, which holds them, gave SIGNOFF PASS with 31 checks passed. Run
clean-6 built 05ac3ad's flow in a fresh clone to the same final DEF and,
moved on to cf9cb71, signed off with the record repeated. Run record route-11
says how that differs from a clean-clone ``make signoff`` of one commit. The
stricter antenna deck, run by hand on its GDS, marks nothing.

Against release 1.1, route-11 meets the clk_core insertion aim (2.150 ns
against 2.230) and the skew aim (0.360 ns against 0.444). It holds shift-mode
hold at +0.079 ns where release 1.1 has +0.067 ns, and it uses 1.33% of the
cell area for hold fixes against 1.61%. It misses two aims that release 1.1
met. Setup WNS at slow is +0.287 ns against +0.30 ns, on a path between two
free roots whose leaves' clocks cost it 0.25 ns. One SRAM data input
(``bank[5]`` ``B_DIN[14]``) ends at 95.5% of its slew limit, because the last
post-route round passes over SRAM inputs. The SRAM lead aim is still missed
(0.098 to 0.191 ns). Run record route-11, section Margins against the aims,
gives each figure and what limits it.

Route-12
~~~~~~~~

Run route-12 adds one change: the last post-route round sizes up the drivers
of SRAM inputs near their limit too. It signs off (SIGNOFF PASS, every own
check, and the release check on c6eb06d) with the closest SRAM input at 80.4%
of its limit, so only the setup aim (+0.287 ns) and the SRAM lead aim stay
missed. It was built from route-11's first three post-route rounds, and no
clean clone has repeated it (run record route-12).

Route-13 and clean-7
~~~~~~~~~~~~~~~~~~~~

Commit c6a8a11 changes the two functional post-route rounds, and run route-13
is its build. Before they repair setup, the rounds size down the buffer of
each clock leaf whose registers capture a path short of the 0.35 ns margin.
A step is kept only while setup out of those registers stays over the
margin, their hold stays over 0.08 ns, their latest arrival stays at or
before the clock's latest sink and the leaf's edge stays within 0.18 ns
(plan, section Clock trees). The worst path of route-11 and route-12 went
from +0.287 to +0.359 ns.

Route-13 gave SIGNOFF PASS with every own check passing:

.. list-table::
   :header-rows: 1

   * - item
     - route-13
     - release 1.1 aim
   * - setup WNS at slow, func
     - +0.359 ns
     - at least +0.30 ns
   * - hold WNS at fast, func and shift
     - +0.080 ns
     - at least +0.05 ns
   * - clk_core insertion and skew at slow
     - 2.151 and 0.361 ns
     - at most 2.2 and 0.40 ns
   * - closest SRAM input to its slew limit
     - 83.8%
     - at most 90%
   * - SRAM lead at slow
     - 0.099 to 0.191 ns (missed)
     - 0.15 to 0.22 ns

Of release 1.1's aims only the SRAM lead stays missed, and run record
route-13 says why. The committed views and ``runs/signoff.csv`` on the main
line are route-13's. ``signoff run --release`` on commit 54a725a, which holds
them, gave SIGNOFF PASS with 31 checks passed. Run clean-7 repeated route-13
from a fresh clone of that commit with ``make signoff``. It reached the same
final DEF, gave SIGNOFF PASS with the record repeated and every own check
passing, and ``signoff run --release`` passed in that clone too.

Route-14
~~~~~~~~

Run route-14 was a trial on the SRAM lead. It legalised the clock chain
buffers at global routing before timing them. The SRAM lead rose by
0.035 ns on average, but the spread between the two pins of one SRAM did not
narrow, and the SRAM pins that now arrive early raised the clk_core skew past
its aim. The change was not kept, and the committed flow, views and record
stay route-13's (run record route-14).

Release 1.2
-----------

Release 1.2 is commit 20c506c. It makes bit 15 of the trailer the result-stall
flag as a metal-only change on route-13's layout (plan, section Release 1.2),
built by ``make eco`` and recorded as run eco-1. The RTL, bench and model
changes are patches in ``eco/`` that make applies to a copy under
``build/eco/src``, so the frozen design and the locked bench stay as they
were. The change stage takes eleven spare cells in two clusters, routes 33
nets again on Metal1 to Metal3 in a scratch session that holds every other
net, and removes the Metal4 spans of two nets that gained pins. The changed
block keeps route-13's timing, clocks, hold-fix cells and chains.

The frozen configuration and the change's own, ``signoff/hist_engine_eco.toml``,
both gave SIGNOFF PASS with ``--release`` on 20c506c, and run clean-8 repeated
both from a fresh clone with ``make signoff``. What the change leaves weak is
in the design review, rows G3 and G8, and in the run record eco-1, section Not
checked.

Release 1.2 stays buildable from its commit. In a clone checked out at
20c506c, ``make signoff`` builds route-13's database, the change on it and
both sign-offs, as run clean-8 did. The main line after it no longer holds
``eco/``, the change's configuration or its views, because release 1.3 folds
the flag into the RTL.

Release 1.3
-----------

Release 1.3 is commit 8766e44, run route-16. It is a new build of every layer
with release 1.2's function: the result-stall flag is in the RTL, and the
locked testbench is release 1.2's with ``+test=stall``. Clock gates for the
registers that never change in the workload's steady pass, branches matched by
construction, leaf buffers sized before balancing and data-path power
recovery take the power in use from route-13's 92.304 mW to 67.406 mW, and the
clock network's from 24.257 to 11.632 mW (plan, section Release 1.3). Over the
whole workload run power falls from 59.906 to 39.482 mW. Outline, pins, pin
order and the pins' shapes are release 1.2's (``make check-abstract``), but the
abstract's obstruction boxes follow the new layout's content and lie slightly
inside release 1.2's, so that item of the check fails.

The build took two runs. Route-15 sized the clock tree's buffers to the slew
plan's 0.18 ns, which spread its sinks on the routes and cost setup after
detailed routing, and the tree builder left clock nets over the fanout limit
that sign-off's electrical check failed. Route-16 sizes only leaves, within a
0.10 ns edge, adds a level where a clock net has more than 8 loads, and sizes
a slow leaf up before it splits one. It gives SIGNOFF PASS in the block's and
the whole-run configurations, with setup at +0.318 ns and hold at +0.069 ns,
and every own check passes but the abstract's obstructions. It misses the clk_core insertion and skew aims of
release 1.1 (2.255 and 0.457 ns against 2.2 and 0.40), which route-13 met, and
the SRAM lead aim, which route-13 missed too (run record route-16). Sign-off's
``equiv`` proves the final database against the RTL without the new clock
gates (``make equiv-ungated``).

Release 1.4
-----------

Release 1.4 is commit cf7be98, run clean-10 on route-16's layout. It hands off
release 1.3's block with the gaps of its hand-off closed, and no stage before
the views changed: the kit's extra DRC rules marked nothing on route-16's GDS
(run extra-16), so no repair stage was needed and clean-10's final DEF is
route-16's. The abstract obstructs the whole outline on Metal1 to Metal5 and
TopMetal1, so ``make check-abstract`` passes. ``make signoff`` now runs the
extra rules through sign-off's ``drc`` in a configuration of its own and the
stricter antenna deck as an own check. The testbench catches the mutant in
word 7's clock gate with a stopped read clock, judges the paced reader from
port times, and prints the workload's steady pass, which the power window
names, so the window follows the clock period. Three of the four survivors
left are proved on their units (``make proofs``, added in c0c0b27 after the
release commit with only their own make targets), and one stays open.

Clean-10 built the release commit in a fresh clone from an empty ``build/``
with an empty HOME and eight threads, in one ``make signoff
SIGNOFF_ARGS=--release``. Its record, with the clock tree measured at each
routed stage, is run record clean-10.

After release 1.4
-----------------

Main after release 1.4 keeps route-16's layout. One RTL change and one bench
run came with it, and the documents now state the exact rules that the design
follows at the clear, the scan's end, the dead-time cut, flushes and power-up,
and how the chip must balance its clocks for the port budgets to hold.

The rate converter's assertion on the link phase now checks only in function
mode, once the reset has acted after a shift (design review, row X1), and the
bench run ``shift`` drives a scan shift and then function again. The change
adds no cell, yet any change to the elaborated RTL moves Yosys's mapping in
other modules, so synthesis reads release 1.4's RTL text: the flow takes
``flow/release_rtl.patch`` back from a copy of ``rtl/`` before it synthesises.
Sign-off's ``rtl`` check proves the final database against the RTL as it
stands, and ``equiv`` proves it against the changed RTL's own synthesis (run
shift-16). Run clean-11 built main from an empty ``build/`` and repeated
route-16's final DEF. The next full build drops the patch.
