Queue depth and outline from the first placements
=================================================

The first synthesis of the full RTL was taken through floorplan, scan flop
replacement, power grid and placement with repair at the slow and fast corners,
on the planned outline (core 1,980 x 1,236 um), once for each of
``QUEUE_DEPTH`` 4, 3 and 2. Clocks are ideal at this stage.

.. list-table::
   :header-rows: 1

   * - run
     - QUEUE_DEPTH
     - cells as placed
     - bank_xbar cells
     - std-cell area (um2)
     - utilization
     - WNS clk_core
     - WNS clk_rd
     - hold (fast)
   * - place-d4
     - 4
     - 32,172
     - 4,740
     - 639,063
     - 57.8%
     - +0.285
     - +0.137
     - +0.032
   * - place-d3
     - 3
     - 31,115
     - 3,639
     - 623,934
     - 57.0%
     - +0.238
     - +0.115
     - +0.032
   * - place-d2
     - 2
     - 30,449
     - 3,059
     - 612,770
     - 56.6%
     - +0.287
     - +0.432
     - +0.030

Depth 3 comes nearest the planned 31,000 cells as placed, so ``QUEUE_DEPTH``
is now 3. The clock tree and hold repair will add a few hundred cells on top.
The bench passes at depth 3. The steady workload still counts 4,000 timestamps
per 1,000 cycles with no drop, and drops under uniformly random bins rise from
6.2 to 27.9 per 1,000 timestamps.

Every run was over the 52% utilization target, because the planned outline
assumed 0.50 mm2 of standard cells and the design places at 0.62 to 0.64 mm2.
Most of the difference is the scan flops (5,486 of them at 63.5 um2). The
core was recomputed from place-d3 (1,394,067 um2 of cells and macros at 52%,
die at 1.6:1) to 2,076.96 x 1,288.98 um.

The worst setup path of place-d3 in clk_core runs from the configuration stage's
pixel register through the 32-entry window lookup of ``bin_mapper`` (6.12 ns of
6.36 ns allowed), and in clk_rd from ``res_ready`` into ``res_data`` (input
budget 5.0 ns). Hold is tightest at the SRAM write-data pins at the fast corner.
Excerpts of place-d3 are in ``place-d3/``.

The run place-outline repeats place-d3 on the new outline from a clean
checkout, as continuous integration runs it: 31,134 cells, 624,047 um2 of
standard cells, utilization 52.2%, and setup WNS at slow of +0.272 ns on
clk_core and +0.192 ns on clk_rd with ideal clocks. Excerpts and the picture
are in ``place-outline/``.

Not checked in these runs: clock trees, scan chains, routing and parasitics.
