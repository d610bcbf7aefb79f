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
