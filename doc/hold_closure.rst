========================
hist_engine hold closure
========================

``hist_engine`` meets hold at the fast corner (1.32 V, -40 C for the cells and
-55 C for the SRAM) with 0.05 ns of hold uncertainty and a 5% early derate, in
both sign-off modes. In ``func`` the three clocks run as the chip drives them:
clk_core at 144 MHz, clk_tdc at half that rate from the same generator with
its rising edges on clk_core's, and clk_rd from the output packer,
asynchronous to both. In ``shift`` one test clock drives all three clock ports
and ``scan_en`` is held at 1. Hold-fix cells may take at most 8% of the
standard-cell area, because the outline is fixed (the plan, section Hold-fix
budget).

We remove most of the hold risk where it starts, in the clock trees, the
constraints and the RTL, and let the flow's hold repair add delay cells only
for what is left. Every figure below is from run route-10 unless another run
is named. In route-10 the worst final hold slack between registers is
+0.079 ns at fast, +0.124 ns at typical and +0.164 ns at slow, each time on a
scan hop. It is the same in ``func`` and ``shift`` and equals sign-off's
register hold slack at each corner. The worst hold slack overall, +0.067 ns at
fast in ``shift``, is the output hold of ``res_data[6]``, and equals
sign-off's too.


Path classes
============

Every hold path falls into one class, named from its startpoint and its
endpoint. A register's clock domain is the clock port that its clock pin
reaches up through the tree, its delay cells and its clock gates. The domains
therefore stay apart in shift mode, where one SDC clock drives all three ports.

.. list-table:: Hold path classes
   :header-rows: 1
   :widths: 22 78

   * - class
     - hold paths
   * - ``tdc_ports``
     - from a ``tdc_*`` input port into ``link_rx``
   * - ``thru_bus``
     - from a ``thru_in_*`` port, to a ``thru_out_*`` port, or from or to a
       ``thru_pipe`` stage
   * - ``rate_conv``
     - from ``link_rx`` into ``rate_conv``, which is the 2:1 load of the
       holding register and the phase sampler
   * - ``synchronisers``
     - into a stage of a ``sync_2ff`` or ``reset_sync``, from a raw reset port,
       and between the two clocks of ``result_fifo``
   * - ``sram_in``
     - into an SRAM input pin
   * - ``sram_out``
     - from an SRAM output, which is ``A_DOUT`` into ``rdata``
   * - ``scan_lockup``
     - a scan hop between two clock ports, any path from or to a lockup latch
       (``scan_lockup_*``), and the ``scan_in`` and ``scan_out`` ports
   * - ``scan_chain``
     - a scan hop within one clock port, from a flop's Q to the next flop's SCD
   * - ``same:UNIT``
     - any other path within one clock port, named by the endpoint's top-level
       instance (``bank[k].update`` stands for all eight banks, then ``scan``,
       ``settings``, ``mapper``, ``xbar``, ``fifo``, ``converter``, ``link``).
       A port's path takes the unit of its register.
   * - unnamed
     - the rest, for example a crossing outside ``rate_conv`` and
       ``result_fifo``

A path that ends at a scan input, or starts or ends at a lockup latch or a
scan port, is a scan hop whatever else it touches. The other classes are tried
in the order of the table. We count a hold endpoint once, in the class of its
worst hold path. A hold-fix cell counts in the class of the worst hold path
through it, timed at fast on the final database with ``scan_en`` left free, as
the flow's repair saw it. A cell that no timed path passes takes the class of
the registers and ports next to it.

The buffers that give a scan hop its own net (see Scan hops within one clock)
count as hold-fix cells in a class of their own, ``scan_isolation``, which
holds no endpoints. The check finds them by the name that the flow gives
them, ``cts_scan_hop_`` at the clock-tree stage, ``grt_scan_hop_`` after
global routing or ``eco_ROUND_scan_hop_`` in a repair round after routing,
followed by a number. Spare cells (``spare_*``) are in no class, and their
area counts neither as hold-fix area nor as standard-cell area.

Note that a class holds the endpoints where it binds. In ``func`` the link
words are not the worst hold paths into the holding register, because their
check has moved back a cycle, so the register's bits count under
``same:converter`` there. ``rate_conv`` then holds the phase sampler alone
before repair, and two or three endpoints at the end. In ``shift`` the link
words count under ``rate_conv``, which has 153 endpoints before repair and 45
to 60 at the end, depending on the corner. The link words got delay cells
after routing (see TDC link into the rate converter), so at the end more of
the register's bits bind under ``same:converter`` in ``shift`` as well.

