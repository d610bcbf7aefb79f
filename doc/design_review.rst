=========================
hist_engine design review
=========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. Rows 1 to 9 are the faults that review showed. The
fixed plan was reviewed again and rows R1 to R4 are the cases found then. Rows
C1 to C5 come from reading the worst paths, clock tree, placement and hold-fix
table of the signed-off layout of run route-5, rows D1 to D7 from the
same reading of route-7 for the next release, and row D8 from route-10's
sign-off. Every fix below is in the plan
or in the flow. Tests are runs of ``tb/hist_engine_tb.sv`` selected
with ``+test=NAME``, all passing in the sign-off bench. Every row names the
test or run that covers it now.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``res_level`` was combinational from ``res_ready``. With 5.0 ns of input
       delay and 4.5 ns of output delay, 0.2 ns of the 10 ns cycle is left for
       the buffers and the pop logic, which need at least 0.63 ns at slow.
     - high
     - ``res_level`` is a register loaded with the synchronised write pointer
       minus the read pointer after the edge's pop.
     - Every run checks after each edge that ``res_level`` is never above the
       records still to come, with stalling readers in ``thresholds``, ``wall``
       and ``random``. Sign-off timing of the ``res_ready`` and ``res_level``
       budgets: placed with ideal clocks (run place-outline), and routed with
       extracted parasitics in every mode and corner (run route-7).
   * - 2
     - Markers take lane slots, so over a whole pass at most 3,993 timestamps
       per 1,000 cycles arrive at a 144-cycle laser period, fewer with fill,
       and the throughput goal as first written could not be met.
     - high
     - The figure counts a steady window of at least 1,000 cycles with every
       slot a timestamp to distinct banks. A second figure gives drops under
       random bins.
     - ``workload``, ``FIGURE updates_per_kcycle`` (4,000 with no drop) and
       ``FIGURE drop_per_kupdate``.
   * - 3
     - In one bank the stream W, V, W issues the third read of W on the edge
       where port B writes W. The macro defines no result for that, and the
       kit's model hides it.
     - medium
     - The port A read is not issued when its address equals the port B write
       address, and the data comes from ``wdata2``. ``bank_ram`` asserts that
       the ports never meet.
     - ``thresholds`` (case bypass), same-word updates at distance 1, 2 and 3,
       with the wrapper assertion in every run.
   * - 4
     - Lowering N from 1000 to 500 after 700 markers means the pass never ends,
       or Coates divides by D of zero or below. A window written mid-pass mixes
       coarse and zoom bins, and host and scan window writes race.
     - high
     - Settings are double-buffered and become active at the start marker. The
       scan writes next windows into the pending copy, and the host's write
       wins.
     - ``wall`` (case settings), writes at the start, middle and end of a pass
       and during the scan, host and scan on one window in both orders.
   * - 5
     - After ``rst_core_n`` the first phase sample can fall on an aligned edge,
       so the holding register loads as ``link_rx`` changes and tears the word.
       ``rst_tdc_n`` asserted mid-cycle clears link flops while the core samples
       them.
     - high
     - ``rate_conv`` loads only after it has seen the phase flop change. The
       link register and phase flop clear at a clk_tdc edge.
     - ``reset_core`` and ``reset_tdc``, released on each phase in mid-traffic
       with a configuration packet in the first word.
   * - 6
     - With the packer stalled on pixel 12's record, ``rst_core_n`` reaches the
       read side asynchronously and changes ``res_valid`` and part of
       ``res_data`` inside the output window.
     - high
     - The port registers are reset by ``rst_rd_n`` alone. The core's reset
       arrives as a synchronised flush, and a presented record stays until
       taken.
     - ``reset_core``, reader stalled and reader taking every cycle.
   * - 7
     - The FIFO storage words, the flush signals and the reset ports had no
       bound, and the timer relates 6.944 and 10.0 ns edges as little as 16 ps
       apart. A 10 ns bound on the write pointer lets two Gray steps arrive as
       one wrong code, so the level overstates.
     - high
     - Every clk_core and clk_rd crossing is listed with
       ``set_max_delay -ignore_clock_latency 6.9`` and
       ``set_false_path -hold``. Reset ports are bounded too.
     - Sign-off crossings and constrained on the routed database of run
       route-7. ``random``, last record and trailer back to back with a slow
       reader.
   * - 8
     - A wall at one coarse range sends every pixel's hits to one bank. With
       depth 4 only 11 of 32 hits in a burst are kept, and the same lanes lose
       every laser cycle.
     - medium
     - The bank is ``b[2:0] ^ p[2:0]``, the low bin bits rotated by the pixel's
       low bits.
     - ``wall``, all 32 pixels at one range in a coarse pass, zero drops.
   * - 9
     - A raw reset held low during shift clears the ``reset_sync`` flops on a
       chain, so the chain stops shifting there.
     - medium
     - Every reset is held released while ``scan_en`` is high, and the raw
       reset only reaches D of the first synchroniser stage.
     - Own scan shift simulation of the routed netlist (``make
       check-scan-shift``): a pattern through all eight chains with the resets
       released, with all three raw resets low, and with each raw reset low
       alone. All five pass on the route-7 netlist. On the small bad case the
       run with ``rst_tdc_n`` alone low finds the broken chain that the runs
       with the other resets alone low pass.
   * - R1
     - A reset asserted asynchronously changes flops between clock edges, so
       the core can sample a half-cleared link word and the result port can
       change inside its output window.
     - high
     - No flop has an asynchronous clear. Assertion passes the two-flop
       synchroniser like release, and each reset must be low across four edges
       of its own clock.
     - ``reset_min``, every reset at its minimum length alone, together and
       staggered. Sign-off crossings, reset scheme: each raw reset reaches only
       its synchroniser. Own four-state simulation of the reset (``make
       check-xstate``): no control output unknown after reset. An
       asynchronous clear arriving at different times is a timing effect that
       simulation cannot show, so the structure is the cover.
   * - R2
     - Had ``rst_core_n`` cleared the write pointer directly, its Gray copy
       would jump several bits at once (5 to 0 changes three), and the read
       side could sample a code that was never written.
     - high
     - A flush handshake. The read side drops its pointer and ignores the
       write pointer before the core clears it, and resumes only after the
       core's request falls, two cycles after the clear.
     - ``reset_sweep``, ``rst_core_n`` at 16 and ``rst_rd_n`` at 24 offsets
       around one record transfer. Zero-delay simulation cannot skew the
       synchroniser bits, so the 6.9 ns bound on every pointer and flush bit
       (sign-off constrained) carries the rest.
   * - R3
     - One threshold served both passes. A return that fills one coarse bin
       spreads over several zoom bins, so with the threshold set for coarse the
       zoom pass misses it and the pixel alternates between coarse and zoom.
     - medium
     - Separate coarse and zoom thresholds, chosen by the pixel's active window
       kind.
     - ``thresholds``.
   * - R4
     - A record on the port when the core-side flush clears the read pointer
       moves it from 0 to 1 when taken, while the write pointer is 0, so
       ``res_level`` reads 15 and a stale entry follows.
     - high
     - The flush marks a presented record detached. Its pop clears
       ``res_valid`` and leaves the read pointer alone.
     - ``reset_core`` with a record held on the port, then taken: the FIFO is
       empty and ``res_level`` 0 afterwards.
   * - C1
     - The 17 scan pins sat on the west edge. Copies abut west to east, so
       the chip could not reach ``scan_en``, ``scan_in`` or ``scan_out`` of
       the inner copies.
     - high
     - Scan pins on the south edge west of the result stream, ``scan_in[k]``
       beside ``scan_out[k]``. The chains are cut into wedges with their tips
       at the pins and run out and back, so each starts and ends at its pair.
     - Floorplan check (CI) item ``pin_short_edge``: fails on the bad case
       and on route-5's placed database, passes on route-7. Scan shift
       simulation of route-7's netlist.
   * - C2
     - Eight buf_16 (0.98 ns at slow) stood ahead of the whole clk_core
       register tree and took the insertion to 2.551 ns of the 2.7 ns limit.
       The tree builder's latency balancing put them there to match the bank
       gates' branches, which were 0.85 ns deeper than the free tree.
     - medium
     - The builder's delay chains are removed. Each bank gate drives one
       buf_16 beside it, a gate at the end of a slow leaf gets a buffer in
       front, clock buffers stand 200 um apart, the scan unit's gate is cloned
       into four, ``clk_core`` enters at the north centre, and every branch is
       balanced to the latest one from measured arrivals.
     - Own clock check on route-7 (``make check-clocks``), figures in the
       route-7 record.
   * - C3
     - The worst setup path of route-5 ran from ``settings/acc_pixel[7]``
       through four placement buffers (1.5 ns) into the bin mapper. The
       register sat 270 um from its 93 loads, by the source of its one input.
     - medium
     - After global placement each settings register that mostly feeds other
       units moves to the centre of its loads and gets a balanced buffer tree,
       eight loads to a buffer. No RTL change.
     - Route-7, flow's final timing at slow: the worst mapper endpoint
       holds +0.112 ns (route-5: +0.078 ns as the block's worst path). The
       block's worst path moved into the bank merge logic (+0.044 ns at
       sign-off), so the aim of +0.20 ns was missed (route-7 record).
   * - C4
     - Some banks' ``rdata`` flops sat 200 um from their ``DOUT`` pins, and
       the repair after routing buffered 26 SRAM pins whose load came within
       15% of the 64 fF limit.
     - medium
     - The read-capture flops and the drivers of the SRAM inputs are held at
       their pins during global placement. The channel height was checked
       again on measured densities and kept (plan, section Macros and
       channels).
     - Placed route-7: SRAM pin to cell 19.6 um on average, at most 66 um.
       Repair rounds of route-7 (``eco_rounds.txt`` in its record).
   * - C5
     - The hold-fix check put 64% of route-5's hold-fix area under "other", so
       the hold closure could not be told by cause.
     - low
     - Classes by path: TDC ports, through-bus, rate converter,
       synchronisers, SRAM inputs and outputs, scan hops and lockup latches,
       same-clock paths by unit. The check fails above 10% unnamed.
     - ``make check-holdfix`` on route-7 and its bad case
       (``make check-holdfix-bad``), and the hold closure report.
   * - D1
     - Route-7's worst path, ``bank[7].update/s2_near2`` to ``wdata1[15]`` at
       +0.044 ns (slow, func), spent most of its 5.6 ns in slow edges: a
       ``nand3_1`` drove 102 fF with a 1.39 ns edge. The repair rounds stopped
       at zero slack, so nothing was left for the extraction at sign-off.
     - medium
     - Design rules in both SDCs: 0.69 ns on data and 0.25 ns on clock
       transitions, repaired 10% inside every limit (15% after routing).
       Setup margins by stage of 0.5, 0.4, 0.35 and 0.35 ns, and a hold
       margin of 0.08 ns from the clock stage on (plan, section Design rules).
     - Route-10, sign-off: setup +0.341 ns at slow (clk_core; clk_rd
       +0.636 ns, clk_tdc +5.800 ns) and hold +0.079 ns (func) and +0.067 ns
       (shift) at fast. The same path is still the worst setup path.
       Route-13, whose functional post-route rounds also size down the
       clock leaves that capture late (plan, section Clock trees): setup
       +0.359 ns at slow and hold +0.080 ns at fast in both modes.
   * - D2
     - ``bank[7].update/ram/macro/B_DIN[7]`` had a 0.5927 ns edge against the
       macro's 0.5952 ns at slow.
     - medium
     - The repair margins above hold every pin, SRAM pins included, 10%
       inside its Liberty or macro limit. Each post-route round also buffers
       every SRAM input within 15% of its limit and sizes up the driver of
       any other such pin, and a last round only sizes drivers up. The final
       report lists the closest pins as a fraction of their limit.
     - Route-10, ``design_rules.txt`` in its record: SRAM pins at most 84.7%
       of their limit, other pins at most 24.6% of the Liberty limit (89.3%
       of the SDC's 0.69 ns). Route-9, before the round changes, had SRAM
       pins at 94.5%. Route-11 left ``bank[5]`` ``B_DIN[14]`` at 95.5%
       behind a buffer that the shift round made; since route-12 the last
       round sizes SRAM inputs' drivers too, and the closest reads 80.4%.
   * - D3
     - clk_core skew 0.458 of 0.5 ns and insertion 2.357 of 2.7 ns. The port
       net carried 174 fF, a ``buf_8`` leaf of the builder drove 351 fF, and
       a bank register's clock passed 12 cells over 1.9 mm.
     - medium
     - A trunk from a buf_16 at the pin through six buf_16 taps to a feed
       beside every gate and to ten free roots, on Metal4 and Metal5. The
       builder grows the trees below. Balancing chains grow together and are
       timed once a round. A double-width, double-spaced rule on the trunk
       was dropped after route-8 (DRT-0206 on its nets).
     - Route-10, own clock check at slow: insertion 2.230 ns and skew
       0.444 ns (aims 2.2 and 0.40 ns missed), SRAM lead 0.090 to 0.188 ns
       (aim 0.15 to 0.22 ns missed), clk_rd 1.952 and 0.158 ns, clk_tdc
       -0.037 ns off clk_core's mean. The clock stage takes 5 minutes
       instead of 22. Route-11, with the branches and the lead set again on
       the global routes (plan, section Clock trees): insertion 2.150 ns and
       skew 0.360 ns (both aims met), lead 0.098 to 0.191 ns (missed), but
       setup +0.287 ns at slow (run record route-11). Route-13 keeps those
       trees and sizes down late-capturing leaves after routing: insertion
       2.151 ns, skew 0.361 ns, setup +0.359 ns, lead 0.099 to 0.191 ns
       (missed; run record route-13).
   * - D4
     - The layout had no spare cells, so a functional fix after tape-out
       would need every mask.
     - medium
     - 33 clusters of 15 cells (1% of the cell area) over the spine and
       channels, every cell within 150 um, gates tied and dont_touch, one
       scan flop each on the chains (plan, section Spare cells).
     - Route-10, sign-off with the spare cells in: equivalence, LVS, gate
       simulation, constraint and clock checks and every own check pass, the
       chains hold 5,431 flops in lengths of 678 and 679. The generated table
       is in the integration notes, section Spare cells.
   * - D5
     - Both committed SDC views sourced the sign-off command's ``sdc.tcl`` by
       its machine path and called ``at_mean_arrival``, so a chip timer could
       not read them. There was no timing model of shift mode.
     - medium
     - The views are written as plain SDC with ``-reference_pin`` on the
       register that the helper picks with slow and fast loaded. Shift models
       at slow and fast are committed and held by the rebuilt check.
     - ``make check-views`` and its bad case (``make check-views-bad``) on
       route-10's committed views: every port slack within 0.000 ps of the
       flow SDC's with both corners loaded and within 1.7 ps at each corner
       alone. The rebuilt check holds the views and the shift models.
   * - D6
     - The hold-fix check left out the 58 scan-hop isolation buffers
       (421 um2) of route-7.
     - low
     - They are a class of their own in the check and the hold closure
       report, and the check fails on an isolation buffer that is misnamed or
       not alone in front of a scan input. Spare cells are skipped.
     - ``make check-holdfix`` and ``make check-holdfix-bad`` on route-10: 89
       isolation buffers (646 um2) in their class, 740 cells and 1.61% of
       the cell area in all, every item passing. The resizer's own repair
       buffers in front of a scan input are listed apart.
   * - D7
     - The clock stage and global placement held two copies of one proc
       (``split_locations``, ``split_loads``), and the clock stage the buffer
       bypass twice.
     - low
     - One ``split_by_location`` and one ``bypass_buffer`` in
       ``flow/scripts/load.tcl``. After release 1.1 the copies of
       ``find_master``, ``centre``, ``driver_of``, ``microns``,
       ``report_item`` and the slack tables went there too, and the clock
       procedures that the clock stage and global routing share are in
       ``flow/scripts/clocks.tcl``.
     - Route-10 built with the first two, route-11 with all of them.
       ``duplicates`` lists no pair of flow scripts with identical lines;
       four pairs of the same shape with other names remain.
   * - D8
     - Route-10's post-route rounds and final report read the SDC before the
       extraction, so the mean-arrival helper picked their port reference
       registers on unannotated arrivals: the shift round closed output hold
       at +0.080 ns by its own timing, where sign-off read +0.067 ns on
       ``res_data[6]``.
     - low
     - The rounds and the final report read each corner's extraction first
       and the SDC after it, as sign-off does.
     - Route-11: the shift round ended at +0.079 ns and sign-off reads
       +0.083 ns of output hold (``res_data[4]``), +0.079 ns in all at fast
       in shift mode.

The first review also found that the SRAM input pins need one or two delay
cells each rather than one, up to 13,600 um2 on 416 pins, which is inside the
8% hold-fix budget. It checked and found sound the memory map, the scan's read
rate, the bypass cases, the zoom clamp, the mid-edge load of the 2:1 crossing,
the bin latency, the SRAM read path, the same-word loop, input hold at the TDC
link and the through-bus under mean-arrival budgets, and static drop.

Release 1.2
-----------

Rows E1 to E7 are the faults that a reading of the release 1.2 plan found
against the requirements, the RTL of ``scan_unit`` and ``result_fifo``, the
spare-cell scripts and the sign-off rules, before any work on the change. Rows
F1 to F10 give each part of the job its failing case, and rows G1 to G8 are
what the work itself showed. Run eco-1 is the change built by make on the
frozen design of route-13, and its record gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A reader that pops one record per 128 cycles leaves ``fifo_space`` at
       2 with ``in_flight`` 1 when pixel 31 starts, so ``reserve_trailer``
       waits a cycle later, yet the reservation lands about 145 cycles before
       the trailer exists. Counting that wait would report a stall that
       delayed nothing.
     - high
     - A trailer wait counts only while the trailer is complete and
       unreserved (``trailer_wait`` high, ``trailer_reserved`` low), and a
       pixel wait only when a ready pixel lacks credit.
     - ``+test=stall``, paced pass: bit 15 is 0, with the reservation seen
       waiting 32 cycles and no pixel waiting.
   * - E2
     - Lowering the top layer on the routed database stops at old guides, a
       plain incremental route moves neighbours and clock trunks, and a net
       that gains a pin is routed again whole.
     - high
     - The changed nets are routed in a scratch session read from the DEF,
       every other net held as special wiring, on Metal1 to Metal3. Inputs
       come from the copy of each net, through the frozen buffer trees, that
       is wired on Metal1 to Metal3 only and lies nearest the cluster.
     - Run eco-1: only ``scan/active`` and ``scan/_04603_`` lose wiring
       above Metal3, and ``[frozen]`` names them. A trial incremental route in place moved 68
       nets, clock nets on Metal4 and Metal5 among them (eco-1's record).
   * - E3
     - ``rst_rd_n`` during a scan holds ``wr_space`` at 0 for the whole flush
       handshake, so the flag can be set with a reader that is always ready.
     - medium
     - The interface says so, in Result stream: such a reset can set the
       flag but never clears it.
     - ``+test=stall``, a 250-edge ``rst_rd_n`` in the scan with an
       always-ready reader, where either value is accepted (the RTL gives 1).
   * - E4
     - The RTL gives ``pixel_done`` priority over ``trailer_go``, so OR-ing
       ``trailer_go & flag`` into bit 15 differs from it in the state with
       both high, which the proof covers though no run reaches it.
     - high
     - The term is ``!pixel_done & trailer_go & flag``. The stage enters it
       as a mux on that select, which equals the OR since the frozen D is 0
       there.
     - Sign-off ``equiv`` on eco-1 against the patched RTL's netlist.
   * - E5
     - ``+test=reset_rd`` holds the reader until the FIFO is full, so with
       the change its trailer has bit 15 set while the expected data has 0.
     - medium
     - The patched bench derives bit 15 of every expected trailer from what
       it did to the reader and saw at the ports.
     - ``+test=reset_rd`` expects 1 in both trailers of ``thresholds``, and
       fails on the frozen RTL exactly there.
   * - E6
     - Release 1.1 is route-10, and route-13 resized a clock leaf and grew
       its delay chains again, so the change is metal-only against route-13
       only.
     - medium
     - Release 1.2 hands off route-13's base layers with the change, and the
       plan and the README say so.
     - ``[frozen]`` in ``signoff/hist_engine_eco.toml`` starts from the
       frozen build's final database.
   * - E7
     - odb refuses to change the connections of a dont_touch instance
       (ODB-0370), so a stage that rewires spares stops at the first one.
     - medium
     - The stage releases dont_touch on each spare cell that it uses.
     - Run eco-1: ten spare gates rewired, the unused spares still
       dont_touch.
   * - F1
     - A patch that no longer applies to the frozen sources would leave the
       copy half patched.
     - medium
     - ``eco/source_copy.sh`` copies the RTL, bench, model, cases and
       ``design.json`` to ``build/eco/src``, applies the patches there and
       stops on any that fails. The committed sources stay as they are, so
       ``signoff lock`` still finds the locked bench.
     - ``make eco-bad`` (a stale patch) and CI's ``make eco-bench``.
   * - F2
     - Cases that expect bit 15 = 1 must fail on the frozen RTL, or they test
       nothing.
     - medium
     - ``+test=stall`` (held, always ready, paced, trailer-only wait, next
       pass, first pass after ``rst_core_n``, ``rst_rd_n`` in the scan) and
       the changed ``reset_rd``.
     - On the frozen RTL only ``stall`` and ``reset_rd`` fail, exactly on the
       four trailers that expect 1, and ``make eco-bench-frozen`` (in CI)
       checks that these two runs and no others fail there. On the patched
       RTL all eleven runs pass.
   * - F3
     - The flow's synthesis rule calls ORFS with a cleared environment, so a
       ``VERILOG_FILES`` given to it is dropped and ORFS takes ``rtl/*.v``:
       the first reference netlist equalled the frozen one line for line.
     - high
     - ``eco/eco.mk`` calls ORFS with the copy's files on its command line
       and the frozen design's ``flow/config.mk``.
     - ``build/eco/synth/1_synth.v`` holds ``result_stall``, and sign-off
       ``equiv`` of run eco-1 proves the layout against it.
   * - F4
     - A stage that picks nets by name breaks silently when the netlist
       differs from the one it was written against.
     - medium
     - ``eco/change.tcl`` finds every input from named registers and checks
       the structure around it (the nand of ``trailer_wait`` and
       ``trailer_reserved``, the o21ai with ``active`` on B1, the inverted
       reset) and stops otherwise.
     - ``make eco-bad``: with ``trailer_wait`` renamed the stage stops.
   * - F5
     - ``[frozen]`` with an ``except`` and no reason is not accepted.
     - low
     - The reason names the net and why its Metal4 span goes.
     - ``signoff validate`` and the sign-off of run eco-1.
   * - F6
     - New pins with long wires, such as the flag's 400 um run to bit 15 and
       ``active`` rerouted whole, could break slew limits or margins.
     - medium
     - The flag drives the long wire through the cluster's ``buf_2``. No
       other repair was needed.
     - Run eco-1: every new pin within 81% of its slew limit, setup and hold
       as in route-13.
   * - F7
     - The own checks read the frozen build's files by default.
     - medium
     - ``make eco-checks`` points clocks, hold-fix and scan shift at the
       changed database, runs the four-state check on the patched RTL,
       compares the chains with the frozen netlist's, and checks the change's
       SDC views. The floorplan rules judge a placed database, so they run on
       the frozen one, which ``[frozen]`` base_layers ties to the change (on
       the final database they read 71.5% utilization, fill included).
     - Run eco-1 and ``make eco-bad``.
   * - F8
     - The top Makefile passed ``eco`` to the flow, whose post-route rounds
       have that name, so ``make eco`` ran them instead of the change.
     - low
     - The flow's rounds are reached as ``make -f flow/flow.mk eco``, and
       ``make eco`` builds the change. ``make signoff`` builds both designs
       and runs both configurations and both sets of own checks.
     - Run eco-1, and the clean-clone run of release 1.2.
   * - F9
     - A change without its own record leaves the figures unsourced.
     - low
     - Run record eco-1, with the cells, nets, lengths by layer, paths and a
       picture of the change.
     - ``runs/eco-1.rst``.
   * - F10
     - The README had grown to 431 lines and showed route-10 while main's
       build is route-13.
     - low
     - The README is short and shows the build whose figures it states; the
       release narratives moved to the document Releases and runs.
     - README.
   * - G1
     - The scratch route left one or two spacing violations on Metal2 where a
       changed net's pin access met a held net's frozen via beside it (the
       flag flop's D next to its SCE, and the reset copy at ``scan/_09912_``).
     - medium
     - The stage lists the held nets, wired on Metal1 to Metal3 only, within
       2 um of each violation, and the next run routes them with the change.
     - Run eco-1: clean at the second run, with 6 held nets routed again,
       33 nets in all.
   * - G2
     - A database read back from the spliced DEF is flat. STA then misses the
       hierarchical names of the SPEF and the SDC, and hold read -0.294 ns at
       slow on nets left without parasitics.
     - high
     - The scratch route's wires are copied path by path into the edited
       database, which keeps the hierarchy.
     - Run eco-1: route-13's slacks and clock figures repeat exactly.
   * - G3
     - The first wording of the paced-reader row named pixel 31's start,
       which the ports do not show, and said nothing about the earlier pixel
       starts. A reader that pops late early in the pass matches it while
       pixel 8 waits, and the flag is then rightly 1.
     - medium
     - The row now asks for at most six stored records at every pixel start.
       The bench places its pops about 100 cycles ahead of each pixel start
       and takes the arrival of pixel 30's record as the mark for pixel 31.
     - ``+test=stall``, paced pass. The check rested on that margin until
       release 1.4, which judges it from port times alone (Verification,
       section Result stall).
   * - G4
     - A full FIFO of the previous pass's records counted for the next pass,
       though the reader may drain it before that scan starts.
     - low
     - The first row asks for a record of this pass in the full FIFO.
     - ``+test=stall``.
   * - G5
     - A record that the scan writes while a read-side flush runs is lost,
       which the interface did not say (behaviour of the frozen design).
     - low
     - The interface says so, under Resets at the ports.
     - ``+test=stall``, ``rst_rd_n`` in the scan.
   * - G6
     - The first build took the reset and ``not_start`` from buffer copies
       that already drove 8 loads, so sign-off's fanout check failed on
       ``scan/place18478`` and ``scan/place19713`` (9 of at most 8).
     - medium
     - The stage takes only copies with a load to spare. For the reset that
       leaves ``scan/_04603_``, whose Metal4 span then goes.
     - Run eco-1: sign-off ``electrical`` passes.
   * - G7
     - The scratch route saw held wires through their path shapes only, and
       those leave out the patches (RECT), so the first build had five
       Metal2 spacing faults against patches, seen by sign-off ``routing``
       and ``drc``.
     - high
     - The stage adds each held net's patches to its special wiring.
     - Run eco-1: ``routing`` and ``drc`` pass.
   * - G8
     - ``tb/run_bench.sh`` (the bin-latency runs) keeps its own list of tests
       and is locked, so it does not run ``+test=stall``.
     - low
     - None in release 1.2. Since release 1.4 the script takes its runs
       from ``design.json``.
     - Sign-off ``bench`` of ``signoff/hist_engine_eco.toml``, and
       ``tb/run_bench.sh`` since release 1.4.

Release 1.3
-----------

Rows Q1 to Q4 come from a reading of release 1.2 (eco-1 on route-13) and rows
R1 to R4 from a reading of the release 1.3 plan, both before any work on it.
These R rows are the release 1.3 reading's, not the first review's. Rows S1 and
S2 are the two RTL changes after the freeze, each with its reason, and rows T1
to T6 are what the builds showed. Run route-16 is the release 1.3 build, and
the records route-15 and route-16 give the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The integration notes and the hold closure report still described
       route-10 while release 1.2 handed off route-13 with eco-1 on top.
     - medium
     - Both are renewed for the released build.
     - The integration notes and hold closure report of route-16.
   * - Q2
     - The released function lived only in ``eco/*.patch`` applied to a copy,
       so a new build of all layers from ``rtl/`` dropped the flag.
     - high
     - The patches are folded into ``rtl/scan_unit.v`` and the model, the
       locked testbench is release 1.2's with ``+test=stall``, and release 1.2
       is built from its commit (README).
     - Sign-off ``lock``, ``design``, ``bench`` (stall included), ``rtl`` and
       ``equiv`` on route-16, and ``make check-xstate``.
   * - Q3
     - Route-13's global routes put 92 buffers in front of branches, 69 of
       them buf_16 on the ten free roots (up to 11 on one), and clock power
       was 21.8 of 59.9 mW over the whole run.
     - medium
     - Branches matched by construction: free groups behind held gates,
       late taps, buf_2 chains, clock cells sized before balancing.
     - Route-16's power table and clock tables.
   * - Q4
     - Three control mutants survive since release 1.0. An extra bench does
       not count at a release, and the main bench is locked during this job.
     - low
     - A bench job after release 1.3, with the bench unlocked.
     - Open. Release 1.3's draw adds two survivors (S2), listed there.
   * - R1
     - Sign-off averaged power over the whole workload run, 72% of which is
       scan with the link idle, so the SRAMs showed 3.9 mW where four updates
       a cycle cost about 30 mW, and a goal could be met by savings that do
       not exist in use.
     - high
     - ``[power]`` window over the steady pass (3,110 to 11,980 ns), route-13
       measured again there as the baseline (92.304 mW), and the whole run held
       to route-13's 59.906 mW by its own configuration.
     - Sign-off ``power`` and ``goals`` of both configurations on route-16.
   * - R2
     - Sizing clock cells after balancing would break the insertion and skew
       aims, which route-13 met with 0.049 and 0.039 ns to spare.
     - high
     - Clock cells are sized in the clock stage before balancing, the SRAM
       lead and the root delays, bounded by a slew and by each branch's
       mean, latest sink and spread before sizing.
     - ``make check-clocks`` on route-16, and the stage's sizing table.
   * - R3
     - After new clock gating, ``equiv`` and ``rtl`` compare against the gated
       RTL, so they cannot show that gating left function unchanged.
     - high
     - The RTL with the flag and without the new gates is synthesised with
       the flow's settings (``make equiv-ungated``), and sign-off's
       ``equiv`` takes that netlist as its reference against route-16.
     - ``make equiv-ungated``, kept in route-16's record.
   * - R4
     - The plan counted 2.5 mW for the delay buffers, where the 23 in front of
       gates are buf_2 (about 2.0 mW in all, 1.8 mW net), and matched cells
       alone leave free roots 2, 4, 7 and 8 short by 0.55 to 0.72 ns.
     - low
     - The plan states the measured 1.86 mW, and late taps and chains of the
       tree's own sizes make up the rest, with branch means at fast too.
     - Route-16's power table and branch tables.
   * - S1
     - RTL change: the result-stall flag (release 1.2's function) moves from
       patches into ``scan_unit``.
     - high
     - As Q2.
     - As Q2.
   * - S2
     - RTL change: free registers that never change in the steady window
       (the settings pending and active copies, each FIFO word, each bank's
       early counts and clear sweep, about 2,040 flops) took about half of
       the register clock-pin transitions and 11.6 mW of register power in
       route-13.
     - medium
     - Clock gates of the existing kind, each enabled by reset and by exactly
       the conditions in which its registers can change, with ``scan_en``
       forcing it on: ``pending_gate`` and ``active_gate`` in ``config``, one
       per word in ``result_fifo``, ``count_gate`` in each ``bank_update``.
     - Sign-off ``bench``, ``coverage`` and ``mutants``, ``make
       check-xstate``, ``make check-scan-shift``, ``make equiv-ungated``. The
       draw adds two survivors that cannot change function: ``write_accept``
       stuck at 1 in word 7's enable (only a free slot or the head already
       in ``res_data`` is rewritten) and an inverted ``sweep_addr[4]`` in
       bank 4 (the sweep still clears all 256 words). The locked bench does
       not catch them, and neither does it catch them on the RTL before the
       change.
   * - T1
     - Sized to the slew plan's 0.18 ns, every buffer below the trunk came
       down to buf_2 or buf_4 on long wires, and route-15's global routes
       spread clk_core's sinks over 0.676 ns with the SRAM lead at 0.03 to
       0.07 ns.
     - high
     - Only leaf buffers are sized, within a 0.10 ns edge, and a branch steps
       back up on its latest sink and spread as well as its mean.
     - Route-16's clock tables at global routing and after routing.
   * - T2
     - Leaves sized to the 0.18 ns edge came out 0.1 to 0.3 ns late on the
       routed wires, and route-15's setup fell to -0.392 ns after detailed
       routing, against -0.018 ns in route-13.
     - high
     - As T1.
     - Route-16's post-route rounds and sign-off ``slack``.
   * - T3
     - The tree builder drove the 16 leaf buffers of each count gate's branch
       from one root, and sign-off's ``electrical`` failed 12 clock pins over
       the fanout limit of 8 in route-15. A split slow leaf hung on the leaf
       buffer's input net could add to it.
     - high
     - The clock stage gives each clock net over 8 loads a level of buffers
       by location before sizing, and a split leaf hangs beside the leaf
       buffer only within 8 loads.
     - Sign-off ``electrical`` on route-16.
   * - T4
     - A split below a leaf adds a stage, and route-16's first finish had two
       count gate leaves split so in the post-route rounds, their sinks
       0.3 ns after their branch and clk_core's skew at 0.644 ns.
     - high
     - The post-route rounds size a slow leaf's buffer up before they split
       it, and the fanout fix (T3) leaves room for a split beside the leaf.
     - ``make check-clocks`` on route-16.
   * - T5
     - Power recovery took the settings fan-out buffers on the worst path to
       buf_1, and setup repair after it came back only to +0.24 ns in a
       trial of the clock stage.
     - medium
     - Cells within 1.0 ns of setup failure and the SRAM input drivers keep
       their sizes during recovery, and setup is repaired to the margin
       after it.
     - The clock stage's slack table in route-16's record.
   * - T6
     - The abstract's obstruction on each layer is the box of the layout's
       content, so a new build of every layer moves it: route-16's runs from
       x = 2.735 to 2092.465 um where release 1.2's ran from 0.335 to
       2092.945 um, while outline, pins, order and shapes stay.
     - low
     - None in this release. The new box lies inside the old one, so a top
       built on release 1.2's abstract stays legal.
     - ``make check-abstract``, which fails on ``abstract/obs`` and stays
       failed.

Release 1.4
-----------

Rows U1 to U7 come from a reading of release 1.3 (route-16) and rows V1 to V5
from a reading of the release 1.4 and 1.5 plans, both before any work on
them. U4 and U7 wait for the next full build, and V1 to V3 belong to release
1.5. Rows W1 to W5 are the five surviving mutants, one row each. Release 1.4
hands off route-16's layout, and run clean-10 is its release run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - The abstract's obstruction was the box of each layer's content, so
       every build moved it (route-16 against release 1.2: 2.735 to
       2,092.465 um against 0.335 to 2,092.945 um) and ``make signoff``
       ended non-zero on ``abstract/obs``.
     - medium
     - The views obstruct the whole outline on Metal1 to Metal5 and
       TopMetal1. The check holds pins, order and shapes to release 1.3's
       abstract and the obstruction to the outline.
     - ``make check-abstract`` on the release views, and its two bad cases
       (``make check-abstract-bad``).
   * - U2
     - Release 1.3's clean run built synthesis to placement and the clock
       stage onward at two earlier commits and then ran sign-off at the
       release commit without rebuilding, so the release commit itself was
       never built from nothing.
     - medium
     - One ``make signoff SIGNOFF_ARGS=--release`` from an empty ``build/``
       at the release commit.
     - Run clean-10.
   * - U3
     - clk_core met 2.089 ns insertion and 0.388 ns skew on the global routes
       and ended at 2.255 and 0.457 ns once routed, and three tools gave its
       skew as 0.492, 0.457 and 0.439 ns without saying what each counted.
     - medium
     - Each stage of the routed build measured alike, and the three figures
       reconciled by sink set and parasitics. The next full build acts on it
       (plan, section Release 1.4).
     - ``make clock-rounds``, run record clean-10, section Clock tree.
   * - U4
     - The settings' pending and active copies hang below two gates that
       share only a late tap, so their functional path carries about 1.1 ns
       of uncommon clock delay into hold (+0.069 ns, under the flow's
       0.08 ns margin), and hold-fix area rose from 1.33% to 1.53%.
     - medium
     - For the next full build: both gates' branches under one feed, and a
       scan order that keeps hops inside a branch where it can.
     - Open, next full build's hold table.
   * - U5
     - Five mutants survive (three since release 1.0, two in release 1.3's
       gate logic), each argued unobservable but neither caught nor proved.
     - low
     - A test for each where an input sequence reaches it, else its reason
       and a bounded proof (rows W1 to W5).
     - Sign-off ``mutants`` and ``make proofs``.
   * - U6
     - The kit's extra DRC rules had run on no release, and the stricter
       antenna deck had last run by hand on route-11.
     - medium
     - The extra rules run through sign-off's ``drc`` in a configuration of
       their own, and the stricter antenna deck is a make target with a bad
       case, both in ``make signoff``.
     - Runs extra-16, antenna-16 and clean-10.
   * - U7
     - The worst setup path has been the same since route-11: ``acc_pixel``
       through the per-pixel window lookup to ``map_valid``, 5.8 ns of logic
       in twelve levels, +0.318 ns at 144 MHz. A faster grade fails on it
       first.
     - medium
     - For release 1.5: the lookup split over two clk_core stages (V1).
     - Open, release 1.5.
   * - V1
     - Moving the window lookup to the clk_tdc side gains nothing, because
       the rate converter loads half a clk_tdc cycle after the link register,
       and a full cycle there costs two clk_core cycles more than lanes 4 to
       7 may take. A lookup ahead of the marker's decode would also bin the
       rest of a start marker's word with the old windows.
     - high
     - For release 1.5: the lookup stays in the clk_core pipeline over two
       stages, which brings lanes 4 to 7 to exactly 10 cycles.
     - Open, release 1.5 (``settings`` case and the latency runs).
   * - V2
     - At 160 MHz every clk_core path loses 0.673 ns, so every endpoint that
       power recovery left between +0.30 and +0.673 ns fails, the same-word
       loop among them (about -0.33 ns), and the SRAM read leaves about
       0.3 ns before the capture flop's setup.
     - high
     - For release 1.5: a trial through placement at 160 MHz that lists
       every endpoint under +0.673 ns by class first; the loop's increment
       computed ahead and selected late; the SRAM clock lead raised to what
       the capture needs.
     - Open, release 1.5.
   * - V3
     - The crossings are bounded at 6.9 ns, longer than a 6.25 ns clk_core
       period, so two Gray pointer steps on consecutive edges could be
       sampled as a wrong code and the fill level overstated.
     - high
     - For release 1.5: its constraints bound the crossings at 6.0 ns, and
       its limits set ``max_delay_ns`` to 6.0.
     - Open, release 1.5.
   * - V4
     - A release run over 10,000 cells leaves the extra DRC rules out, so a
       GDS repaired for them would be checked by the main rules alone.
     - medium
     - The extra rules run in their own configuration, which ``make
       signoff`` runs too. They marked nothing on route-16, so no repair
       stage was needed.
     - Runs extra-16 and clean-10.
   * - V5
     - The power window was fixed in nanoseconds, and the steady pass moves
       with the clock period, so at 6.25 ns about 13% of the window would
       fall in drain and scan.
     - medium
     - The workload run prints its steady pass's start and end as figures,
       and the block's power window names them.
     - Sign-off ``power`` in run clean-10.
   * - W1
     - Mutant: ``write_accept`` stuck at 1 in the enable of ``result_fifo``'s
       word 7 gate. With ``clk_rd`` slow or stopped, the reader takes word 6
       with nothing behind it, the scan fills the FIFO from word 7, and word 7
       is rewritten with the waiting record before it is read.
     - medium
     - The interface allows any ``clk_rd`` up to 100 MHz and a stopped one,
       and ``stall`` stops it in exactly that state.
     - Sign-off ``mutants`` (caught by ``+test=stall``).
   * - W2
     - Mutant: ``sweep_addr[4]`` of bank 4 inverted. The sweep clears all
       256 words in another order and ends on the same edge, and only an op
       in the first cycle after it could see the order.
     - low
     - None needed: no op comes that early.
     - ``make proofs`` (bank unit, proved unbounded under that assumption).
   * - W3
     - Mutant: ``bin_count[6]`` forced on the hold path of ``scan_unit``,
       read only inside an unbroken block of valid bins.
     - low
     - None needed.
     - ``make proofs`` (scan unit, proved unbounded from reset alone).
   * - W4
     - Mutant: bit 1 of ``wreq_hold`` stuck at 1. The write side's flush
       after a core reset ends two clk_core cycles early; at the ports only
       the time of a record under a read clock below about 3 MHz moves, with
       the same data, and the interface bounds a flush only from above.
     - low
     - None in this release. The hold guards against skew between the
       synchroniser bits, which a zero-delay simulation does not show.
     - Open: ``make proof-94`` finds the unit's ``wr_space`` differing, so
       no proof stands, and no specified port behaviour catches it.
   * - W5
     - Mutant: slot 0 against the first arrival stuck at 1 in bank 6 of
       ``bank_xbar``, which matters only when a stored head is not popped.
     - low
     - None needed: a bank pops its head whenever it holds one.
     - ``make proofs`` (crossbar unit, proved unbounded under that
       assumption).

After release 1.4
-----------------

Row X1 is a fault found in an RTL simulation of scan shift after release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - The rate converter's assertion on the link phase assumed function
       mode. One test clock on all three clock ports toggles the phase at
       every core edge, so a chip-level RTL simulation of a scan load
       stopped inside the block at the third test clock edge.
     - medium
     - ``rate_conv`` takes ``scan_en`` and checks only in function mode, once
       the reset has acted after a shift. The SRAM wrapper's address
       assertion holds in every mode. No cell changes (run shift-16).
     - The bench run ``shift``, which fails on the RTL before the fix with
       ``rate_conv.v:57: Assertion failed``.

