Integration notes
=================

``hist_engine`` is delivered as a hard block of 2,097.12 x 1,309.14 um, and the
chip places four copies of it side by side under the pixel array. These notes
are for the chip team that places, connects, times and supplies the copies. The
ports and their behaviour are in the interface document, and the plan gives the
reasons behind the numbers here. Figures come from run route-16, the build of
release 1.3, unless a section says otherwise. The views committed on the main
line are route-16's.

Release 1.4 hands off route-16's layout unchanged. Its abstract obstructs the
whole outline (see Outline and tiling), and the kit's extra DRC rules and the
stricter antenna deck have run on the GDS (see Layout checks and fill). The
netlist, GDS, SPEF, timing models and SDC views are release 1.3's.

Release 1.3 is a new build of every layer with release 1.2's function, the
result-stall flag made in the RTL this time. It takes about a quarter less
power in use than release 1.2's layout (see Supplies and power). Outline,
pins, pin order, supplies, clock ports, modes and port budgets are those of
every build since route-7, so its views replace release 1.2's pin for pin.
Releases 1.1 (route-10) and 1.2 (route-13 with the flag made in metal, run
eco-1) are built from their own commits, 0044f91 and 20c506c, and their views
are taken from there.

Outline and tiling
------------------

The die is 2,097.12 x 1,309.14 um (core 2,076.96 x 1,285.20 um, 340 rows of
3.78 um), with the long edges north and south. The four copies abut west to
east, so the east edge of one copy touches the west edge of the next. No pin
may sit on the west or east edge, and the floorplan check holds every build to
this with its item ``pin_short_edge``. The outline is fixed at RTL freeze, so
the copies can be tiled before the block is final.

Every pin is on Metal2, on the north or south edge, at least two tracks
(0.96 um) apart. In route-16, as in every build since route-7, the groups of
pins take the spans below, measured in um from the west corner as in the pin
table.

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

The abstract obstructs the whole outline, 0 to 2,097.12 um by 0 to
1,309.14 um, with one rectangle on each of Metal1 to Metal5 and TopMetal1.
TopMetal2 is left free for the chip's grid. The chip's router reaches the
signal pins from outside the outline, so no strip along an edge is left open
for it, and the obstruction does not move from one build to the next. Up to
release 1.3 the obstruction was the box of each layer's content, which left
strips of 0.3 to 4.7 um open along the west and east edges and moved with
every build. The own check of the abstract (``make check-abstract``) holds
pins, pin order and pin shapes to release 1.3's abstract and the obstruction to
the outline.

Pins
----

The table is generated from the abstract by ``make views`` and shows route-16's
pins, which are those of every build since route-7. Spans are in um along the
edge, measured from its west corner. Where the spans of two buses overlap,
their pins are interleaved. The TDC lanes, for example, are laid out lane by
lane, so ``tdc_valid``, ``tdc_type``, ``tdc_pixel`` and ``tdc_code`` share one
stretch of the north edge, and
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

Power is given for the sign-off workload at the typical corner (1.2 V, 25 C)
in functional mode. In use a pass accumulates far longer than it scans, so
the operating point of release 1.3 is the workload's steady pass (3,110 to
11,980 ns of the run), where all four lanes write a bank in every cycle. There
one copy takes 67.4 mW in route-16, and four copies take about 270 mW. Over
the whole run, about 72% of which is scan with the link idle, one copy takes
39.5 mW.

.. list-table::
   :header-rows: 1

   * - part
     - steady pass (mW)
     - whole run (mW)
   * - clock network
     - 11.6
     - 11.1
   * - flops and latches
     - 16.0
     - 16.5
   * - combinational logic
     - 9.8
     - 7.9
   * - SRAM macros
     - 30.0
     - 3.9
   * - total
     - 67.4
     - 39.5

The clock network counts every cell that drives a clock net, the clock gates
included. Leakage is 0.01 mW of either total. The activity comes from a
simulation without cell delays, so glitch power is not included. Release 1.2's
layout (route-13), measured the same way, takes 92.3 mW in the steady pass and
59.9 mW over the whole run.

At the steady-pass power the static drop in route-16 is 0.42% on ``VDD``
(5.03 mV) and 0.24% on ``VSS`` (2.88 mV). Over the whole run it is 0.17% and
0.10%. The figure assumes an ideal supply along the full length of every
TopMetal1 strap, so the chip's TopMetal2 straps must tap each of the 55
straps. A sparser chip grid adds its own drop, and the 3% limit per rail is
shared between the block and the chip.