The own check ``make check-holdfix`` prints the hold-fix cells by class and
fails when they take more than 8% of the standard-cell area, or when more than
10% of their area is unnamed. It also fails when a cell named as an isolation
buffer is not a buffer alone in front of a scan input, or when a buffer under
another name stands alone in front of a scan input fed from a shared register
output. A renamed isolation buffer therefore stops the check instead of
dropping out of the count. The resizer's own numbered repair buffers
(``wireN``, ``load_slewN``, ``fanoutN``, ``placeN``, ``rebufferN``,
``splitN``) are exempt from that rule and listed apart. In route-10, 15
``wireN`` buffers that split a long net end alone in front of a scan input.


Measures at the cause
=====================

Clock trees
-----------

The clock-tree stage works at slow on parasitics estimated from placement, and
most of the skew that hold repair would otherwise pay for is taken out there.
The flow builds the clk_core trunk itself (the plan, section Clock trees),
from a root buffer at the pin through six ``sg13g2_buf_16`` taps to an
``sg13g2_buf_8`` beside every clock gate and to ten free roots, each at the
centre of its share of the ungated registers. The tree builder grows only the
trees below the gates and the free roots. It pads every branch to its deepest
one by its own estimate, and the stage removes any such chain and balances the
branches itself. In route-10 the builder added no delay buffers, so there was
nothing to remove.

The scan unit's clock gate feeds 1,008 registers, so it is cloned into four
gates of 252 registers (``CLOCK_GATE_MAX_SINKS`` is 256), each placed among
its own registers. A clock gate is a size-1 cell, so each of the eight bank
gates drives an ``sg13g2_buf_16`` placed beside it. A leaf whose far sinks see
an edge slower than ``CLOCK_SLEW_SLOW`` (0.18 ns) gets an ``sg13g2_buf_8`` in
front of those sinks, which in route-10 meant one sink on a leaf of the scan
unit's gate.

Every clk_core branch is then balanced to the latest branch mean. Each free
root gets ``sg13g2_buf_16`` in front of it and each early gate gets
``sg13g2_buf_2`` in front of it, the last one sized to fit, until the branch
mean lies within ``CLOCK_MATCH`` (0.1 ns) of the reference. In route-10 the
reference was bank[5]'s branch at 2.042 ns.

.. list-table:: Branch balancing at slow, route-10 (ns)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - branch
     - registers
     - before
     - after
     - buffers
   * - ten free roots
     - 233 or 234 each
     - 0.943 to 1.740
     - 2.008 to 2.084
     - 77
   * - scan gate and its three copies
     - 252 each
     - 1.772 to 1.897
     - 2.016 to 2.063
     - 8
   * - eight bank gates
     - 198 each
     - 1.543 to 2.042
     - 1.999 to 2.082
     - 20

At the end of the stage clk_core arrives at slow between 1.815 and 2.155 ns,
a skew of 0.340 ns. On the final database the own clock check measures
0.444 ns at slow, against a limit of 0.5 ns.

SRAM inputs
-----------

The SRAM's input hold time is longer than a flop's clock-to-Q (0.28 to 0.50 ns
at fast, see the plan, section Hold-fix budget), so its driven pins (addresses,
enables and write data) are the block's first hold risk. After balancing, the
clock-tree stage sets each SRAM's clock pins ``SRAM_CLOCK_LEAD`` (0.2 ns) ahead
of the mean of the bank's gated registers at slow. The SRAM then samples its
inputs before the bank's flops change them, and the read path gains the same
time for setup (the plan, section SRAM read path).

An SRAM whose clock comes too late has its clock pins moved up the branch to
the net that comes closest. One that comes too early gets a chain of
``sg13g2_buf_2`` on each of its clock nets, the last one sized to fit. The
buffers are placed at the SRAM clock pins, because at the macro's origin they
would hang about 350 um of wire on the last one, which the estimate missed in
route-6. The target is capped so that no SRAM pin arrives more than 0.4 ns
before the latest clk_core sink, which keeps the skew under
``CLOCK_SKEW_LIMIT`` (0.5 ns) with 0.1 ns to spare.

In route-10 every SRAM came out of the tree early, 0.453 to 0.496 ns ahead of
its bank's registers, and got 48 buffers in all (three on each of the sixteen
clock nets). The cap, 0.4 ns before the latest sink (2.155 ns at the end of
the stage), lay near 1.76 ns and below every SRAM's target, so it did not bind
at the clock stage.

