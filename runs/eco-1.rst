eco-1
=====

Eco-1 is release 1.2's change, the result-stall bit of the trailer, built by
``make eco`` on the frozen design: the final database of route-13 as make
builds it from the RTL at c699aa1. The change uses eleven spare cells and new
metal only, and routes 33 nets again on Metal1 to Metal3. Both sign-off
configurations give **SIGNOFF PASS** (see Sign-off below), and the timing,
clock and hold-fix figures are route-13's to the picosecond.

.. image:: eco-1/change.png
   :width: 640
   :alt: the change's wires over the scan unit, spare_19 at the top, spare_24 at the lower left

The picture shows the block's cells between x = 770 and 1250 um and
y = 140 and 560 um with only the 33 routed nets drawn. The flag's cluster,
spare_19, sits at the top middle, where the trailer registers are. The long
vertical and horizontal runs are ``eco_flag_far`` down to spare_24 at the
lower left, next to ``fifo_wr_data[15]``, and ``scan/active`` and
``scan/net21388`` reaching in from the east. The whole block is in
``eco-1/routed.png``.

Cells and nets
--------------

The stage reads each input from the frozen netlist and takes the buffer copy
of it nearest the cluster that has a load to spare under the fanout limit of
8 and is wired on Metal1 to Metal3. It then picks each cluster by the summed
distance from the cluster's middle to the cells that its gates join: 689.6 um
for spare_19 (spare_20 next, at 1,387.6 um) and 717.8 um for spare_24
(spare_25 next, at 838.8 um).

