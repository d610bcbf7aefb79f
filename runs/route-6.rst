Sixth routed block (route-6): closure fixes, setup and clock skew missed
========================================================================

route-6 is the first full build with the fixes for route-5's findings: scan
pins on the south edge and chains stitched out and back from them, the SRAM
interface cells held at their pins during global placement, the settings
registers moved to their loads with balanced buffer trees, and a new clock
stage (the tree builder's delay chains removed, bank gates driving one buf_16
beside them, the scan unit's gate cloned into four, ``clk_core`` at the north
centre, every branch balanced to the latest). It ran ``make finish`` from
synthesis at ``NUM_CORES=8``. It was not signed off: the flow's own final
timing and the own clock check showed two misses, and the build was repeated
as route-7.

First global route
------------------

The first global route stopped with overflow (``GRT-0116``) in seven gcells,
one track each, at the spine end of the upper west channel::

    Metal4          431702         85817           19.88%             0 /  1 /  1
    Metal5          545857         78686           14.42%             1 /  0 /  6

298 settings cells had spread into the channel's east end, which the bank
logic had left free once its interface cells moved out to the SRAM pin edges.
Global routing with Metal4 at 0.1 and Metal5 at 0 (was 0.15 and 0.05) had no
overflow and took the setting (``flow/config.mk``). Metal3 at 0.35 cleared it
too, but Metal3 carries pin access.

Setup
-----

Detailed routing ended with no violation. The repair rounds
(``route-6/eco_rounds.txt``) took setup at slow from -0.889 to -0.092 ns in
the first round. The second round's hold repair then put a 1 ns
``sg13g2_dlygate4sd3_1`` on ``bank[5].update/s2_half``, whose net feeds both
the next flop's scan input and the 32-bit merge logic, and setup fell to
-0.356 ns. The flow's final timing read -0.214 ns over nine endpoints, every
one a ``wdata1`` bit of bank 5 (``route-6/worst_setup_func_slow.txt``). The
next worst were other banks' ``wdata1`` bits at -0.024 to +0.12 ns and the
bin mapper at +0.098 ns.

Two causes, two fixes for route-7:

* Hold cells for a scan hop went on a net shared with logic. Each scan hop
  short of hold now gets a buffer of its own in front of ``SCD`` before hold
  repair, at the clock stage and in every repair round (``isolate_scan_hops``
  in ``flow/scripts/load.tcl``). On route-6's clock-tree database this
  isolates 57 of the 58 failing hops.
* The bank merge paths lost 0.3 to 0.4 ns between placement (+0.26 ns with
  ideal clocks) and routing. Setup repair at placement now aims 0.4 ns above
  zero (``PLACE_SETUP_MARGIN``), against 0.1 ns before.

Clock skew and SRAM lead
------------------------

The clock stage's estimate gave clk_core an insertion of 2.382 ns and a skew of
0.389 ns at slow, and SRAM leads of 0.18 to 0.27 ns. On the routed database
the own check read (``route-6/own_clocks.txt``)::

    check PASS insertion/clk_core/slow 2.324 ns, limit 2.7, latest bank[5].update/ram/macro/B_CLK
    check FAIL skew/clk_core/slow 0.573 ns, limit 0.5, arrivals 1.751 to 2.324 ns
    check FAIL sram_lead/slow -0.252 to 0.319 ns over 16 pins, plan about 0.2 at slow

The buffers that set each SRAM's lead were placed at the macro's origin, up to
350 um of wire from its clock pins, and the placement estimate did not see
that wire. They now stand at the pins. The hold-fix cells at the SRAM inputs
grew with it, to 4,376 of 5,683 um2 (0.85% of the standard-cell area, against
route-5's 1,600 of 2,939 um2).

What route-6 showed that stays
------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - route-5
     - route-6
   * - pins on a short edge
     - 17 (scan, west)
     - none
   * - SRAM pin to its cell, placed, mean and worst
     - 41.4 and 508 um
     - 19.6 and 66 um (a tie cell)
   * - builder's delay chain ahead of the register tree
     - 8 buf_16, 0.98 ns
     - none
   * - clk_core insertion at slow (own check)
     - 2.551 ns
     - 2.324 ns
   * - buffers at SRAM pins in the repair rounds
     - 28 (26 in the first)
     - 0
   * - routing violations after detailed routing
     - 0
     - 0

Sign-off was not run on route-6, and neither were the scan shift and
four-state checks.