Clocks and resets
-----------------

``clk_core`` (144 MHz) and ``clk_tdc`` (72 MHz) must come from one generator
with rising edges aligned at the block's ports, because paths between them are
timed both ways. The block balances ``clk_tdc``'s tree to ``clk_core``'s mean
insertion within 0.3 ns, so the chip should deliver the two with the same
arrival at the ports. ``clk_rd`` is asynchronous to both, and its tree is
delayed to ``clk_core``'s mean as well, for shift mode.

``clk_core`` enters at the north centre of the spine, so its far sinks at the
west and east ends of the lower SRAM channels are equally far from the port.
The port drives a single ``sg13g2_buf_16`` beside the pin, the root of the
block's clock trunk. Every register of ``clk_core`` is clocked through a clock
gate: those without one in the RTL hang below four gates held enabled
(``clk_core_free_gate_N``, GATE and SCE tied high). Route-16 builds the trees
below, with insertion measured from the clock port to the latest sink by the
own clock check on the final database. The limits are 2.7 ns of insertion and
0.5 ns of skew.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion, slow (ns)
     - skew, slow (ns)
     - insertion, fast (ns)
     - skew, fast (ns)
   * - ``clk_core``
     - 4,942
     - 2.255
     - 0.457
     - 1.062
     - 0.243
   * - ``clk_tdc``
     - 156
     - 2.177
     - 0.044
     - 0.937
     - 0.019
   * - ``clk_rd``
     - 354
     - 2.122
     - 0.202
     - 0.913
     - 0.086

Release 1.1 set tighter aims for ``clk_core`` at slow, 2.2 ns of insertion and
0.40 ns of skew, and route-16 misses both. Its latest sink is
``bank[1].update/s1_clear``. The mean insertion of ``clk_tdc`` is 0.083 ns
later than ``clk_core``'s at the slow corner and 0.030 ns earlier at the fast
corner. That of ``clk_rd`` is 0.003 ns later at slow. The SRAM clock pins lead
their bank's registers by 0.103 to 0.267 ns at slow, which misses the aim of
0.15 to 0.22 ns at both ends. The ``clk_core`` sinks include the 33 spare
flops (see Spare cells).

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
RTL. In route-16 they hold 5,432 flops, the 33 spare flops among them, 679 on
every chain. Chains 2 and 6 leave ``clk_core`` for another clock and come
back, with a lockup latch at each change of clock.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - lockup latches
     - clocks along the chain
   * - 0, 1, 3, 4, 5, 7
     - 679
     - 0
     - ``clk_core``
   * - 2
     - 679
     - 2
     - ``clk_core``, ``clk_tdc``, ``clk_core``
   * - 6
     - 679
     - 2
     - ``clk_core``, ``clk_rd``, ``clk_core``

A shift goes as follows:

1. With the clocks stopped, the chip drives ``scan_en`` high. While it is high
   every reset is held released inside the block.
2. The chip drives one test clock of at most 25 MHz into ``clk_core``,
   ``clk_tdc`` and ``clk_rd`` together. Each rising edge moves every chain by
   one flop, taking ``scan_in[k]`` into chain k and showing its next bit on
   ``scan_out[k]``.
3. A full load or unload takes 679 edges, 27.2 us at 25 MHz.
4. With the clocks stopped again, the chip drives ``scan_en`` low.

``scan_en`` is held constant in each signed-off mode and is not timed against
any clock, so it must only change while the clocks are stopped. The block has
no capture mode of its own.

A chip-level RTL simulation can run a shift through the block with its
assertions on. They check function mode only, and start again once the resets
have acted after the shift, since the shift leaves test data as power-up does.

Spare cells
-----------

The block carries 33 clusters of unused cells for a functional fix in metal
only. Each cluster holds 15 cells of 188.7 um2 in all, and every logic cell of
the block lies within 150 um of a cluster in a straight line (141.5 um at
most in route-16). The clusters take 6,227 um2, 1% of the standard-cell area.
They sit on a grid of 3 by 7 over the spine and 3 along the middle of each
SRAM channel. The plan gives the mix and its reasons (section Spare cells).

