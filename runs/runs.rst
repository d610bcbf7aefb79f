Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner over all clocks (ns), hold is the worst hold slack over the slow and fast
corners (ns), area is standard-cell area as placed (um2) with the utilization
in brackets. Placement runs use ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - place-d4
     - 2026-12-23
     - detailed placement
     - +0.137 (clk_rd)
     - 0
     - +0.032 (fast)
     - not routed
     - not routed
     - 639,063 (57.8%)
     - :doc:`queue-depth`
   * - place-d3
     - 2026-12-23
     - detailed placement
     - +0.115 (clk_rd)
     - 0
     - +0.032 (fast)
     - not routed
     - not routed
     - 623,934 (57.0%)
     - :doc:`queue-depth`
   * - place-d2
     - 2026-12-23
     - detailed placement
     - +0.287 (clk_core)
     - 0
     - +0.030 (fast)
     - not routed
     - not routed
     - 612,770 (56.6%)
     - :doc:`queue-depth`
   * - place-outline
     - 2026-12-23
     - detailed placement
     - +0.192 (clk_rd)
     - 0
     - +0.032 (fast)
     - not routed
     - not routed
     - 624,047 (52.2%)
     - :doc:`queue-depth`
   * - route-1
     - 2026-12-23
     - GDS, whole sign-off
     - -1.616 (clk_core)
     - -17.18
     - -1.160 (shift, slow)
     - 0
     - 0
     - 675,583 (54.2%)
     - :doc:`route-1`
   * - route-2
     - 2026-12-23
     - GDS, whole sign-off
     - -1.019 (clk_core)
     - -5.08
     - -1.125 (shift, slow)
     - 0
     - 0
     - 670,658 (54.0%)
     - :doc:`route-2`
   * - clean-1
     - 2026-12-23
     - GDS, whole sign-off, from a clean checkout
     - -1.373 (clk_core)
     - -16.81
     - -0.045 (func and shift, slow)
     - 0
     - 0
     - 670,813 (54.0%)
     - :doc:`clean-1`
   * - route-3
     - 2026-12-23
     - GDS, whole sign-off
     - +0.129 (clk_core)
     - 0
     - +0.030 (fast)
     - 0
     - 0
     - 672,161 (54.0%)
     - :doc:`route-3`
   * - route-4
     - 2026-12-23
     - GDS, whole sign-off, recorded
     - +0.077 (clk_core)
     - 0
     - +0.031 (fast)
     - 0
     - 0
     - 672,105 (54.0%)
     - :doc:`route-4`
   * - route-5
     - 2026-12-23
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.078 (clk_core)
     - 0
     - +0.031 (fast)
     - 0
     - 0
     - 672,197 (54.0%)
     - :doc:`route-5`
   * - clean-2
     - 2026-12-24
     - GDS, whole sign-off from a clean checkout, SIGNOFF PASS
     - +0.078 (clk_core)
     - 0
     - +0.031 (fast)
     - 0
     - 0
     - 672,197 (54.0%)
     - :doc:`route-5`
   * - route-6
     - 2026-12-24
     - GDS, flow's final timing, not signed off
     - -0.214 (clk_core)
     - -0.786
     - +0.032 (fast)
     - 0 (7 gcells at the first global route)
     - 0
     - 670,205 (54%)
     - :doc:`route-6`
   * - route-7
     - 2026-12-24
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.044 (clk_core)
     - 0
     - +0.030 (fast)
     - 0
     - 0
     - 672,941 (54.1%)
     - :doc:`route-7`
   * - clean-3
     - 2026-12-24
     - GDS, whole sign-off from a clean clone of 6778127, SIGNOFF PASS
     - +0.044 (clk_core)
     - 0
     - +0.030 (fast)
     - 0
     - 0
     - 672,941 (54.1%)
     - :doc:`route-7`
   * - route-8
     - 2026-12-24
     - detailed routing, stopped in the second post-route round (DRT-0206 on
       the trunk nets with a non-default rule), not signed off
     - +0.117 (after the first round)
     - 0
     - -0.038 (fast, after the first round)
     - 0
     - 0
     - 703,775 (55.2%) at global routing
     - :doc:`route-8`
   * - route-9
     - 2026-12-24
     - GDS; sign-off passed in a clean clone of 3ee3144, two own checks
       failed (view port slacks 0.85 ps apart, hold-fix isolation rule)
     - +0.349 (clk_core)
     - 0
     - +0.079 (fast)
     - 0
     - 0
     - 711,760 (55.5%)
     - :doc:`route-9`
   * - clean-4
     - 2026-12-24
     - GDS from a clean clone of 9932ba8 (``make finish``), final DEF
       identical to route-9's
     - +0.349 (clk_core)
     - 0
     - +0.079 (fast)
     - 0
     - 0
     - 711,760 (55.5%)
     - :doc:`route-9`
   * - route-10
     - 2026-12-24
     - sign-off, SIGNOFF PASS and every own check; release 1.1
     - +0.341 (clk_core)
     - 0
     - +0.067 (fast, shift)
     - 0
     - 0
     - 712,018 (55.5%)
     - :doc:`route-10`
   * - clean-5
     - 2026-12-24
     - sign-off from a clean clone of 0044f91 (``make signoff``), final DEF
       identical to route-10's, SIGNOFF PASS with the record repeated
     - +0.341 (clk_core)
     - 0
     - +0.067 (fast, shift)
     - 0
     - 0
     - 712,018 (55.5%)
     - :doc:`route-10`
   * - route-11
     - 2026-12-24
     - sign-off, SIGNOFF PASS and every own check; clock branches and SRAM
       lead set again on the global routes; not a release (setup and one SRAM
       input's slew margin short of their aims)
     - +0.287 (clk_core)
     - 0
     - +0.079 (fast)
     - 0
     - 0
     - 709,400 (55.4%)
     - :doc:`route-11`
   * - clean-6
     - 2026-12-24
     - GDS and views from a clean clone of 05ac3ad (``make finish views``),
       final DEF identical to route-11's; then ``make signoff`` on cf9cb71,
       SIGNOFF PASS with the record repeated
     - +0.287 (clk_core)
     - 0
     - +0.079 (fast)
     - 0
     - 0
     - 709,400 (55.4%)
     - :doc:`route-11`
   * - route-12
     - 2026-12-24
     - sign-off, SIGNOFF PASS and every own check; the last post-route round
       sizes SRAM inputs' drivers too; not a release (setup short of its aim)
     - +0.287 (clk_core)
     - 0
     - +0.079 (fast)
     - 0
     - 0
     - 709,403 (55.4%)
     - :doc:`route-12`
   * - route-13
     - 2026-12-25
     - sign-off, SIGNOFF PASS and every own check; the functional post-route
       rounds delay clock leaves that capture late; every aim met except the
       SRAM lead
     - +0.359 (clk_core)
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - 709,234 (55.4%)
     - :doc:`route-13`
   * - clean-7
     - 2026-12-25
     - sign-off from a clean clone of 54a725a (``make signoff``), final DEF
       identical to route-13's, SIGNOFF PASS with the record repeated
     - +0.359 (clk_core)
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - 709,234 (55.4%)
     - :doc:`route-13`
   * - route-14
     - 2026-12-25
     - trial, stopped after the first post-route round: chain buffers
       legalised before timing at global routing; SRAM lead 0.155 to
       0.267 ns and skew 0.432 ns on the routes, not kept
     - +0.312 (clk_core, flow's timing)
     - 0
     - +0.052 (fast, flow's timing)
     - 0
     - 0
     - not measured
     - :doc:`route-14`
   * - eco-1
     - 2026-12-25
     - release 1.2's change (``make eco``) on route-13's final database:
       eleven spare cells, 33 nets routed again on Metal1 to Metal3, SIGNOFF
       PASS in both configurations
     - +0.359 (clk_core)
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - 709,234 (55.4%)
     - :doc:`eco-1`
   * - clean-8
     - 2026-12-25
     - release 1.2: ``make signoff`` from a clean clone of 20c506c, final DEFs
       of both designs identical to route-13's and eco-1's, SIGNOFF PASS in
       both configurations with the record repeated
     - +0.359 (clk_core)
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - 709,234 (55.4%)
     - :doc:`eco-1`
   * - route-15
     - 2026-12-25
     - release 1.3's first build (stall flag in the RTL, new clock gates,
       matched branches, clock sizing, power recovery); 67.53 mW and
       11.71 mW in the steady window, but leaves sized to 0.18 ns came out
       late after routing and the rounds' leaf splits broke the fanout
       limit; SIGNOFF FAIL, not kept
     - +0.310 (clk_core)
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - 681,919 (54.4%)
     - :doc:`route-15`
   * - route-16
     - 2026-12-25
     - release 1.3: leaves sized within 0.10 ns, clock nets over 8 loads
       split, slow leaves sized up before a split; 67.406 mW and 11.632 mW in
       the steady window, 39.482 mW over the whole run; SIGNOFF PASS in both
       configurations; clk_core insertion, skew and SRAM lead aims missed,
       abstract obstructions moved
     - +0.318 (clk_core)
     - 0
     - +0.069 (fast)
     - 0
     - 0
     - 684,673 (54.5%)
     - :doc:`route-16`
   * - clean-9
     - 2026-12-25
     - release 1.3: fresh clone carried from e2d3d4f to the release commit
       8766e44, ``make signoff SIGNOFF_ARGS=--release``; final DEF identical
       to route-16's, SIGNOFF PASS in both configurations with the record
       repeated
     - +0.318 (clk_core)
     - 0
     - +0.069 (fast)
     - 0
     - 0
     - 684,673 (54.5%)
     - :doc:`route-16`
   * - extra-16
     - 2026-12-25
     - sign-off's ``drc`` with the kit's extra rules on route-16's GDS
       (``signoff/hist_engine_extra.toml``): 862 rules, no marker, 937 s
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 684,673 (54.5%)
     - :doc:`clean-10`
   * - antenna-16
     - 2026-12-25
     - the stricter antenna deck (``make check-antenna-strict``) on
       route-16's GDS: two gates of one scan flop at a ratio of 201.5,
       within the 220 allowed, 474 s
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 684,673 (54.5%)
     - :doc:`clean-10`
   * - clean-10
     - 2026-12-25
     - release 1.4: fresh clone of cf7be98, one ``make signoff
       SIGNOFF_ARGS=--release`` from an empty ``build/``; final DEF
       identical to route-16's, SIGNOFF PASS in both configurations with the
       record repeated, extra DRC rules clean, every own check passing,
       76 minutes
     - +0.318 (clk_core)
     - 0
     - +0.069 (fast)
     - 0
     - 0
     - 684,673 (54.5%)
     - :doc:`clean-10`
   * - shift-16
     - 2026-12-26
     - route-16 rebuilt by ``make finish views`` at b4f2328, signed off
       with the shift fix's RTL and bench: ``rtl`` and ``equiv`` proved,
       SIGNOFF PASS in both configurations with every recorded figure
       unchanged
     - +0.318 (clk_core)
     - 0
     - +0.069 (fast)
     - 0
     - 0
     - 684,673 (54.5%)
     - :doc:`shift-16`
   * - clean-11
     - 2026-12-26
     - fresh clone of e51d0ee, synthesis of release 1.4's RTL through
       ``flow/release_rtl.patch``; final DEF identical to shift-16's,
       SIGNOFF PASS with ``--release`` in both configurations at b5be84e,
       extra DRC rules clean, own checks passing
     - +0.318 (clk_core)
     - 0
     - +0.069 (fast)
     - 0
     - 0
     - 684,673 (54.5%)
     - :doc:`shift-16`
