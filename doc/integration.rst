Integration notes
=================

``hist_engine`` is delivered as a hard block of 2,097.12 x 1,309.14 um, and the
chip places four copies of it side by side under the pixel array. These notes
are for the chip team that places, connects, times and supplies the copies. The
ports and their behaviour are in the interface document, and the plan gives the
reasons behind the numbers here. Figures come from run route-7, the last
signed-off build, unless a section says otherwise.

Outline and tiling
------------------

The die is 2,097.12 x 1,309.14 um (core 2,076.96 x 1,285.20 um, 340 rows of
3.78 um), with the long edges north and south. The four copies abut west to
east, so the east edge of one copy touches the west edge of the next. No pin
may sit on the west or east edge, and the floorplan check holds every build to
this with its item ``pin_short_edge``. The outline is fixed at RTL freeze, so
the copies can be tiled before the block is final.

Every pin is on Metal2, on the north or south edge, at least two tracks
(0.96 um) apart. In route-7 the groups of pins take the spans below, measured
in um from the west corner as in the pin table.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - span (um)
   * - ``clk_tdc``, ``rst_core_n``, ``rst_tdc_n``, ``tdc_*``
     - north
     - 889.82 to 1,037.86
   * - ``clk_core``
     - north
     - 1,048.22 to 1,048.42
   * - ``thru_in_*``
     - north
     - 1,058.78 to 1,181.86
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - 723.74 to 739.30
   * - ``rst_rd_n``, ``clk_rd``, ``res_*``
     - south
     - 955.10 to 1,023.46
   * - ``thru_out_*``
     - south
     - 1,049.18 to 1,172.26

The abstract's obstructions cover Metal1 to TopMetal1. In route-7 they span
x = 1.30 to 2,091.51 um, so a 1.3 um strip along the west edge and a 5.6 um
strip along the east edge are left open to the chip's router.

Pins
----

The table is generated from the abstract by ``make views`` and shows route-7's
pins. Spans are in um along the edge, measured from its west corner. Where the
spans of two buses overlap, their pins are interleaved. The TDC lanes, for
example, are laid out lane by lane, so ``tdc_valid``, ``tdc_type``,
``tdc_pixel`` and ``tdc_code`` share one stretch of the north edge, and
``scan_in`` and ``scan_out`` alternate in the same way on the south edge.

.. include:: ../views/hist_engine_pins.rst

After a build that moves pins, the table and the other committed views are
renewed with ``make -f flow/flow.mk views-update`` (see Hand-off views).

Supplies and power
------------------

``VDD`` and ``VSS`` are vertical TopMetal1 straps, 2.2 um wide, which are also
the block's supply pins. Each net has a strap every 75.6 um, ``VDD`` 27 of them
from x = 65.68 um and ``VSS`` 28 from x = 27.88 um, each running from
y = 11.12 to 1,296.76 um. The SRAM array supply ``VDDARRAY`` is joined to
``VDD`` inside the block. No net of the block uses TopMetal2, which is left to
the chip's grid.

On the sign-off workload at the typical corner (1.2 V, 25 C) in functional
mode, one copy takes 58.0 mW in route-7, so four copies take about 232 mW.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - clock network
     - 20.5
   * - flops and latches
     - 26.6
   * - combinational logic
     - 7.0
   * - SRAM macros
     - 3.9
   * - total
     - 58.0

Leakage is 0.01 mW of the total. The activity comes from a simulation without
cell delays, so glitch power is not included.

The static drop in route-7 is 0.25% on ``VDD`` (3.0 mV) and 0.24% on ``VSS``
(2.85 mV) at that power. The figure assumes an ideal supply along the full
length of every TopMetal1 strap, so the chip's TopMetal2 straps must tap each
of the 55 straps. A sparser chip grid adds its own drop, and the 3% limit per
rail is shared between the block and the chip.

Clocks and resets
-----------------

``clk_core`` (144 MHz) and ``clk_tdc`` (72 MHz) must come from one generator
with rising edges aligned at the block's ports, because paths between them are
timed both ways. The block balances ``clk_tdc``'s tree to ``clk_core``'s mean
insertion within 0.3 ns, so the chip should deliver the two with the same
arrival at the ports. ``clk_rd`` is asynchronous to both.