.. list-table:: SRAM clock lead, route-10
   :header-rows: 1
   :widths: 70 30

   * - measure
     - lead (ns)
   * - clock-tree stage, slow, each SRAM
     - 0.148 to 0.190
   * - final database, slow, each of the 16 clock pins (own clock check)
     - 0.090 to 0.188
   * - before repair, fast, mean of eight
     - +0.083
   * - final database, fast, mean of eight
     - +0.074

The least lead on the final database is at ``bank[4]``'s ``B_CLK``, at slow
and at fast.

Before repair, 92 of the 400 timed SRAM input pins failed at fast, the worst by
0.154 ns on a write address pin (``bank[1]``, ``B_ADDR[0]``). Repair put 492
delay cells on the SRAM inputs, 91 into ``B_ADDR``, 384 into ``B_DIN``, 6 into
``B_WEN`` and 11 into ``A_ADDR``. The clock-tree stage added 317 of them, the
repair after global routing 59 and the repair rounds after routing 116. The
worst SRAM pin ends at +0.080 ns in both modes (``bank[5]``, ``B_DIN[18]``),
just above the block's worst hold slack at fast, which is on a scan hop.

SRAM outputs
------------

``A_DOUT`` goes straight into ``rdata`` and no delay cell may go on that path.
The SRAM's clock-to-``DOUT`` covers hold with room to spare, with +1.720 ns at
fast before repair. The lead takes 0.08 ns of that at fast, which this path
can afford.

TDC link into the rate converter
--------------------------------

The link word crosses from clk_tdc to clk_core on edges that coincide, and two
measures keep this crossing free of hold cells in ``func``.

The clock-tree stage delays clk_tdc at its port until the tree's mean slow
arrival lies within ``CLOCK_MATCH`` (0.1 ns) of clk_core's. Delay cells take
the coarse steps and buffers the last ones. In route-10 the clk_tdc tree came
out 1.508 ns ahead, and two ``sg13g2_dlygate4sd3_1`` and three
``sg13g2_buf_4`` brought it to 0.007 ns ahead at slow. At fast the same cells
give 0.713 ns and leave clk_tdc 0.045 ns ahead. On the final database it is
0.079 ns ahead at fast.

The holding register in ``rate_conv`` loads only at the clk_core edge in the
middle of a clk_tdc cycle, never at the edge where ``link_rx`` launches. The
functional SDC therefore moves the hold check from ``link/lane_*`` into
``converter/hold_word*`` back by one clk_core cycle
(``set_multicycle_path -hold -end 1``). An assertion in ``rate_conv`` checks
in every testbench run that the link phase has not moved at the edge that
loaded the register, which is what makes the multicycle true. The phase flop
into its sampler keeps its real same-edge check, and it is the class's worst
path in ``func`` (+0.080 ns before repair at fast). The repair at the
clock-tree stage gave it one delay cell, and it ends at +0.238 ns.

In ``shift`` there is no multicycle and every endpoint of the class keeps a
same-edge check. Before repair the root delay leaves them +0.080 ns, right at
the repair margin. After routing the link words held by less than the margin,
and the shift repair round added 109 delay cells on them. That makes the class
the second largest user of hold-fix area (110 cells, 1,796 um2), and it ends
at +0.082 ns in ``shift``.

TDC input ports
---------------

The TDC lanes are held 0.8 ns after the clk_tdc edge, counted from the mean
arrival at the link registers (the plan, section Port budgets). That covers the
registers' hold time, the uncertainty and their skew to the mean, with
+0.796 ns left at fast before repair. In ``shift`` the functional inputs are
held 4 ns.

Through-bus
-----------

``thru_in_*`` may change right at the clk_rd edge. In route-10 its stage one is
placed in the southern third of the die, 0.9 to 1.3 mm south of the north
pins, and that wire covers hold. In ``func`` the class binds inside the bus,
from stage one to the output stage, with +0.151 ns at fast before repair. In
``shift`` it binds at the ``thru_out_*`` ports, which hold for 0 ns after the
test clock's mean arrival, with +0.087 ns. The class got one cell, on
``thru_out_valid`` in the shift repair round after routing, and ends at
+0.139 ns in ``func`` and +0.072 ns in ``shift``.

FIFO and reset synchronisers
----------------------------