Every spare instance is named ``spare_N_CELL_K``, with N the cluster. The
gates have every input on one of the cluster's tie cells and their outputs
open, and they are marked dont_touch, so no repair has sized or moved them. A
fix disconnects a gate input from its tie and connects the new nets on
Metal2 and above.

The spare flop of each cluster (``sg13g2_sdfrbpq_1``) is a member of a scan
chain, clocked from a nearby ``clk_core`` leaf, with D tied low and
``RESET_B`` tied high. A fix that uses it keeps its place on the chain, so
the scan ports and chain lengths stay as stated under Scan. In functional mode
it holds 0 and drives only the next flop's scan input. The spare cells count
neither as hold-fix cells nor as standard-cell area in the own hold-fix check.

The tables below are generated from route-16's final database by ``make
spare-table`` (``flow/scripts/spares_table.tcl``). The place of a cluster is
the middle of its cells, in um from the block's lower left corner. Every spare
cell of route-16 is unused.

.. include:: spare_cells_table.rst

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
include the insertion delay of the block's own clock trees. In route-16's fast
model, for example, ``tdc_code[0]`` must be held 0.76 ns after the ``clk_tdc``
edge at the port and ``thru_in_data[0]`` 0.50 ns after ``clk_rd``.
The budgets hold when the chip balances each clock to the block's registers.
It delivers the clock to the block's clock port earlier than to its own
registers at the other end of each port, by the block's insertion, which the
models give as the clock tree path (``clk_tdc`` 2.09 to 2.19 ns at slow, 0.89
to 0.93 ns at fast). A chip that balances at the clock ports must instead hold
the link for 1.85 ns at slow and 1.14 ns at typical, and ``thru_in_*`` and
``res_ready`` for up to 1.36 and 1.44 ns at slow.

Hold closure
------------

Route-16 meets hold in both modes at every corner. The worst slack is
+0.069 ns at the fast corner in both modes, on a scan hop between the two
settings copies, and +0.236 ns at the slow corner. At the ports the worst hold
slack is +0.130 ns on the output ``res_data[18]`` in shift mode and +0.165 ns
on ``scan_out[6]`` in functional mode. The repair adds 746 buffers and delay
cells of 10,329 um2 (1.53% of the standard-cell area, against a budget of 8%),
of which 4,834 um2 sit on the SRAM input pins, 3,685 um2 on the scan shift
paths, the 204 buffers that isolate scan hops included, and 1,682 um2 on the
copy of the pending settings into the active ones. Hold is repaired 0.08 ns
above zero from the clock-tree stage on, and the last repair rounds after
routing left it just under that margin. The report *hist_engine hold closure*
describes how the repair was kept this small, and hold at the chip's ports
must be checked with the model of every corner (see Port budgets).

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
     - size in route-16
   * - ``hist_engine.lef``
     - abstract with pins, antenna figures and the outline obstructed on
       Metal1 to TopMetal1
     - yes
     - 195 kB
   * - ``hist_engine_slow.lib``, ``_typ``, ``_fast``
     - timing model of the functional mode at each corner
     - yes
     - 383 kB each
   * - ``hist_engine_shift_slow.lib``, ``_shift_fast``
     - timing model of scan shift at slow and fast
     - yes
     - 1.05 MB each
   * - ``hist_engine.func.sdc``, ``hist_engine.shift.sdc``
     - the block's constraints in each mode, in plain SDC
     - yes
     - 7.9 and 3.6 kB
   * - ``hist_engine_pins.rst``
     - the pin table above
     - yes
     - 2.2 kB
   * - ``hist_engine.v``
     - final netlist with the scan chains and spare cells
     - no
     - 7.8 MB
   * - ``hist_engine.gds``
     - layout, SRAM macros included
     - no
     - 49.5 MB
   * - ``hist_engine_slow.spef``, ``_typ``, ``_fast``
     - extraction with capacitance times 1.12, 1.0 and 0.88
     - no
     - 42.4 MB each

Timing models
~~~~~~~~~~~~~

Each timing model is written in an OpenROAD session of its own with only that
corner's libraries and parasitics loaded. With several corners loaded, the fast
model would take the slow clock-to-output and hide hold misses at the top. The
models are written from the mode's flow SDC without its ``set_driving_cell``,
which would otherwise be counted into every arc from a clock port.