.. list-table::
   :header-rows: 1

   * - cell
     - output net
     - inputs
   * - ``spare_19_sdfrbpq_1_0``
     - ``spare_19_sdfrbpq_1_0_q`` (the flag, still on its chain)
     - D from ``eco_flag_d``, clock on ``clk_core`` free root 1's leaf 12
   * - ``spare_19_inv_2_0``
     - ``eco_trailer_wait_n``
     - ``scan/trailer_wait``
   * - ``spare_19_nor2_1_0``
     - ``eco_trailer_held``
     - ``eco_trailer_wait_n``, ``scan/trailer_reserved``
   * - ``spare_19_xor2_1_0``
     - ``eco_ready_no_credit``
     - ``scan/_04575_`` (not ready), ``scan/_04576_`` (not start)
   * - ``spare_19_a21oi_1_0``
     - ``eco_held_n``
     - ``scan/active``, ``eco_ready_no_credit``, ``eco_trailer_held``
   * - ``spare_19_o21ai_1_0``
     - ``eco_keep_n``
     - ``scan/net21395`` (``!trailer_go``), ``scan/net21797``
       (``pixel_done``), the flag
   * - ``spare_19_nand2_1_0``
     - ``eco_set_or_keep``
     - ``eco_held_n``, ``eco_keep_n``
   * - ``spare_19_mux2_1_0``
     - ``eco_flag_d``
     - ``eco_set_or_keep``, the cluster's tie low, select ``scan/_04603_``
       (the scan unit's inverted reset)
   * - ``spare_19_buf_2_0``
     - ``eco_flag_far``
     - the flag
   * - ``spare_24_nor2_1_0``
     - ``eco_trailer_load``
     - ``scan/net21783`` (``pixel_done``), ``scan/net21388``
       (``!trailer_go``)
   * - ``spare_24_mux2_1_0``
     - ``eco_record_d15``, into ``fifo_wr_data[15]``/D
     - ``scan/_00418_`` (the frozen D), ``eco_flag_far``, select
       ``eco_trailer_load``

The 33 routed nets are the ten new ones, the 17 whose pins changed (inputs
that gained a gate, the frozen D of bit 15, the flag's Q and five tie nets
that lost inputs), and six held nets that the second scratch run routed with
them because the first left two spacing faults beside their pin access
(``fifo_wr_data[4]``, ``net23845``, ``scan/_00273_``,
``scan/pass_number[8]``, ``scan/peak_bin[6]``, ``tie_tiehi_297_net``). The
table compares those 33 nets, from ``reports/eco_nets.txt`` and the frozen
DEF; the new nets had no wire before.

.. list-table::
   :header-rows: 1

   * - layer
     - route-13, the same nets
     - eco-1
   * - Metal1
     - 0 um
     - 7.5 um
   * - Metal2
     - 721.1 um
     - 1,637.6 um
   * - Metal3
     - 948.5 um
     - 1,820.5 um
   * - Metal4
     - 180.6 um (``scan/active`` 91.1, ``scan/_04603_`` 89.5)
     - 0 um
   * - vias
     - not counted
     - 412

Nothing else changed: the DEF's nets differ from route-13's in exactly these
33, and no cell, place, fill cell, pin or special wire differs. Metal4 and
Via3 lose the two spans above, which ``[frozen]`` names. Every other layer
from Via3 up is unchanged, as sign-off's frozen check shows.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-13
     - eco-1
   * - setup WNS, slow, func (sign-off)
     - +0.359 ns
     - +0.359 ns
   * - hold WNS, fast, func and shift (sign-off)
     - +0.080 / +0.080 ns
     - +0.080 / +0.080 ns
   * - clk_core insertion and skew, slow (own check)
     - 2.151 ns, 0.361 ns
     - 2.151 ns, 0.361 ns
   * - SRAM clock lead, slow (own check)
     - 0.099 to 0.191 ns
     - 0.099 to 0.191 ns
   * - hold-fix cells (own check)
     - 609 cells, 9,273 um2, 1.33%
     - 609 cells, 9,273 um2, 1.33%
   * - cell area (sign-off)
     - 709,234 um2
     - 709,234 um2
   * - wire length, vias (flow report)
     - 2,741,700 um (route-13's record)
     - 2,743,401 um, 292,887 vias
   * - worst new pin against its slew limit, slow
     - none
     - 0.808 (``spare_19_a21oi_1_0/A1`` on ``scan/active``)
   * - scan chains (own check)
     - 8 chains, 678 to 679 flops, 5,431 flops
     - the same chains, lengths and flops

Paths through the change
------------------------

From ``reports/eco_paths_func.txt`` and ``eco_paths_shift.txt``:

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow, func
     - hold, fast, func
     - setup, slow, shift
     - hold, fast, shift
   * - into the flag, worst from ``fifo/wptr[0]`` through the credit
       compare and ``eco_ready_no_credit``
     - +2.086 ns
     - +0.270 ns
     - +34.151 ns
     - +0.270 ns
   * - from the flag through ``eco_flag_far`` into ``fifo_wr_data[15]``
     - +5.231 ns
     - +0.179 ns
     - +37.296 ns
     - +0.179 ns
   * - into ``fifo_wr_data[15]``, worst from ``trailer_reserved`` through
       the frozen buffer chain of ``!trailer_go``
     - +2.980 ns
     - +0.347 ns
     - +35.044 ns
     - +0.347 ns

No hold or slew repair was needed on the new nets.

Sign-off
--------

``signoff run signoff/hist_engine_eco.toml -j 8 --record`` on the build of
``make eco`` gave **SIGNOFF PASS**, 31 checks passed, with ``levels``,
``faults`` and ``record`` not applicable (``eco-1/signoff_summary.txt``).
The record wrote the configuration's first 16 rows into ``runs/signoff.csv``.
Its own goals read 0 cells added, removed, moved and resized, and
``nets_rerouted`` is 33. The frozen check passes all 13 items: ports, pins,
pin order, outline, base layers (the same cells in the same places, fill
included) and clock tree, and no change on Via3, Metal4, Via4, Metal5, TopVia1
and TopMetal1 beside the two listed nets. Equivalence proves all 5,407
registers and 198 outputs of the changed netlist against the patched RTL's
netlist, and ``rtl`` against the patched RTL. The patched bench passes on the
RTL, and gate simulation passes on the synthesised and the final netlist from
three random starts and all ones. Power is 59.9 mW (clock 21.8 mW) and static
drop 0.17%. The frozen configuration was not run again for eco-1, since
``build/flow`` is route-13's database unchanged (run clean-7 repeated it).

``make eco-checks eco-bad`` gave 116 passing verdicts and no failure
(``eco-1/own_checks.txt``): clocks and hold-fix on the changed database read
route-13's figures, the scan shift on the changed netlist passes with 5,431
flops on eight chains of 678 and 679, the same as the frozen netlist's, the
four-state run on the patched RTL passes, the change's SDC views hold to the
flow SDC, and each of the change's scripts stopped on its bad input
(``eco-1/bad_inputs.txt`` has the stop line of each).

Release checks
--------------

On commit 20c506c, ``signoff run signoff/hist_engine.toml --release`` gave
SIGNOFF PASS (31 passed; frozen, levels and faults not applicable), and
``signoff run signoff/hist_engine_eco.toml --release`` gave SIGNOFF PASS (32
passed, the record among them with 18 of 18 items; levels and faults not
applicable), both on the builds in the main checkout. After the change's
configuration took its source copy as a variable for ``make
eco-bench-frozen`` (commit 28c423d), its ``--release`` run gave SIGNOFF PASS
again (32 passed).

Run clean-8 is ``make signoff`` in a fresh clone of 20c506c with an empty
``build/`` and an empty HOME (87 minutes at 8 threads). It built the frozen
design to the same final DEF as route-13, the change to the same final DEF as
eco-1 (the second scratch run again released the same six nets), and gave
SIGNOFF PASS for ``signoff/hist_engine.toml`` (31 passed) and
``signoff/hist_engine_eco.toml`` (32 passed, the record repeated). Every one
of the 196 own-check verdicts of both designs passed. The reference netlist
differs from the main checkout's only in the source paths that Yosys writes
into its attributes.

How it went
-----------

The first scratch route routed only the changed nets and left one or two
Metal2 spacing faults where a new pin access met a held net's frozen via. The
stage now lists the held nets within 2 um of such a fault and routes them
with the change in a second run. The first build also read the patched DEF
back into a new database, which is flat: the SPEF and SDC names of the
hierarchy no longer matched, and clk_core hold read -0.294 ns at slow on nets
left without parasitics. The stage now copies the routed wires into the
edited database instead. The next build passed timing but failed sign-off's
routing and DRC on five faults against the held nets' patches, which the path
shapes leave out, and its fanout check on two buffer copies that already
drove 8 loads. Both are fixed in the stage (design review, rows G1, G2, G6
and G7). A trial incremental route in place, run once by hand, ended clean
but moved 68 nets, clock nets on Metal4 and Metal5 among them, so it was not
used.

Not checked
-----------

- The floorplan rules judge a placed database, so they ran on the frozen one.
- The kit's extra DRC rules and density were not run, as for route-13.
- The stricter antenna deck was not run on this GDS.
