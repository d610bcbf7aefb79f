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
for what is left. Every figure below is from run route-5 unless another run is
named.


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

Note that a class holds the endpoints where it binds. In ``func`` the link
words are not the worst hold paths into the holding register, because their
check has moved back a cycle, so the register's 152 bits count under
``same:converter`` there and only the phase sampler counts under
``rate_conv``. In ``shift`` all 153 count under ``rate_conv``.

The own check ``make check-holdfix`` prints the hold-fix cells by class and
fails when they take more than 8% of the standard-cell area, or when more than
10% of their area is unnamed.


Measures at the cause
=====================

SRAM inputs
-----------

The SRAM's input hold time is longer than a flop's clock-to-Q (0.28 to 0.50 ns
at fast, see the plan, section Hold-fix budget), so its driven pins (addresses,
enables and write data) are the block's first hold risk. The clock-tree stage
moves each SRAM's clock pins up their branch to the net whose slow arrival lies
closest to ``SRAM_CLOCK_LEAD`` (0.2 ns) ahead of the mean of the bank's
registers. The SRAM then samples its inputs before the bank's flops change
them, and the read path gains the same time for setup (the plan, section SRAM
read path). The lead must keep the skew over all clk_core sinks under
``CLOCK_SKEW_LIMIT`` (0.5 ns), which held it to 0.15 to 0.17 ns at slow in
route-5 as the tree was built, or 0.08 ns on average at fast.

Before repair, 66 of the 400 timed SRAM input pins failed at fast, the worst by
0.141 ns on a write address pin. Repair put 98 delay cells there, 64 on
``B_ADDR`` and 34 on ``B_DIN``. The worst SRAM pin ends at +0.031 ns, which is
the block's worst hold slack and equals sign-off's.

SRAM outputs
------------

``A_DOUT`` goes straight into ``rdata`` and no delay cell may go on that path.
The SRAM's clock-to-``DOUT`` covers hold with room to spare, with +1.70 ns at
fast before repair. The lead takes 0.08 ns of that, which this path can afford.

TDC link into the rate converter
--------------------------------

The link word crosses from clk_tdc to clk_core on edges that coincide, and two
measures keep this crossing free of hold cells.

The clock-tree stage delays clk_tdc at its port with delay cells until the
tree's mean slow arrival lies within ``CLOCK_MATCH`` (0.1 ns) of clk_core's.
In route-5 the clk_tdc tree came out 1.860 ns ahead, and three
``sg13g2_dlygate4sd3_1`` brought it to 0.080 ns ahead at slow. At fast the same
cells give 0.83 ns and leave clk_tdc 0.117 ns ahead.

The holding register in ``rate_conv`` loads only at the clk_core edge in the
middle of a clk_tdc cycle, never at the edge where ``link_rx`` launches. The
functional SDC therefore moves the hold check from ``link/lane_*`` into
``converter/hold_word*`` back by one clk_core cycle
(``set_multicycle_path -hold -end 1``). An assertion in ``rate_conv`` checks
in every testbench run that the link phase has not moved at the edge that
loaded the register, which is what makes the multicycle true. The phase flop
into its sampler keeps its real same-edge check, and it is the class's worst
path in ``func`` (+0.099 ns before repair at fast). In ``shift`` there is no
multicycle and all 153 endpoints keep a same-edge check, which the root delay
alone covers (+0.045 ns before repair).

TDC input ports
---------------

The TDC lanes are held 0.8 ns after the clk_tdc edge, counted from the mean
arrival at the link registers (the plan, section Port budgets). That covers the
registers' hold time, the uncertainty and their skew to the mean, with
+0.778 ns left at fast before repair. In ``shift`` the functional inputs are
held 4 ns.

Through-bus
-----------

``thru_in_*`` may change right at the clk_rd edge, and its stage one sits at
the south end of the spine, 1.2 mm of wire from the north pins, which covers
hold. The class binds at the ``thru_out_*`` ports, which hold for 0 ns after
clk_rd's mean arrival. They had +0.092 ns at fast before repair and got no
cells.

FIFO and reset synchronisers
----------------------------