``clk_core`` enters at the north centre of the spine, so its far sinks at the
west and east ends of the lower SRAM channels are equally far from the port.
Route-7 builds the trees below, with insertion measured from the clock port to
the latest sink. The limits are 2.7 ns of insertion and 0.5 ns of skew.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion, slow (ns)
     - skew, slow (ns)
     - insertion, fast (ns)
     - skew, fast (ns)
   * - ``clk_core``
     - 4,908
     - 2.357
     - 0.458
     - 1.076
     - 0.224
   * - ``clk_tdc``
     - 156
     - 2.197
     - 0.022
     - 0.949
     - 0.015
   * - ``clk_rd``
     - 354
     - 2.228
     - 0.166
     - 0.962
     - 0.076

The mean insertion of ``clk_tdc`` is 0.042 ns later than ``clk_core``'s at the
slow corner and 0.020 ns earlier at the fast corner.

Each reset is asynchronous at the port and is synchronised inside the block, on
assertion and on release. Each must stay low for at least four rising edges of
its own clock with that clock running: 27.8 ns for ``rst_core_n``, 55.6 ns for
``rst_tdc_n`` and 40 ns for ``rst_rd_n``. After ``rst_core_n`` the engine clears
its SRAMs for 256 ``clk_core`` cycles and ignores markers until then.

Scan
----

Every flop is on one of eight chains. Each chain starts and ends at its own
pair of pins on the south edge, with ``scan_in[k]`` beside ``scan_out[k]``, and
the pairs follow ``scan_en`` from chain 0 in the west. The chains are stitched
in the flow, so only the final netlist has them, and ``scan_out`` is 0 in the
RTL. In route-7 they hold 5,398 flops. Chains 2 and 6 leave ``clk_core`` for
another clock and come back, with a lockup latch at each change of clock.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - lockup latches
     - clocks along the chain
   * - 0, 1, 4, 5
     - 675
     - 0
     - ``clk_core``
   * - 2
     - 675
     - 2
     - ``clk_core``, ``clk_tdc``, ``clk_core``
   * - 3, 7
     - 674
     - 0
     - ``clk_core``
   * - 6
     - 675
     - 2
     - ``clk_core``, ``clk_rd``, ``clk_core``

A shift goes as follows:

1. With the clocks stopped, the chip drives ``scan_en`` high. While it is high
   every reset is held released inside the block.
2. The chip drives one test clock of at most 25 MHz into ``clk_core``,
   ``clk_tdc`` and ``clk_rd`` together. Each rising edge moves every chain by
   one flop, taking ``scan_in[k]`` into chain k and showing its next bit on
   ``scan_out[k]``.
3. A full load or unload takes 675 edges, 27.0 us at 25 MHz.
4. With the clocks stopped again, the chip drives ``scan_en`` low.

``scan_en`` is held constant in each signed-off mode and is not timed against
any clock, so it must only change while the clocks are stopped. The block has
no capture mode of its own.

Port budgets
------------

Sign-off times every port against the budgets below, in both modes. Budgets
count from the mean clock arrival at the block's registers, and every port is
driven by, or drives, the equivalent of an ``sg13g2_buf_4`` into 15 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - budget
   * - ``tdc_*``
     - func
     - clk_tdc
     - valid 6.5 ns after the edge, held 0.8 ns
   * - ``thru_in_*``, ``res_ready``
     - func
     - clk_rd
     - input delay 5.0 ns, minimum 0
   * - ``thru_out_*``
     - func
     - clk_rd
     - output delay 4.0 ns, minimum 0
   * - ``res_data``, ``res_valid``, ``res_level``
     - func
     - clk_rd
     - output delay 4.5 ns, minimum 0
   * - ``scan_in``, ``scan_out``
     - func
     - clk_core
     - 3.5 ns each way, minimum 0 (idle, since ``scan_en`` is 0)
   * - ``rst_core_n``, ``rst_tdc_n``, ``rst_rd_n``
     - both
     - own clock, scan_clk in shift
     - at most 6.9 ns to the first synchroniser stage, no hold check
   * - ``scan_in``, ``scan_out`` and every other data port
     - shift
     - scan_clk
     - 10 ns each way, input minimum 4 ns