In shift mode one test clock, ``scan_clk``, is defined on all three clock
ports. The shift models therefore carry each port's arcs three times, once
against each clock pin and with the same values. They hold only when the chip
drives the three pins from one test clock with matched arrival, as the shift
SDC assumes.

SDC views
~~~~~~~~~

The flow SDC files set every port budget against the mean clock arrival at the
block's registers, through ``at_mean_arrival`` of the sign-off command's
``sdc.tcl``. That helper exists only where the sign-off command is installed,
and it picks a different register before and after the clock tree and at each
corner. The SDC views hold the same constraints in plain SDC, which any timer
reads with the netlist and SPEF.

``flow/scripts/views_sdc.tcl`` writes them. It runs the flow SDC command by
command in OpenSTA on the final netlist, with the slow and fast parasitics
loaded together, and copies every command and comment. The rest is written
out as it comes out in that session:

- The line that sources the helper becomes ``set_propagated_clock
  [all_clocks]``, since the helper propagates every clock once the tree is
  built.
- Each ``at_mean_arrival CLOCK`` becomes ``-clock CLOCK -reference_pin
  [get_pins {INSTANCE/CLK}]`` on the register that the helper picks.
- A variable is replaced by its query (``[get_ports {tdc_valid* ...}]``), and
  an ``if`` block by its body where the condition holds (the lockup latch
  exceptions in functional mode).

Any other Tcl stops the script, so a new construct in a flow SDC needs a plain
form there first. Design rules such as ``set_max_transition`` and every
exception pass unchanged, each exception with the comment above it. The second
line of a view names its flow SDC, the last commit of that SDC and its scripts
(marked "with local changes" where they differ from it) and the build
(``VIEW_RUN``, by default the build folder).

The session is OpenSTA on the netlist, as a chip timer would set it up, and
not OpenROAD on the database. The two differ in clock arrival by under a
picosecond. On route-9 that was enough for the helper to pick another
``scan_clk`` register when the view check read the flow SDC, and the check
failed with port slacks 0.85 ps apart.

With one corner loaded, ``at_mean_arrival`` takes the register nearest that
corner's mean. In route-16 the register nearest the slow mean of ``clk_core``
sits 19 ps off the mean at fast. A budget fitted at slow as a plain number
would be worse still, since the mean ``clk_core`` arrival is 2.140 ns at slow
and 0.926 ns at fast, and the 1.2 ns between them would hide input and output
hold at fast. A view can name only one register, so it is picked with both
corners loaded, where the helper takes the register nearest the mean at both.
The offsets below were read with the helper on route-16's final netlist and
extraction:

.. list-table::
   :header-rows: 1

   * - clock
     - reference register in route-16
     - off the mean at slow
     - at fast
   * - ``clk_core``
     - ``bank[0].update/rdata[9]$_DFF_P_``
     - +4.7 ps
     - -2.4 ps
   * - ``clk_tdc``
     - ``link/lane_code[85]$_DFF_P_``
     - +0.9 ps
     - +1.1 ps
   * - ``clk_rd``
     - ``thru/out_data[42]$_DFF_P_``
     - +0.05 ps
     - +0.04 ps
   * - ``scan_clk``
     - ``bank[0].update/wdata2[13]$_DFF_P_``
     - -1.6 ps
     - -1.9 ps

No ``clk_core`` register comes nearer the mean at both corners than 4.7 ps in
route-16, where route-10's came within 1 ps.

Sign-off compares the committed SDC views with the rebuilt ones word for word,
header included. They must therefore be renewed with the default ``VIEW_RUN``
once the flow SDC files and their scripts are committed, and committed on
their own.