In ``func`` every path between clk_core and clk_rd is a listed crossing with
``set_max_delay -ignore_clock_latency 6.9`` and ``set_false_path -hold``: the
Gray pointers, the flush request and acknowledge bits and the storage words
into ``res_data``. Each raw reset is bounded the same way into the first stage
of its own ``reset_sync``. A hold check between asynchronous clocks means
nothing, and these bounds keep repair from padding the crossings. What is left
in ``func`` are the paths from stage one to stage two inside each synchroniser,
with +0.147 ns before repair.

In ``shift`` the one test clock makes the crossings synchronous, and the shift
SDC keeps their hold checks (only the raw resets stay cut). There the measure is
clk_rd's root delay, which the clock-tree stage sets like clk_tdc's, to within
0.1 ns of clk_core's mean at slow. In route-5 clk_rd came out 1.433 ns ahead,
and two delay cells and two ``sg13g2_buf_4`` brought it to 0.057 ns (0.69 ns of
root delay at fast). The crossings then hold by +0.052 ns before repair and end
at +0.043 ns.

Scan hops between clocks
------------------------

A chain passes from one clock domain to another only through a lockup latch
(``sg13g2_dllrq_1``) clocked by the launching domain, which gives the hop half
a shift cycle of hold margin. In route-5 chain 2 runs clk_core, clk_rd,
clk_core and chain 5 runs clk_core, clk_tdc, clk_core, so the block has four
latches. In ``func`` the paths from the latches are bounded and cut for hold
like the FIFO crossings. In ``shift`` the class's 24 endpoints hold by
+0.118 ns before repair.

The class's five cells (82 um2) sit on ``scan_in`` ports and come from
``func``, where the functional SDC times the scan ports as clk_core ports with
a minimum input delay of 0. In ``shift``, where these paths carry data,
``scan_in`` has a minimum input delay of 4 ns and needs no cell.

Scan hops within one clock
--------------------------

A hop runs from one flop's Q straight to the next flop's SCD with no logic on
it, so any hop whose capturing flop is clocked later than its launching flop
needs a delay cell. The kit's scan flops check hold at SCD whatever
``scan_en`` is, so these hops are timed in ``func`` too. The chains keep each
domain's flops together but still pass from the free part of the clk_core tree
into the gated branches of the scan unit and the banks. The clock-tree stage
balances each gated branch to within ``CLOCK_MATCH`` of clk_core's mean, which
leaves these hops only the residual skew.

Before repair, 24 of 5,386 hops failed at fast, the worst by 0.088 ns, and
repair added 71 cells (1,159 um2). Most sit on hops into a gated branch.

.. list-table:: Hold-fix cells on scan hops within clk_core, by unit
   :header-rows: 1
   :widths: 60 40

   * - launching unit to capturing unit
     - cells
   * - ``xbar`` to ``scan``
     - 24
   * - ``xbar`` to ``bank[k].update``
     - 12
   * - ``fifo`` to ``scan``
     - 9
   * - ``settings`` to ``bank[k].update``
     - 8
   * - others
     - 18

Same clock within a unit
------------------------

Paths inside one clock rely on the tree's skew. Only the bank pipelines needed
cells, six on the paths from the crossbar's queue slots into the first
pipeline stage (``s1_early``, ``s1_half``, ``s1_write``), which sit behind the
bank's clock gate. The worst failed by 0.043 ns before repair.


Hold-fix cells against the budget
=================================

The plan set the budget by source from the placed design, 8% of 624,000 um2.
Route-5 used 180 cells and 2,939 um2, which is 0.44% of its 667,788 um2 of
standard cells against a limit of 53,423 um2, and none of that area is
unnamed.

.. list-table:: Hold-fix area against the plan's budget, route-5
   :header-rows: 1
   :widths: 40 20 20 20

   * - source (classes)
     - plan budget (um2)
     - cells
     - area (um2)
   * - SRAM pins (``sram_in``)
     - 13,600
     - 98
     - 1,600
   * - crossings (``rate_conv``, ``synchronisers``)
     - 2,000
     - 0
     - 0
   * - scan hops (``scan_lockup``, ``scan_chain``)
     - 3,000
     - 76
     - 1,241
   * - through-bus (``thru_bus``)
     - 2,000
     - 0
     - 0
   * - other (``same:*``) and reserve
     - 29,400
     - 6
     - 98
   * - total
     - about 50,000
     - 180
     - 2,939