The timing models turn these budgets into constraints at the ports, which
include the insertion delay of the block's own clock trees. In route-7's fast
model, for example, ``tdc_code[0]`` must be held 0.78 ns after the ``clk_tdc``
edge at the port and ``thru_in_data[0]`` 0.51 ns after ``clk_rd``.
The chip therefore balances its clocks to the block's clock ports, not to the
registers.

Hold closure
------------

Route-7 meets hold in both modes at every corner, with a worst slack of
+0.030 ns at the fast corner on an SRAM data input and +0.084 ns at the slow
corner. The repair adds 223 buffers and delay cells of 3,641.5 um2 (0.54% of
the standard-cell area, against a budget of 8%), of which 2,384 um2 sit on the
SRAM input pins and 1,127 um2 on the scan shift paths. The report *hist_engine
hold closure* describes how the repair was kept this small, and hold at the
chip's ports must be checked with the fast model (see Port budgets).

Hand-off views
--------------

``make views`` writes the block's views into ``build/views`` from the routed
build. The abstract, the timing models, both SDC files and the pin table are
also committed under ``views/``, each with a first line that marks it as
generated. Sign-off holds each committed copy equal to the one just built, and
the Liberty figures to within 1%. A build that moves a pin therefore fails
sign-off until ``make -f flow/flow.mk views-update`` has renewed the copies and
they are committed. The netlist, GDS and SPEF stay build products.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - committed
     - size in route-7
   * - ``hist_engine.lef``
     - abstract with pins, antenna figures and the obstructions of every
       used layer
     - yes
     - 194 kB
   * - ``hist_engine_slow.lib``, ``_typ``, ``_fast``
     - timing model of the functional mode at each corner
     - yes
     - 383 kB each
   * - ``hist_engine.func.sdc``, ``hist_engine.shift.sdc``
     - the block's constraints in each mode
     - yes
     - 6.5 and 2.4 kB
   * - ``hist_engine_pins.rst``
     - the pin table above
     - yes
     - 2.2 kB
   * - ``hist_engine.v``
     - final netlist with the scan chains
     - no
     - 7.6 MB
   * - ``hist_engine.gds``
     - layout, SRAM macros included
     - no
     - 47.6 MB
   * - ``hist_engine_slow.spef``, ``_typ``, ``_fast``
     - extraction with capacitance times 1.12, 1.0 and 0.88
     - no
     - 40.8 MB each

Each timing model is written in an OpenROAD session of its own with only that
corner's libraries and parasitics loaded. With several corners loaded, the fast
model would take the slow clock-to-output and hide hold misses at the top. The
models are written from the functional SDC without its ``set_driving_cell``,
which would otherwise be counted into every arc from a clock port. Both SDC
files source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, so they
read only where that command is installed.

Antenna figures
~~~~~~~~~~~~~~~

OpenROAD's abstract carries no antenna figures, so a chip router would not see
the gates behind the block's input pins. We add them to every signal pin of the
abstract instead of placing a diode on each input, so the chip repairs only the
nets that need it:

- ``ANTENNAGATEAREA``, the gate area of the cells on the port's net, from the
  kit's cell LEF. On an input this is the input buffer, on ``clk_core`` the two
  ``sg13g2_buf_16`` of its root.
- ``ANTENNADIFFAREA``, the diffusion of the output driver, and of the antenna
  diode where the block's own repair placed one on the net (12 inputs in
  route-7).
- ``ANTENNAPARTIALMETALAREA`` for each layer, the routed wire of the port's net
  inside the block. Overlapping shapes are counted twice, so the figure is
  slightly high.

For example, route-7's ``scan_en`` has a gate area of 0.1807 um2 (one
``sg13g2_buf_1``) and 3.23, 1.62 and 3.60 um2 of wire on Metal2, Metal3 and
Metal4.
``res_data[0]`` has a diffusion area of 0.7086 um2. The gate areas of the
inputs range from 0.1092 to 2.9016 um2 (``clk_core``). The views target reads
the finished abstract back into OpenROAD and stops if a pin holds another gate
or diffusion area than the one written.