In ``func`` every path between clk_core and clk_rd is a listed crossing with
``set_max_delay -ignore_clock_latency 6.9`` and ``set_false_path -hold``: the
Gray pointers, the flush request and acknowledge bits and the storage words
into ``res_data``. Each raw reset is bounded the same way into the first stage
of its own ``reset_sync``. A hold check between asynchronous clocks means
nothing, and these bounds keep repair from padding the crossings. What is left
in ``func`` are the paths from stage one to stage two inside each synchroniser,
with +0.126 ns before repair.

In ``shift`` the one test clock makes the crossings synchronous, and the shift
SDC keeps their hold checks (only the raw resets stay cut). There the measure is
clk_rd's root delay, which the clock-tree stage sets like clk_tdc's, to within
0.1 ns of clk_core's mean at slow. In route-10 clk_rd came out 1.348 ns ahead,
and two delay cells and one ``sg13g2_buf_4`` brought it to 0.088 ns ahead
(0.609 ns of root delay at fast). Before repair the crossings then fail by
0.007 ns on one first stage (``rptr_gray[1]`` into
``pointer_sync[1].rptr_to_write``). Only the shift repair round after routing
repairs hold with the shift SDC. It found that stage at -0.046 ns and added
six delay cells to the class, which ends at +0.143 ns.

Scan hops between clocks
------------------------

A chain passes from one clock domain to another only through a lockup latch
(``sg13g2_dllrq_1``) clocked by the launching domain, which gives the hop half
a shift cycle of hold margin. Each of the eight chains starts and ends at its
own pair of ports on the south edge and runs out from ``scan_in`` into its
wedge of the die and back to ``scan_out``. Another domain's flops go into a
chain as one group, where they lengthen it least. In route-10 chain 2 runs
clk_core, clk_tdc, clk_core and chain 6 runs clk_core, clk_rd, clk_core, so
the block has four latches. In ``func`` the paths from the latches are bounded
and cut for hold like the FIFO crossings. In ``shift`` the class's 24
endpoints hold by +0.166 ns before repair.

The class's eight cells (131 um2) sit on the ``scan_in`` ports, one per chain,
and come from ``func``, where the functional SDC times the scan ports as
clk_core ports with minimum input and output delays of 0. The chains begin and
end close to their ports (chains 1 to 7 at ``fifo/storage`` flops within
0.1 mm of them), so the port wires add little delay. The cells were added at
the clock-tree stage, where the class had seven failing endpoints before
repair, the worst by 0.045 ns from ``scan_in[3]``. No cell sits on
``scan_out``. In ``shift``, ``scan_in`` has a minimum input delay of 4 ns and
needs no cell, and ``scan_out`` keeps 0 ns. The class ends at +0.145 ns at
fast in both modes, on the path into a lockup latch of chain 6.

Scan hops within one clock
--------------------------

A hop runs from one flop's Q straight to the next flop's SCD with no logic on
it, so any hop whose capturing flop is clocked later than its launching flop
needs a delay cell. The kit's scan flops check hold at SCD whatever
``scan_en`` is, so these hops are timed in ``func`` too. The chains keep each
domain's flops together but still pass from the free part of the clk_core tree
into the gated branches of the scan unit and the banks. Balancing every branch
to the latest one leaves these hops only the residual skew.

The Q net of a scan flop usually feeds the flop's logic as well. In route-6
hold repair put a 1 ns delay cell on such a shared net, a bank's ``s2_half``
ahead of 32 bits of merge logic, and broke setup there by 0.36 ns. Before hold
repair at the clock-tree stage, after global routing and in every repair round
after routing, each hop that fails hold at the repair's margin on a shared net
therefore gets an ``sg13g2_buf_1`` of its own in front of SCD
(``SCAN_HOP_CELL``). The delay cells then go between the shared net and that
buffer and load the scan path alone. In route-10 the clock-tree stage isolated
54 hops, the repair after global routing 4 and the repair rounds after routing
31 (25 in the first ``func`` round, 6 in the second and none in ``shift``). The
89 buffers take 646 um2 and count under ``scan_isolation``.

Before repair, 3 of 5,419 hops failed at fast, the worst by 0.021 ns, and
repair added 26 delay cells (425 um2). The clock-tree stage added 10 of them,
the repair after global routing 3 and the rounds after routing 13. Of the 26,
18 drive an isolation buffer and 8 drive their SCD pin alone. Seven of the
eight follow a spare flop, whose Q feeds nothing but the next scan input, so
that hop has no shared net. The eighth, from the clock-tree stage on the hop
into ``bank[5].update/wdata1[20]``, hangs on the shared Q net but drives the
SCD pin alone. The other 71 isolated hops needed no delay cell behind their
buffer. The cells are spread over the units, and a bank's write data into
``settings`` is the largest group.