Checking the SDC views
~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` (part of ``make checks``, after ``make views``) reads each
committed SDC view at slow and at fast in a fresh OpenSTA session, with only
the Liberty files that sign-off reads at that corner (the flow platform's copy
of the kit's standard cells, and the kit's SRAM), the netlist
``build/views/hist_engine.v`` and that corner's SPEF. It fails on a
``source`` line, on a command outside standard SDC, on a Tcl variable or a
bracketed command other than an object query, on an exception without a
comment above it, and on any error or warning while reading. It then takes the
worst setup and hold slack of the paths from each input and to each output,
and compares them with two readings of the flow SDC, with the sign-off helper,
on the same netlist and SPEF:

- With both corners loaded, where the helper picks the view's registers. The
  constraints are the same, so the slacks must agree within 0.5 ps, half the
  picosecond to which the budgets are written.
- At each corner alone, as sign-off reads it. The helper then picks that
  corner's own register, and the slacks must agree within 5 ps, which a
  register picked for the other corner alone (19 ps off in route-16) would
  exceed.

On route-16 the views agree as follows, over 500 ports in each run:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - both corners loaded
     - one corner, as sign-off
   * - func
     - slow
     - 0.000 ps
     - 4.909 ps (``rst_core_n`` setup)
   * - func
     - fast
     - 0.000 ps
     - 2.523 ps (``rst_core_n`` setup)
   * - shift
     - slow
     - 0.000 ps
     - 1.647 ps (``thru_in_data[43]`` setup)
   * - shift
     - fast
     - 0.000 ps
     - 2.051 ps (``tdc_code[89]`` setup)

The functional view at slow comes within 0.1 ps of the 5 ps limit, mostly
through the 4.7 ps by which its ``clk_core`` register sits off the slow mean.

``VIEWS_SDC_DIR``, ``VIEWS_NETLIST`` and ``VIEWS_SPEF`` (with ``%`` for the
corner) point the check at other copies, for example ``build/flow/final.v``
and ``build/flow/final_%.spef``. ``make check-views-bad`` runs it on the
small scan netlist in ``tests/cases/checks`` with a view that still sources
the helper and has a scan input budget 0.2 ns off, and needs no build.

Antenna figures
~~~~~~~~~~~~~~~

OpenROAD's abstract carries no antenna figures, so a chip router would not see
the gates behind the block's input pins. We add them to every signal pin of the
abstract instead of placing a diode on each input, so the chip repairs only the
nets that need it:

- ``ANTENNAGATEAREA``, the gate area of the cells on the port's net, from the
  kit's cell LEF. On an input this is the input buffer, on ``clk_core`` the
  ``sg13g2_buf_16`` of its root.
- ``ANTENNADIFFAREA``, the diffusion of the output driver, and of the antenna
  diode where the block's own repair placed one on the net (15 inputs in
  route-16).
- ``ANTENNAPARTIALMETALAREA`` for each layer, the routed wire of the port's net
  inside the block. Overlapping shapes are counted twice, so the figure is
  slightly high.

For example, route-16's ``scan_en`` has a gate area of 0.1807 um2 and 0.06,
5.12 and 1.82 um2 of wire on Metal1, Metal2 and Metal3. ``res_data[0]`` has a
diffusion area of 0.7086 um2. The gate areas of the inputs range from 0.1092
(each ``scan_in``) to 1.4508 um2 (``clk_core``, its root ``sg13g2_buf_16``). The
views target reads the finished abstract back into OpenROAD and stops if a pin
holds another gate or diffusion area than the one written.


Layout checks and fill
----------------------

Sign-off's DRC runs the kit's KLayout decks on the block's GDS. A release run
of a block over 10,000 cells takes the main rules only, so the extra rules run
in a sign-off configuration of their own (``signoff/hist_engine_extra.toml``,
sign-off's ``drc`` alone), which ``make signoff`` runs beside the block's. On
route-16's GDS (run extra-16) the main and extra rules together, 862 KLayout
rules, left no marker, in 937 s on eight threads, and the release run
(clean-10) repeated that in 760 s on four threads.

The kit's antenna deck counts a gate as protected by any diode that its net
reaches, even one that only a higher metal joins. ``make check-antenna-strict``
runs a stricter copy of the deck, made at run time from the kit's as sign-off's
help gives it (section closing), in which only a diode already on the gate's
own net protects it. On route-16's GDS (run antenna-16, 474 s on one thread)
it marks two gates inside one scan flop, ``bank[0].update/early[0].value[10]``,
at a cumulative metal ratio of 201.5 against the kit's 200, and clean-10 marks
the same two. Sign-off's help
lets a ratio of up to 220 stand under this deck, and the check fails only
above that. Sign-off's own antenna check and the kit's deck pass the block.

The block carries no metal or active fill, only filler cells in the rows.
The density rules are judged over windows that cross the tile edges, so the
chip fills the block's area together with its own and checks density there.
Sign-off notes that density was not checked on the block.
