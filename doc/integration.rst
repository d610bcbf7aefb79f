Integration notes
=================

These notes are for the chip team that places four copies of ``hist_engine``
under the pixel array. The ports, registers and their behaviour are in the
interface document, and the plan gives the reasons behind the numbers here.

Outline and tiling
------------------

The die is 2,097.12 x 1,309.14 um (core 2,076.96 x 1,285.20 um, 340 rows of
3.78 um), long edges north and south. The TDC link, ``clk_core``, ``clk_tdc``,
``rst_core_n``, ``rst_tdc_n`` and ``thru_in_*`` enter on the north edge, the
result stream, ``clk_rd``, ``rst_rd_n`` and ``thru_out_*`` leave on the south
edge, and the scan ports sit on the west edge. The outline is fixed at RTL
freeze, so the four copies can be tiled before the block is final.

Supplies
--------

``VDD`` and ``VSS`` are vertical TopMetal1 straps, 2.2 um wide every 75.6 um,
which are also the block's supply pins. The SRAM array supply ``VDDARRAY`` is
joined to ``VDD`` inside the block. No net of the block uses TopMetal2, which
is left to the chip's grid. The static drop figure assumes that the chip's
TopMetal2 straps feed every TopMetal1 pin along its length, as the sign-off
command does by default. A sparser chip grid adds its own drop, and the 3% limit
is shared between the block and the chip.

Clocks and resets
-----------------

``clk_core`` (144 MHz) and ``clk_tdc`` (72 MHz) must come from one generator
with rising edges aligned at the block's ports, because paths between them are
timed both ways. The block balances ``clk_tdc``'s tree to ``clk_core``'s mean
insertion within 0.3 ns, so the chip should deliver the two with the same
arrival at the ports. ``clk_rd`` is asynchronous to both.

Each reset is asynchronous at the port and is synchronised inside the block, on
assertion and on release. Each must stay low for at least four rising edges of
its own clock with that clock running: 27.8 ns for ``rst_core_n``, 55.6 ns for
``rst_tdc_n`` and 40 ns for ``rst_rd_n``. After ``rst_core_n`` the engine clears
its SRAMs for 256 ``clk_core`` cycles and ignores markers until then.

Scan
----

In shift mode the chip drives one test clock of at most 25 MHz into all three
clock ports, with ``scan_en`` high. Every flop is on one of eight chains from
``scan_in[k]`` to ``scan_out[k]``, 674 or 675 flops long, with a lockup latch
at each change of clock domain. While ``scan_en`` is high every reset is held
released inside the block. The block has no capture mode of its own.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``tdc_*``
     - clk_tdc
     - valid 6.5 ns after the edge, held 0.8 ns
   * - ``thru_in_*``
     - clk_rd
     - input delay 5.0 ns, minimum 0
   * - ``res_ready``
     - clk_rd
     - input delay 5.0 ns, minimum 0
   * - ``thru_out_*``
     - clk_rd
     - output delay 4.0 ns
   * - ``res_data``, ``res_valid``, ``res_level``
     - clk_rd
     - output delay 4.5 ns
   * - ``scan_in``, ``scan_out`` and, in shift, every data port
     - scan_clk
     - 10 ns each way, input minimum 4 ns

Every port is driven by, or drives, the equivalent of an ``sg13g2_buf_4`` into
15 fF.

Hand-off views
--------------

``make views`` writes the block's views into ``build/views`` from the final
database:

- ``hist_engine.lef``: abstract with the pins and the obstructions of every
  used layer;
- ``hist_engine_slow.lib``, ``hist_engine_typ.lib`` and ``hist_engine_fast.lib``:
  timing models of the functional mode, each written in an OpenROAD session
  with only that corner's libraries and parasitics loaded, since with several
  corners loaded the fast model takes the slow clock-to-output and hides hold
  misses at the top. They are written from the functional SDC without its
  ``set_driving_cell``, which would otherwise be counted into every arc from
  a clock port;
- ``hist_engine_slow.spef``, ``_typ`` and ``_fast``: the extraction with
  capacitance times 1.12, 1.0 and 0.88, as the sign-off command reads it;
- ``hist_engine.v``, ``hist_engine.gds``, and both SDC files.

The models carry the clock insertion of the block's own trees, so the top
balances its clocks to the port, not to the registers.