.. list-table:: Hold-fix cells on scan hops within clk_core by unit, route-10
   :header-rows: 1
   :widths: 60 40

   * - launching unit to capturing unit
     - cells
   * - ``bank[k].update`` to ``settings``
     - 6
   * - a spare flop to ``bank[k].update``
     - 4
   * - a spare flop to ``scan``
     - 3
   * - ``scan`` to ``xbar``
     - 3
   * - ``scan`` to ``fifo``
     - 3
   * - ``bank[k].update`` to ``xbar``
     - 3
   * - others
     - 4

Same clock within a unit
------------------------

Paths inside one clock rely on the tree's skew. None failed at fast before
repair, the least slack being +0.118 ns (``same:settings``). Only the FIFO's
result outputs needed cells, eight on ``res_data`` bits from the shift repair
round after routing, because in ``shift`` they hold for 0 ns after the test
clock's mean arrival, which clk_rd's tree leads. ``same:fifo`` ends at
+0.138 ns in ``func`` and +0.067 ns in ``shift`` at fast, the latter on
``res_data[6]``, as sign-off reads it.


Hold-fix cells against the budget
=================================

The plan set the budget by source from the placed design, 8% of 624,000 um2.
Route-10 used 740 cells and 11,276 um2, which are 651
``sg13g2_dlygate4sd3_1`` and the 89 ``sg13g2_buf_1`` that isolate scan hops.
That is 1.61% of its 701,387 um2 of standard cells against a limit of
56,111 um2, and none of that area is unnamed.

.. list-table:: Hold-fix area against the plan's budget, route-10
   :header-rows: 1
   :widths: 40 20 20 20

   * - source (classes)
     - plan budget (um2)
     - cells
     - area (um2)
   * - SRAM pins (``sram_in``)
     - 13,600
     - 492
     - 8,034
   * - crossings (``rate_conv``, ``synchronisers``)
     - 2,000
     - 116
     - 1,894
   * - scan hops (``scan_lockup``, ``scan_chain``, ``scan_isolation``)
     - 3,000
     - 123
     - 1,201
   * - through-bus (``thru_bus``)
     - 2,000
     - 1
     - 16
   * - other (``same:*``) and reserve
     - 29,400
     - 8
     - 131
   * - total
     - about 50,000
     - 740
     - 11,276

The crossings come close to their 2,000 um2, and all but one of their cells
come from the shift repair round after routing. The check counts every cell
that hold repair names ``holdN``, any other delay cell unless it delays a
clock, and the scan-hop isolation buffers. The four root delay cells of
clk_tdc and clk_rd delay clocks and are left out. The 495 spare cells
(6,227 um2) are skipped, so they neither count as hold-fix cells nor raise
the standard-cell area that sets the limit.

The plan expected one or two delay cells on each of the 416 driven SRAM pins.
With the lead in place, repair needed 492 on 400 timed pins, and their worst
paths end at 270 of them.

The post-route rounds read the SDC before the extraction
(``flow/scripts/eco.tcl``), so ``at_mean_arrival`` picks its reference
registers there on unannotated arrivals. Their port budgets therefore differ
from sign-off's by a few picoseconds. The shift round ended at +0.080 ns of
hold by its own timing, ``res_data[6]`` included, where sign-off reads
+0.067 ns on that output. Register-to-register paths are not affected. The
flow after release 1.1 reads the extraction first; in its build, run route-11,
the shift round ended at +0.079 ns and sign-off reads +0.083 ns of output hold.

This report was not renewed for the builds after release 1.1. The main line's
latest, route-13, uses 609 cells and 9,273 um2 (1.33% of the standard cells,
none unnamed), of which 468 cells and 7,642 um2 sit on SRAM inputs, 36 cells
on the crossings and 74 isolation buffers on scan hops, and sign-off reads
+0.080 ns of hold at fast in both modes (run record route-13, with
``route-13/holdfix_by_class.txt``). Its functional post-route rounds size
down clock leaves that capture late only while hold into their registers
stays over the 0.08 ns margin.


What a change would cost
========================