The plan expected one or two delay cells on each of the 416 driven SRAM pins.
With the lead in place, repair needed 98 on 400 timed pins.


What a change would cost
========================

To price each measure we take it away from the database right after the clock
trees and before any repair, and time hold at fast again. Clock shifts are
made in the timer, as source latency at a clock port, and the SRAM lead is
removed by lengthening the last wire into each SRAM clock pin until the pin
arrives at its bank's mean. A trial hold repair (``repair_timing -hold`` with
the flow's 0.03 ns margin, at fast alone and in one mode) then counts the
cells. On the unchanged database the trial adds 129 cells (2,107 um2) in
``func``, against the 128 cells (2,090 um2) that the flow's own repair added at
the same point in route-5. The trial is thus a fair yardstick for the
difference a change makes. The final count differs, because routing and the
repair rounds after it add and remove cells (180 at the end of route-5).

In route-5 the changes cost as follows. The generated table "Hold at fast
before repair with one measure changed" gives every figure.

* Without the SRAM lead, 29 more SRAM pins fail, the worst by 0.228 ns, and the
  trial repair needs 110 more cells (1,796 um2). Each of those cells also adds
  to the setup path of an SRAM input.
* With clk_tdc 0.3 ns ahead of clk_core, ``func`` loses only the phase
  sampler (-0.201 ns, one cell), because the multicycle protects the link
  words. ``shift`` has no multicycle, and all 153 link-to-converter endpoints
  fail by up to 0.255 ns, for 253 more cells (4,131 um2).
* With clk_tdc 0.3 ns behind, hold costs nothing. The setup cost of that shift
  is outside this report.
* Without the multicycle but with clk_tdc matched, the link words hold by
  +0.045 ns and need no cell. Together with clk_tdc 0.3 ns ahead, ``func``
  then fails like ``shift`` above (153 endpoints, 253 more cells).
* Without clk_rd's root delay, ``shift`` fails on 204 more endpoints: the 129
  ``thru_out_*`` ports, the 69 ``res_*`` outputs and six first stages of the
  FIFO's synchronisers into clk_core, the worst by 0.614 ns. The trial
  repair needs 501 more cells (8,181 um2).

Every one of these alone would still fit inside the 8% budget, the largest
reaching about 1.7% of the standard-cell area. The measures matter more for
where the cells would go: on the SRAM inputs, on the link word of the rate
converter and on the result and through-bus ports, each of which is a setup or
port-budget path too.

The FIFO bounds can't be priced this way. Without them the timer checks
clk_core against clk_rd on their coincident zero edges, which says nothing
about two asynchronous clocks.


Method and limits
=================

* The database right after the clock trees is timed with parasitics estimated
  from placement, as the clock-tree stage sees it. The final database is timed
  with its extracted SPEF at each corner (typical with the kit's typical
  Liberty and the nominal extraction). Each corner and mode runs in an
  OpenROAD session of its own, since with several corners loaded the fast
  figures pick up slow delays.
* The flow did not keep route-5's database from before repair. We rebuilt it
  from route-5's placed database with route-5's clock-tree stage stopped before
  its timing repair. Its log matches route-5's up to that point, with the same
  gate balancing, SRAM leads and root delay steps.
* Changes are made in the timer, not by building the tree again, and only
  hold is measured.
* The trial repair works at fast alone, in one mode, without setup repair.


Regenerating
============

``make -j2 hold-report RUN=NAME`` times the build in ``build/flow`` and
writes the tables below, naming the run. It reads the final database with its
three SPEF files and ``build/flow/5_cts_tree.odb``, and ``HOLD_FINAL`` and
``HOLD_TREE`` point it at copies. It runs eighteen OpenROAD sessions of two
threads, two at a time, which took about three minutes for route-5.
``make check-holdfix`` gives the class table of the hold-fix cells alone.


Tables of the last run
======================

.. include:: hold_closure_tables.rst
