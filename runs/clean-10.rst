clean-10: release 1.4 from an empty build
==========================================

Run clean-10 is release 1.4's release run: a fresh clone of commit cf7be98
with an empty ``build/`` and an empty HOME (``env -i``), built and signed off
by one ``make signoff SIGNOFF_ARGS=--release NUM_CORES=8``. The layout is
route-16's, and this record also holds the two deck runs made on route-16's
GDS before the release (extra-16 and antenna-16) and the clock tree measured
after each routed stage.

Build
-----

The flow repeated route-16 exactly: the final DEF is byte for byte route-16's.
The stages took, on eight threads:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 63
   * - floorplan, scan, power grid
     - 6
   * - global placement, spares, stitching, detailed placement
     - 157
   * - clock tree
     - 349
   * - global routing
     - 370
   * - detailed routing
     - 580
   * - post-route rounds (func1, func2, shift, close)
     - 392, 301, 276, 61
   * - finish (antenna rounds, fill, GDS)
     - 279
   * - views
     - 122
   * - sign-off, both configurations and the extra rules side by side
     - 761 (the block's 540, the whole run's 535, the extra rules' 761)
   * - own checks (``make -k checks``)
     - 793, of which 432 the stricter antenna deck
   * - in all
     - 4,577 (76 minutes)

Sign-off
--------

Both configurations passed with ``--release``, and the extra rules' run
passed its only check:

::

    SIGNOFF PASS hist_engine: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS hist_engine_whole: 31 passed; not applicable: frozen, levels, faults
    PASS  drc          3 of 3 items passed, 760 s
    SIGNOFF PARTIAL hist_engine_extra (not signed off): 1 passed; not run: lock, design, bench, ...

The record check passed 20 of 20 items in each configuration, so every
recorded figure was repeated, the window's power (67.488 mW) and the bench's
window edges among them. The committed views equal the ones built
(``rebuilt``). Every one of the 84 own check lines passed, among them the
abstract against the outline and the clock figures at the corner's
capacitance (clk_core 2.328 ns and 0.492 ns at slow, SRAM lead 0.109 to
0.288 ns, clk_tdc +0.048 ns), and ``make signoff`` exited 0.

.. list-table::
   :header-rows: 1

   * - figure
     - route-16 (release 1.3)
     - clean-10 (release 1.4)
   * - setup / hold WNS, func
     - +0.318 / +0.069 ns
     - +0.318 / +0.069 ns
   * - power in the steady window, clock network
     - 67.406 mW, 11.632 mW (fixed window)
     - 67.488 mW, 11.637 mW (window from the bench)
   * - power over the whole run
     - 39.482 mW
     - 39.458 mW
   * - static IR drop, window / whole run
     - 0.42% / 0.17%
     - 0.42% / 0.17%
   * - mutants, all / control
     - 29 of 30, 16 of 20
     - 30 of 30, 16 of 20
   * - DRC
     - main rules, clean
     - main and extra rules, clean
   * - own checks
     - all but ``abstract/obs``
     - all

Extra DRC rules
---------------

Sign-off's ``drc`` with ``extra_rules = true`` (``signoff/hist_engine_extra.toml``)
first ran on route-16's GDS as run extra-16, on eight threads. Sign-off split
the deck into nine parts: the main rules (front end, back end and wells, 590
rules) and the extra ones (272 rules in six parts). None marked anything, so no
repair stage was written and the release keeps route-16's layout. The longest
part took 13 minutes and the whole check 937 s (``clean-10/extra_drc_route16.txt``).
In clean-10 the same configuration ran inside ``make signoff`` on four threads
beside the two full sign-off runs and passed in 760 s, again with no marker.

Stricter antenna deck
---------------------

``make check-antenna-strict`` derives the stricter deck from the kit's antenna
deck at run time, as sign-off's help gives it, and runs it on the final GDS on
one thread. On route-16's GDS (run antenna-16) it took 474 s and marked two
gates inside one scan flop, ``bank[0].update/early[0].value[10]``
(``sg13g2_sdfrbpq_1``), each with a cumulative metal ratio of 201.50 on
Metal3 and above, where the kit's limit is 200:

::

    note antenna_strict/Ant.b_Metal3 gate (819.215,743.245;819.215,743.985;819.345,743.985;819.345,743.245) cumulative metal ratio 201.50, over 200 and within 220
    note antenna_strict/Ant.b_Metal3 gate (819.24,741.49;819.24,742.61;819.37,742.61;819.37,741.49) cumulative metal ratio 201.50, over 200 and within 220
    check PASS antenna_strict/markers 10 markers, each within a cumulative metal ratio of 220, in 41 rules

The same two gates are marked on Metal4, Metal5, TopMetal1 and TopMetal2, so
the ten markers are two gates. Sign-off's help lets a ratio up to 220 stand
under this deck, and the check fails only above it. Which input net of the flop
the two gates sit on was not traced. None of its input nets reaches that
ratio by the routed wire areas that OpenROAD reports and the gate areas of the
cell LEF, so the deck's count differs from that estimate in a way that was not
followed up. The bad case, one gate under a 20 x 17.7 um Metal1 plate with no
diode, fails at a ratio of about 2,723. In clean-10 the check took 432 s and
marked the same two gates.

Clock tree
----------

``make clock-rounds`` timed clk_core at slow on clean-10's databases, each on
its own parasitics with the SDC's derates taken out: on the global routes as
the flow estimates them, after detailed routing at nominal and at slow
capacitance, and after each post-route round. The closing round writes no
parasitics of its own, so the final database, after that round and the finish,
stands for it. The figures equal those of the main line's route-16 build to
the picosecond. The table and the leaves that moved between stages are in
``clean-10/clock_rounds.rst``:

.. include:: clean-10/clock_rounds.rst

The aims are lost between the global-route estimate and the extracted wires.
At nominal capacitance every leaf is 0 to 0.25 ns later than estimated, 0.13 ns
on average, and the scan unit's gated clock copies move most, so branches
balanced on the estimate part by up to 0.07 ns. The slow corner's capacitance
factor, which the estimate leaves out, adds 0.04 to 0.09 ns a leaf. The
post-route rounds pull insertion and skew back by about 0.03 ns. The plan's
section Release 1.4 gives what the next full build changes.

The three skew figures quoted for route-16 count the same tree three ways:

.. list-table::
   :header-rows: 1

   * - figure
     - skew (ns)
     - sinks
     - parasitics
   * - the flow's ``route_clocks.txt`` (written by the finish stage)
     - 0.492
     - every clk_core sink, the 16 SRAM clock pins included
     - the flow's SPEF, capacitance times 1.12
   * - own check before release 1.4
     - 0.457
     - the same
     - its own extraction at nominal capacitance
   * - sign-off's ``clock_skew_ns``
     - 0.439
     - registers only
     - sign-off's extraction for slow; the flow's SPEF without the SRAM pins
       gives 0.439 too
   * - own check since release 1.4
     - 0.492
     - every sink
     - its own extraction, capacitance times 1.12

The README's targets use the own check, with the SRAM pins. With the corner's
capacitance its figures are 2.328 ns and 0.492 ns, within the specification's
2.7 and 0.5 ns and over the aims of 2.2 and 0.40.

Power window
------------

The workload now starts at a fixed clk_tdc edge, and it prints its steady
pass as ``FIGURE steady_start_ns 3093.552`` and ``FIGURE steady_end_ns
11995.760`` at 6.944 ns, the edges that release 1.3's RTL probe found.
Before, the pass moved with the random reset lengths, and in sign-off's run
(seed 1) it lay at 3,065.8 to 11,968.0 ns, so release 1.3's fixed window ran
12 ns past its end. With the window from the figures, route-16 takes
67.488 mW in the steady pass (clock network 11.637 mW, 67.406 and 11.632 mW
before) and 39.458 mW over the whole run (39.482 before). The figures were
recorded with ``signoff run --only bench,power --record`` on the main line's
route-16 build before the release commit.

Not checked
-----------

- Density was not checked, since the block carries no fill (integration
  notes, section Layout checks and fill).
- The extra rules' verdict is sign-off's ``drc`` item of a run with
  ``--only drc`` (SIGNOFF PARTIAL by design).
- The proofs of the surviving mutants (``make proofs``) landed after the
  release commit and are not part of this run.