To price each measure we take it away from the database right after the clock
trees and before any repair, and time hold at fast again. Clock shifts are
made in the timer, as source latency at a clock port, and the SRAM lead is
removed by lengthening the last wire into each SRAM clock pin until the pin
arrives at its bank's mean. A trial hold repair (``repair_timing -hold`` with
the flow's 0.08 ns margin, at fast alone and in one mode) then counts the
cells.

On the unchanged database the trial adds 384 cells (6,271 um2) in ``func``.
At the same point in route-10 the flow's own repair added 336 cells
(5,487 um2), after setup repair and after the 54 isolation buffers, which the
trial does without. The trial therefore runs about 50 cells high, and we read
its figures as differences between rows rather than as counts the flow would
reach. The final count differs again, because the repairs after routing add
cells (651 delay cells at the end of route-10).

In route-10 the changes cost as follows. The generated table "Hold at fast
before repair with one measure changed" gives every figure.

* Without the SRAM lead, 134 more SRAM pins fail (226 of 400), the worst by
  0.238 ns, and the trial repair needs 342 more cells (5,585 um2). Each of
  those cells also adds to the setup path of an SRAM input.
* With clk_tdc 0.3 ns ahead of clk_core, ``func`` loses only the phase
  sampler (-0.220 ns, one more cell), because the multicycle protects the
  link words. ``shift`` has no multicycle, and 153 of the 154 ``rate_conv``
  endpoints fail by up to 0.220 ns, for 207 more cells (3,380 um2).
* With clk_tdc 0.3 ns behind, hold costs nothing (the trial needs one cell
  fewer in each mode). The setup cost of that shift is outside this report.
* Without the multicycle but with clk_tdc matched, the link words hold by at
  least +0.080 ns and the trial needs no more cells. Together with clk_tdc
  0.3 ns ahead, ``func`` then fails like ``shift`` above (153 endpoints,
  207 more cells).
* Without clk_rd's root delay, ``shift`` fails on 203 more endpoints. Of
  these, 129 are on the through-bus (the worst at ``thru_out_valid``, by
  0.481 ns) and 69 are in the FIFO (the worst at ``res_data[60]``, by
  0.475 ns). The FIFO's synchronisers go from one failing endpoint to six,
  the worst a first stage by 0.617 ns. The trial repair needs 510 more cells
  (8,328 um2).

Every one of these alone would still fit inside the 8% budget. The largest,
clk_rd without its root delay, adds about 1.2% of the standard-cell area. The
measures matter more for where the cells would go: on the SRAM inputs, on the
link word of the rate converter and on the result and through-bus ports, each
of which is a setup or port-budget path too.

The FIFO bounds can't be priced this way. Without them the timer checks
clk_core against clk_rd on their coincident zero edges, which says nothing
about two asynchronous clocks.


Method and limits
=================

* Parasitics are read before the constraints, as sign-off reads them, since
  ``at_mean_arrival`` picks its reference registers while the SDC is read.
  Read the other way round, the pick fell on unannotated arrivals and put the
  output hold of ``res_data[6]`` at +0.083 ns where sign-off has +0.067 ns.
  Route-10's post-route rounds still read them the other way round (see
  Hold-fix cells against the budget); the flow after release 1.1 does not.
* The database right after the clock trees is timed with parasitics estimated
  from placement, as the clock-tree stage sees it. The final database is timed
  with its extracted SPEF at each corner (typical with the kit's typical
  Liberty and the nominal extraction). Each corner and mode runs in an
  OpenROAD session of its own, since with several corners loaded the fast
  figures pick up slow delays.
* The clock-tree stage saves its database once the trees, the SRAM leads and
  the root delays are in place, before it reads the constraints again on the
  built trees and before setup repair, scan-hop isolation and hold repair.
  Route-10's report reads that database as the flow wrote it.
* Changes are made in the timer, not by building the tree again, and only
  hold is measured.
* The trial repair works at fast alone, in one mode, without setup repair and
  without isolating scan hops.


Regenerating
============

``make -j2 hold-report RUN=NAME`` times the build in ``build/flow`` and
writes the tables below, naming the run. It reads the final database with its
three SPEF files and ``build/flow/5_cts_tree.odb``, and ``HOLD_FINAL`` and
``HOLD_TREE`` point it at copies. It runs eighteen OpenROAD sessions of two
threads, two at a time. ``make check-holdfix`` gives the class table of the
hold-fix cells alone.


Tables of the last run
======================

.. include:: hold_closure_tables.rst
