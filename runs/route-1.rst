First routed block and whole sign-off (route-1)
===============================================

The first pass took the trial netlist at ``QUEUE_DEPTH`` 3 on the recomputed
outline through scan stitching, clock trees, global and detailed routing,
antenna repair, fill and GDS, then through the whole sign-off command in
``func`` and ``shift`` at the slow, typical and fast corners, and through the
own checks. The run took about 50 minutes for the flow on 8 threads and 10
minutes for the sign-off.

What came out
-------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - global route overflow
     - 0 on every layer
   * - detailed route
     - 0 violations after 14 minutes; 2.74 m of signal wire
   * - cells as placed, final
     - 33,886, of which 672 antenna cells at the SRAM pins
   * - standard-cell area, utilization
     - 675,583 um2, 54.2% (52.2% at placement)
   * - hold-fix cells
     - 213 cells, 3,478 um2, 0.52% of standard-cell area (SRAM pins 1,127,
       scan hops 33, through-bus 0, crossings 0, other 2,319 um2)
   * - clk_core at slow (own check)
     - insertion 2.814 ns, skew 0.851 ns (limits 2.7 and 0.5)
   * - clk_rd at slow (own check)
     - insertion 0.845 ns, skew 0.185 ns
   * - clk_tdc against clk_core (own check)
     - mean 2.404 against 2.324 ns, +0.080 ns (limit 0.3)
   * - SRAM clock lead at slow (own check)
     - 0.067 to 0.183 ns (plan about 0.2 ns)
   * - scan chains (own check)
     - 8 chains of 674 to 675 flops, 4 lockup latches, all 5,398 flops on a
       chain; a pattern flushes through every chain with resets released and
       held low
   * - sign-off setup WNS, func, slow
     - -1.616 ns, 61 of 11,209 endpoints
   * - sign-off hold WNS
     - -0.059 ns in func at fast, -1.160 ns in shift at slow
   * - static IR drop
     - 0.83% (10.0 mV), workload power 58.4 mW
   * - DRC, LVS
     - clean (the kit's main rules; extra rules and density not run)

The command passed lock, design, bench, coverage (99.7% of lines and
branches), mutants (30 of 30, 17 of 20), gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, constrained and goals. It failed slack, clocks,
electrical, sdc, exceptions and record. Every miss is listed in
``signoff/pending`` with its figure.

Diagnosis
---------

The worst setup path runs from the scan unit's bank address register through
bank 5's read-enable logic into ``A_REN``. One ``a21oi`` drives 206 fF of
routed wire with a 2.6 ns slew, because timing and design repair ran only up
to global routing and the routed wire came out longer than its estimate. The
same nets make up most of the 70 slew and 3 capacitance misses. A repair
stage on the routed database (repair_design and repair_timing, then an
incremental route) is the next fix.

In shift mode one test clock drives all three trees, and the clk_rd tree is
1.5 ns shorter than clk_core's. That gives the shift hold misses at the FIFO
pointer synchronisers, the output hold misses on the clk_rd outputs and the
scan_clk port skew. The shift SDC or the tree has to account for the two
insertions; hold repair in the shift mode is the likely fix.

clk_core's insertion and skew are over their limits only at the latest bank
flops, which sit behind the delay buffers that give the SRAM clock pins their
lead. The lead can be taken from the SRAM branch instead of being added to the
flop branch.

Excerpts are in ``route-1/``: slack and clock tables, the worst setup and hold
paths, hold buffers by source, the scan chain report, the own checks' lines
and the sign-off summary.
