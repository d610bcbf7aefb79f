=================
hist_engine plan
=================

``hist_engine`` is the photon-counting histogram engine of a stacked SPAD lidar
sensor. It takes timestamps from eight TDC lanes, counts them into 32 per-pixel
histograms of 128 bins held in eight two-port SRAMs, and at the end of every
pass scans each histogram for its return peak and sends one 64-bit record per
pixel. The block is flat, in IHP SG13G2, runs its core at 144 MHz and has about
31,000 cells and eight ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros as placed.
Four copies tile under the pixel array, one per 32 macro-pixels.

This plan is the specification of the block, with its floorplan and clocking.
What is seen at the ports, and the outcome wherever requests meet, is specified
in the interface document. Figures marked as estimates come from hand arithmetic
on the kit's Liberty and LEF data and will be replaced by measured ones.


Function
========

Timestamps arrive on eight lanes per ``clk_tdc`` cycle. A rate converter turns
each link word into two groups of four lanes on ``clk_core``. A configuration
stage decodes the in-band packets, runs the pass sequence and lets timestamps
through only while a pass accumulates. The bin mapper looks up the pixel's
window and forms a bin, the crossbar steers each hit to one of eight bank
queues, and each bank pipeline does a read, a saturating increment and a write.
At the end of a pass the scan unit reads and clears every bin, applies the
Coates pileup correction and a five-tap matched filter, picks the peak, sets the
next window and writes one record per pixel and a trailer into a dual-clock
FIFO, which the output packer drains on ``clk_rd``. A separate two-stage
through-bus passes the array's intensity readout to the packer.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 16 66

   * - unit
     - clock
     - job
   * - ``link_rx``
     - clk_tdc
     - registers the eight lanes at the pins and toggles a phase flop every cycle
   * - ``rate_conv``
     - clk_core
     - loads the link word at the core edge in the middle of the clk_tdc cycle,
       then issues lanes 0-3 and lanes 4-7 on two consecutive edges
   * - ``config``
     - clk_core
     - decodes packets, holds the pending and active settings and the window
       table, runs the pass sequence, counts dead time
   * - ``bin_mapper``
     - clk_core
     - window lookup, bin, early-hit flag and range check for four lanes
   * - ``bank_xbar``
     - clk_core
     - steers four lanes to eight bank queues of ``QUEUE_DEPTH`` entries and
       counts drops
   * - ``bank_update`` (x8)
     - clk_core, gated
     - read, saturating increment and write with same-word bypass, the scan's
       read-and-clear, the clear sweep, the early counts
   * - ``scan_unit``
     - clk_core, gated
     - bin sequencer, Coates correction, filter, peak pick, next window, records
   * - ``result_fifo``
     - clk_core to clk_rd
     - 8 x 64-bit FIFO with Gray pointers, registered port and fill level
   * - ``thru_pipe``
     - clk_rd
     - two register stages on the 129-bit through-bus

Special cells sit behind wrappers: ``bank_ram`` (the SRAM), ``clock_gate``
(``sg13g2_slgcp_1``), ``sync_2ff`` and ``reset_sync``. The SRAM's port A only
reads and port B only writes. ``A_DLY`` and ``B_DLY`` are tied to 1, ``A_BM``
and ``B_BM`` to all ones, ``A_WEN`` and ``B_REN`` to 0, and every BIST input to
0.

The block counts four timestamps per ``clk_core`` cycle when they go to four
different banks, which is 576 M timestamps/s. Each further hit on one bank in
the same cycle costs that bank a cycle. The workload run of the testbench
reports the rate as ``FIGURE updates_per_kcycle N``, counted over a steady window
of at least 1,000 cycles in which every lane slot carries a timestamp and the
four timestamps of each cycle go to distinct banks. The goal is at least 4,000
with no drop. The same run reports the drop rate under uniformly random bins.

``QUEUE_DEPTH`` sizes the bank queues and may be set from 2 to 8. It moves the
cell count more than any other choice. The plan estimated about 21,000 cells
after synthesis at depth 4, growing to about 31,000 once placed and repaired.
The first placements counted 32,172 cells at depth 4, 31,115 at depth 3 and
30,449 at depth 2 (runs place-d4, place-d3 and place-d2), so the default is 3,
the depth nearest the planned size. The estimate below is the plan's.

.. list-table:: Cell estimate after synthesis
   :header-rows: 1
   :widths: 60 40

   * - unit
     - cells
   * - ``scan_unit``
     - 6,000
   * - bank pipelines
     - 4,800
   * - ``bank_xbar`` at depth 4
     - 3,000
   * - ``bin_mapper``
     - 2,000
   * - ``config``
     - 1,500
   * - ``result_fifo``
     - 1,300
   * - early counts
     - 1,200
   * - ``link_rx`` and ``rate_conv``
     - 700
   * - ``thru_pipe``
     - 270
   * - total
     - about 21,000


Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 24 12 30 10 10

   * - clock
     - ports
     - period
     - source
     - setup uncertainty
     - hold uncertainty
   * - ``clk_core``
     - ``clk_core``
     - 6.944 ns
     - sensor clock generator
     - 0.208 ns
     - 0.05 ns
   * - ``clk_tdc``
     - ``clk_tdc``
     - 13.888 ns
     - same generator, divided by two, rising edges aligned with clk_core
     - 0.417 ns
     - 0.05 ns
   * - ``clk_rd``
     - ``clk_rd``
     - 10.0 ns
     - output packer, asynchronous to the other two
     - 0.300 ns
     - 0.05 ns
   * - ``scan_clk``
     - ``clk_core``, ``clk_tdc``, ``clk_rd``
     - 40.0 ns
     - the chip's test clock, shift only
     - 1.200 ns
     - 0.05 ns

Setup uncertainty is 3% of the period. Every rising edge of ``clk_tdc`` falls on
a rising edge of ``clk_core``, and paths between the two are timed both ways.
``clk_rd`` is asynchronous to both, and every path between it and ``clk_core``
is a listed crossing.

Two modes are signed off. In ``func``, ``scan_en`` is 0 and the three functional
clocks run. In ``shift``, ``scan_en`` is 1 and the chip drives the one
test clock into all three clock ports, so the SDC defines ``scan_clk`` on those
three ports and no other clock. The block has no clock mux and no capture mode
of its own.

.. list-table:: Timing exceptions
   :header-rows: 1
   :widths: 34 40 26

   * - paths
     - exception
     - reason
   * - ``link_rx`` word to the ``rate_conv`` holding register
     - ``set_multicycle_path -hold`` of one clk_core cycle
     - the register loads only at mid-cycle edges, checked by an assertion in
       ``rate_conv``
   * - Gray write pointer, Gray read pointer, ``wreq``, ``wack``, ``rreq``,
       ``rack``, FIFO storage words into ``res_data``
     - ``set_max_delay -ignore_clock_latency 6.9`` and ``set_false_path -hold``
     - asynchronous crossings, bounded below the shorter period so a Gray
       pointer never shows two steps at one sampling edge
   * - raw reset ports to the first ``reset_sync`` stage
     - ``set_max_delay -ignore_clock_latency`` of its own clock's period and
       ``set_false_path -hold``
     - asynchronous inputs that the synchroniser samples
   * - ``scan_en``
     - ``set_case_analysis`` 0 in ``func``, 1 in ``shift``
     - static in each mode

The phase flop of ``link_rx`` into its sampler in ``rate_conv`` keeps its real
same-edge hold check. It is the only clk_tdc to clk_core path that does.


Resets
======

Each domain has its own active-low reset port: ``rst_core_n``, ``rst_tdc_n`` and
``rst_rd_n``. Each goes through a ``reset_sync``, a two-flop synchroniser with no
asynchronous clear. The raw reset drives the D input of the first stage, and the
output is ``rst_sync_n = stage2 | scan_en``, so a reset never acts during shift.
No flop in the block has an asynchronous clear. Every flop that needs a reset
is cleared synchronously from its own domain's ``rst_sync_n``, and data-path
flops that need none have none. Clock gates are forced open while their
domain's ``rst_sync_n`` is low (enable OR NOT ``rst_sync_n``), so the clear
reaches the gated flops too.

Assertion is synchronised as well as release. We do this because an
asynchronous clear changes a flop between clock edges, so the core could sample
a half-cleared link register and the result port could change inside its output
window. Both assertion and release take effect at the third rising edge of the
domain's clock after the raw edge, which is two edges through the synchroniser
and then the clearing edge. A raw edge that misses the first stage's setup window takes one
edge more.

.. list-table:: What each reset alone does
   :header-rows: 1
   :widths: 14 56 30

   * - reset
     - clears
     - left alone
   * - ``rst_tdc_n``
     - the eight link valid bits and the phase flop, at a clk_tdc edge
     - link data bits, every clk_core and clk_rd flop
   * - ``rst_core_n``
     - ``rate_conv`` (it then takes no word until it has seen the phase flop
       change), ``config`` (both settings copies to their reset values, state
       CLEAR), mapper and queue valids, drop and dead-time counters, the pass
       number, the bank
       pipelines (which run the 256-cycle clear sweep after release and clear
       the early counts), the scan unit, and the FIFO write-side handshake
       (``wreq`` to 1, ``wack`` to 0), which starts a core-initiated flush
     - the FIFO write pointer and storage, everything on clk_tdc and clk_rd
   * - ``rst_rd_n``
     - ``thru_pipe`` valids, ``res_valid``, ``res_data``, ``res_level``,
       the detached flag, the FIFO read-side handshake (``rreq`` to 1,
       ``rack`` to 0), which starts a read-initiated flush
     - the FIFO read pointer, ``thru_pipe`` data bits, everything on clk_core
       and clk_tdc

Neither FIFO pointer is cleared by a reset. The flush handshake clears both in
an order that keeps the Gray crossing safe (see `Result FIFO`_). The link word
stays whole across ``rst_tdc_n`` because the valid bits clear at a clk_tdc
edge, and ``rate_conv`` loads only at mid-cycle edges, so the core sees either a
whole word or a word with no valid lane.

Minimum length
--------------

Each raw reset must stay low across at least four rising edges of its own
clock, with that clock running:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - reset
     - clock
     - minimum low time
   * - ``rst_core_n``
     - clk_core, 6.944 ns
     - 4 x 6.944 = 27.8 ns
   * - ``rst_tdc_n``
     - clk_tdc, 13.888 ns
     - 4 x 13.888 = 55.6 ns
   * - ``rst_rd_n``
     - clk_rd, 10.0 ns
     - 4 x 10.0 = 40.0 ns

The count comes from the synchroniser. The first edge after an asynchronous raw
edge may not capture it, the next one surely does, the edge after that moves
the low through the second stage, and the fourth is the clearing edge. Holding
the raw reset low until that edge means the clear has happened before a release
enters the synchroniser, whichever edge caught the assertion. Every pipeline is
cleared at that single edge. The clear sweep (256 clk_core cycles) and the
FIFO flush handshake start from the reset values and finish by themselves after
release, so neither lengthens the reset. While the flush runs the write side
reports no space and the read side presents no new record.

A flush takes four synchroniser crossings one after another, and the side that
was reset holds its request two cycles more (see `Flush handshakes`_). It is
done within 9 cycles of that side's clock plus 8 of the other side's after the
edge where the release acts, or 7 plus 6 when no crossing misses its setup
window. A stopped clock holds it.


Link packets
============

Lane ``i`` occupies ``tdc_valid[i]``, ``tdc_type[i]``, ``tdc_pixel[5i+4:5i]`` and
``tdc_code[12i+11:12i]``. Inside the block a lane is a 19-bit word, and the
link word holds lane ``i`` at bits ``[19i+18:19i]``.

.. list-table:: Lane word
   :header-rows: 1
   :widths: 16 12 72

   * - bits
     - field
     - meaning
   * - [18]
     - valid
     - the lane carries a packet
   * - [17]
     - type
     - 0 = timestamp, 1 = configuration packet
   * - [16:12]
     - pixel
     - pixel 0 to 31, or packet payload
   * - [11:0]
     - code
     - TDC code 0 to 4095, or opcode and payload

A configuration packet carries its opcode in ``code[11:10]``.

.. list-table:: Configuration packets
   :header-rows: 1
   :widths: 10 18 72

   * - opcode
     - name
     - fields
   * - 00
     - marker
     - laser-cycle marker, every other bit ignored
   * - 01
     - setting
     - select = ``pixel[4:3]``, 13-bit value = ``{pixel[2:0], code[9:0]}``
   * - 10
     - coarse window
     - ``pixel`` = target pixel, ``code[9:0]`` ignored
   * - 11
     - zoom window
     - ``pixel`` = target pixel, start = the staged zoom start, clamped to 3968

.. list-table:: Setting selects
   :header-rows: 1
   :widths: 10 34 14 14 28

   * - select
     - setting
     - width
     - reset value
     - copies
   * - 0
     - N, laser cycles per pass (0 acts as 1)
     - 13
     - 16
     - pending and active
   * - 1
     - coarse threshold
     - 13
     - 4096
     - pending and active
   * - 2
     - zoom threshold
     - 13
     - 1024
     - pending and active
   * - 3
     - staged zoom start (``value[11:0]``, ``value[12]`` ignored)
     - 12
     - 0
     - one register

The window table holds a kind (coarse or zoom) and a 12-bit start for each of
the 32 pixels, in a pending and an active copy. At reset every window is coarse
with start 0. A coarse window write sets kind coarse and start 0. A zoom window
write sets kind zoom and the start from the staged register as it stands when
the packet is applied. There are two thresholds because a return that fills one
coarse bin spreads over several one-code zoom bins, so its filter output in a
zoom pass is several times smaller. With one threshold set for the coarse pass,
the zoom pass misses the peak, the next pass falls back to coarse, and the pixel
keeps alternating between the two.


Pipeline and bin latency
========================

Latency is counted from the clk_tdc edge L0 at which ``link_rx`` captures the
word. L0 is also a clk_core edge, and the later edges are clk_core edges.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - edge
     - stage
   * - L0
     - ``link_rx`` register
   * - C1 = L0 + 1
     - ``rate_conv`` holding register (the mid edge)
   * - C2, C3
     - ``rate_conv`` output register, lanes 0-3 at C2, lanes 4-7 at C3
   * - C4 (lanes 4-7)
     - ``config``: markers counted, packets decoded, timestamps accepted or
       counted dead, state machine, activation of pending settings
   * - C5
     - ``bin_mapper`` register: lookup in the active table (already updated at
       C4 if this cycle carried a start marker), bin, early flag, range check
   * - C6
     - ``bank_xbar``: entry written into its bank queue or dropped
   * - C7 = E0
     - queue head issued to SRAM port A
   * - C8 = E1
     - ``DOUT`` captured in ``rdata``
   * - C9 = E2
     - word written on port B, ``wdata1`` captured

Without contention lanes 4-7 reach the write edge 9 clk_core cycles after L0 and
lanes 0-3 after 8. The limit is 10. Between link words the output register of
``rate_conv`` carries valid 0.

``rate_conv`` samples the link phase flop at every core edge. After reset its
sampler is invalid until it has been loaded once, and the mid-edge indicator is
``armed & (phase != phase_s)``, which is true exactly at the core edges in the
middle of a clk_tdc cycle. The holding register loads only when it is true, so
it never loads at the edge where the link register changes.


Pass sequence
=============

After ``rst_core_n`` every bank clears its 256 words. Then passes run. The
engine waits for a marker, accumulates N laser cycles, drains its queues and pipelines,
scans, and waits for the next marker. The four lanes of a cycle are processed in
lane order. Note that lanes 0-3 and lanes 4-7 of one link word reach ``config``
in two consecutive cycles, so "the same cycle" below means one group of four.

.. list-table:: States
   :header-rows: 1
   :widths: 12 44 44

   * - state
     - left when
     - markers and timestamps
   * - CLEAR
     - every bank's clear sweep is done (entered on ``rst_core_n``)
     - markers ignored, timestamps counted dead
   * - IDLE
     - the first marker (the start marker) arrives
     - timestamps counted dead
   * - ACCUM
     - the marker count reaches max(N, 1)
     - markers counted, timestamps accepted
   * - DRAIN
     - mapper stage, every bank queue and every bank pipeline are empty
       (``scan_start`` pulse)
     - markers ignored, timestamps counted dead
   * - SCAN
     - the scan unit reports done, at the edge after the one that writes the
       trailer into the FIFO
     - markers ignored, timestamps counted dead

The start marker copies the whole pending settings copy into the active copy,
as the pending copy stood at the start of its cycle. It also clears the
host-written flags and the per-bank drop counters and sets the marker count to
0. Lanes after it in the same cycle are in ACCUM, so a second marker in that
cycle already counts. In ACCUM each marker adds one to the marker count, and the
marker that brings it to max(N, 1) ends the pass. Lanes after the end marker in
its cycle are dead. A pass therefore covers exactly N laser cycles, from the
start marker to the end marker.

A valid timestamp is accepted when it lies after the start marker and before the
end marker in lane order. Every other valid timestamp is discarded and counted
in the dead-time counter, which is 16 bits and saturates. The trailer takes the
counter's value, and the counter restarts from the discards of that same cycle.

Configuration packets (opcodes 01, 10 and 11) are applied to the pending copy
at the end of their cycle in lane order, so a later lane wins. They are applied
in every state, CLEAR included, and a packet in the start marker's cycle lands
in the pending copy after the copy was taken. A host window write sets that
pixel's host-written flag. The scan writes its next windows into the pending
copy too, except for a pixel whose flag is set, so within a pass the host's
window wins whether it came before or after the scan's.


Binning and memory map
======================

For an accepted lane with pixel ``p`` and code ``c`` the active window of ``p``
decides the bin:

* coarse: bin = ``c >> 5``, always in range.
* zoom: if ``c < start`` it is an early hit of pixel ``p``. Otherwise, if
  ``c - start < 128``, bin = ``c - start``. Otherwise the hit is discarded and
  counted nowhere.

Early hits count because Coates needs every detection ahead of the first bin.

.. list-table:: Memory map
   :header-rows: 1
   :widths: 24 76

   * - item
     - location
   * - bin ``b`` (7 bits) of pixel ``p``
     - bank ``b[2:0] ^ p[2:0]``, word ``{p, b[6:4]}``, half ``b[3]``
       (0 = bits [15:0], 1 = bits [31:16])
   * - early count of pixel ``p``
     - bank ``p[2:0]``, early register ``p[4:3]`` (a 16-bit register beside the
       pipeline, no SRAM access)

Eight 256 x 32 macros hold 32 pixels x 128 bins x 16 bits exactly. Bank ``k`` is
macro ``k``. As an example, bin 37 of pixel 9 has ``b = 0100101`` and
``p = 01001``, so it lives in bank ``101 ^ 001 = 4``, word ``01001010`` = 74,
lower half. Rotating the bank by the pixel's low bits spreads a return that all
pixels see in one coarse bin (a wall) over all eight banks.


Crossbar and bank pipeline
==========================

A queue entry is 10 bits, ``{early, half, addr[7:0]}``. For an early entry
``addr = {p, 3'b000}``.

Per bank and per cycle, let n be the occupancy before the edge. The cycle's
entries for this bank are taken in lane order while n plus the number taken is
below ``QUEUE_DEPTH``. The rest are dropped, and each drop adds one to the
bank's 16-bit saturating drop counter. A head issued at the same edge does not
make room for that edge's entries, and an entry written at edge t can be issued
at t+1 at the earliest, so n' = n - issued + taken. With depth 4 and four hits
on one bank in every cycle, the first cycle's four are kept, none of the
second's, and one per cycle after that.

Each bank does one operation per cycle, chosen in the order clear sweep, scan
read, queue head. A normal entry increments the addressed half of its word,
saturating at 65535. An early entry increments ``early[addr[7:6]]`` of its bank,
also saturating. A scan operation reads the word and writes 0. The sweep writes
0 to words 0 to 255 in the 256 cycles after ``rst_core_n`` is released.

.. list-table:: Bank pipeline
   :header-rows: 1
   :widths: 16 84

   * - edge
     - action
   * - E0
     - address on ``A_ADDR``, read issued
   * - E1
     - ``DOUT`` captured in ``rdata``, with no logic in front of it
   * - E1 to E2
     - select the source, increment the addressed half with saturation, merge
   * - E2
     - whole word written on port B, and also captured in ``wdata1``

A following operation on the same word reads stale data, so it takes its data
from the pipeline:

* at distance 1 it uses ``wdata1``.
* at distance 2 its port A read is not issued (``A_REN`` low when ``A_ADDR``
  equals the port B write address on that edge), and it uses ``wdata2``, the
  word written at the previous edge.
* distance 1 takes priority over distance 2.

The macro does not define what a port A read returns when port B writes the
same word on that edge, and the kit's model hides the case, so the read is
suppressed rather than used. The ``bank_ram`` wrapper asserts that port A never reads the
address that port B writes at the same edge. Scan reads and sweep writes use the
same slots, so the bypass covers them too.

Every bank has its own ``clock_gate``, enabled when the bank has a queue entry,
a scan request, a sweep, an operation in flight, an early clear, or is in reset.


Scan arithmetic
===============

``scan_start`` starts the scan. It walks pixels 0 to 31 in order and bins 0 to
127 of each at one bin per cycle. It reads each word once, for bins ``b`` and
``b + 8``, and keeps the upper half for eight cycles, so each bank gives the
scan one slot in sixteen. Every read clears the word. E is the early count of
the pixel if its active window is zoom and 0 otherwise, and the early count is
cleared when read in either case. A full scan takes about 4,200 clk_core cycles
(29 us) when the packer keeps up.

All arithmetic is on integers, and the Python model matches it bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - quantity
     - width
     - rule
   * - h_i
     - 16
     - bin i of the pixel as read
   * - S_i
     - 23
     - S_0 = 0, S_(i+1) = S_i + h_i, full precision
   * - D_i
     - 25, signed
     - N - E - S_i, with N the active N (0 taken as 1)
   * - q_i
     - 12
     - 4095 if D_i <= 0 or h_i >= D_i, else floor(h_i x 4096 / D_i)
   * - r_i
     - 15
     - q_i + T[q_i >> 6]
   * - F_i
     - 18
     - r_(i-2) + 2 r_(i-1) + 4 r_i + 2 r_(i+1) + r_(i+2), with r = 0 outside
       bins 0 to 127
   * - total
     - 16
     - min(65535, S_128)

D_i is the number of laser cycles in which the pixel could still detect a photon
at bin i, and r_i is ``-ln(1 - h_i / D_i)`` in units of 1/4096. The quotient is
exact. When a division is needed, 0 < D_i <= 8191 and h_i < D_i, so a 25-bit
dividend ``h_i x 4096`` and a 13-bit divisor give 12 quotient bits. We compute
it with a pipelined restoring divider, one quotient bit per stage, so the scan
still takes one bin per cycle. The widths cover the extremes. S_128 is at most
128 x 65535 = 8,388,480, r is at most 4095 + 15810 = 19905, and F is at most
10 x 19905 = 199,050.

Logarithm table
---------------

T holds the part of ``-ln(1 - x)`` that is not linear, sampled at the middle of
each 64-code segment of q::

    T[k] = floor(4096 * (-ln(1 - x_k) - x_k) + 0.5),  x_k = (64k + 32) / 4096,  k = 0..63

The 64 values below follow from that formula. They were computed with this
snippet:

.. code-block:: python

   import math
   T = [math.floor(4096 * (-math.log(1 - (64 * k + 32) / 4096)
                          - (64 * k + 32) / 4096) + 0.5) for k in range(64)]

The closest any entry comes to a rounding tie is 0.005 (k = 30 and k = 54), so
double precision gives the exact table.

Row k0 of the table holds T[k0] to T[k0 + 7].

=====  =====  =====  =====  =====  =====  =====  =====  =====
k0     +0     +1     +2     +3     +4     +5     +6     +7
=====  =====  =====  =====  =====  =====  =====  =====  =====
0      0      1      3      6      11     16     23     31
8      40     50     62     75     90     106    124    144
16     165    188    213    240    270    301    334    370
24     409    450    493    540    590    643    699    760
32     824    892    964    1042   1124   1212   1305   1405
40     1512   1626   1748   1879   2020   2172   2335   2512
48     2704   2913   3142   3393   3671   3980   4325   4717
56     5166   5688   6308   7066   8031   9346   11374  15810
=====  =====  =====  =====  =====  =====  =====  =====  =====

Peak and next window
--------------------

The threshold ``thr`` is the active coarse threshold for a coarse window and the
active zoom threshold for a zoom window. A peak is found when the largest F_i is
at least ``32 x thr``, and the peak bin is the first i at which F is largest.

* peak code = ``32 i + 16`` for a coarse window, ``start + i`` for a zoom window.
* amplitude = ``F_max[17:2]`` when found, 0 otherwise.
* next window: when found, zoom with start = clamp(peak code - 64, 0, 3968),
  otherwise coarse.

The next window goes into the pending copy unless the host wrote that pixel in
this pass. For example, a coarse peak at bin 37 gives peak code 1200 and a zoom
window from 1136 to 1263 for the next pass. A zoom peak at i = 70 in that
window gives peak code 1206 and the start 1142.

A pixel's reads start only when the FIFO's write-side space minus the records
already in flight in the scan is above zero, so the scan waits while the FIFO is
full and loses no record except to ``rst_rd_n``.


Records
=======

Each pass sends 33 records of 64 bits, one per pixel in pixel order and then a
trailer. Bit 63 tells them apart.

.. list-table:: Pixel record
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [63]
     - 0
   * - [62:58]
     - pixel
   * - [57]
     - window kind of this pass (0 coarse, 1 zoom)
   * - [56]
     - peak found
   * - [55:44]
     - peak code (0 if not found)
   * - [43:28]
     - amplitude (0 if not found)
   * - [27:12]
     - total count, min(65535, S_128)
   * - [11:0]
     - window start (0 for coarse)

.. list-table:: Trailer
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [63]
     - 1
   * - [62:48]
     - pass number, 0 for the first pass after ``rst_core_n``, plus 1 per
       trailer, wrapping at 15 bits
   * - [47:32]
     - drops of this pass, the sum of the eight bank drop counters, saturating
       at 65535
   * - [31:16]
     - dead-time count
   * - [15]
     - result stall, 1 when the readout held the scan back in this pass
       (release 1.2, see below)
   * - [14:13]
     - 0
   * - [12:0]
     - active N as stored (0 stays 0)

Result stall is release 1.2's change, made on the routed layout with spare cells
(see Release 1.2 below). The design that make builds without the change gives 0
in bit 15, as every trailer did before. The flag is set in a cycle in which a
pixel is ready to start and waits only for FIFO credit (``active``,
``prepared``, bins free, ``item`` below 32, ``credit`` low), or in which the
complete trailer waits for its FIFO entry (``trailer_wait`` high,
``trailer_reserved`` low). The trailer takes it when it is loaded into
``fifo_wr_data``, and that load clears it. ``rst_core_n`` clears it too.

The early reservation of the trailer's entry does not count. It is made while
pixels 30 and 31 are in flight, about 145 cycles before the trailer exists, so
waiting for it there delays nothing. Every wait that does count delays the
trailer by its length, since a late pixel start moves every later bin. The flag
therefore says whether the trailer was written later than it would have been
with a reader that is always ready.


Result FIFO
===========

``result_fifo`` holds 8 records of 64 bits in plain flops without reset. The
write side on clk_core and the read side on clk_rd each keep a 4-bit binary
pointer and a registered 4-bit Gray copy, which crosses through ``sync_2ff``.
The write side's space is ``8 - (wptr - rptr_synced)`` and a record is written
when the scan asks and the space is above zero. The read side registers
``res_valid``, ``res_data`` and ``res_level``, and ``rptr`` points at the
presented record while ``res_valid`` is high.

At each clk_rd edge:

* a pop is ``res_valid & res_ready``. A normal pop advances ``rptr``. A pop of a
  detached record clears ``res_valid`` and the detached flag and leaves
  ``rptr`` alone.
* when the read side is not flushing, ``res_valid`` is low or a pop happens, and
  the synchronised write pointer differs from the read pointer after the pop,
  ``res_data`` loads ``mem[rptr']`` and ``res_valid`` goes high. A pop with
  nothing to load clears ``res_valid``.
* ``res_level`` loads the synchronised write pointer minus the read pointer
  after this edge's pop, or 0 while flushing.

``res_level`` thus counts the presented record and those behind it, and since
the write pointer it sees is never ahead of the real one, it never overstates.
No path runs from ``res_ready`` to an output port.

Flush handshakes
----------------

A reset of either side empties the FIFO through a handshake, and the pointers
are cleared only inside it. Clearing the write pointer directly would make its
Gray copy jump several bits at once, and the read side could sample a code that
was never written. The core side has ``wreq`` (reset value 1) and ``wack``, the
read side ``rreq`` (reset value 1) and ``rack``, and each crosses through
``sync_2ff``.

Core-initiated, after ``rst_core_n``:

1. The read side sees ``wreq``. It sets ``rptr`` to 0 and ``rack`` to 1, marks a
   presented record as detached, and ignores the synchronised write pointer
   from now on.
2. The core sees ``rack``. It sets ``wptr`` to 0, holds ``wreq`` two more cycles
   and drops it.
3. The read side sees ``wreq`` low and drops ``rack``.
4. The core sees ``rack`` low and the flush is done.

Read-initiated, after ``rst_rd_n``:

1. The core sees ``rreq``. It sets ``wptr`` to 0 and ``wack`` to 1, ignores the
   synchronised read pointer and reports no space.
2. The read side sees ``wack``. It sets ``rptr`` to 0, holds ``rreq`` two more
   cycles and drops it.
3. The core sees ``rreq`` low and drops ``wack``.
4. The read side sees ``wack`` low and the flush is done.

The write side reports no space while ``wreq``, ``wack``, the synchronised
``rreq`` or the synchronised ``rack`` is high. The read side is flushing, loads
no new record and shows ``res_level`` 0 while ``rreq``, ``rack``, the
synchronised ``wreq`` or the synchronised ``wack`` is high.

A record on the port when ``rst_core_n`` arrives stays there until
``res_ready`` takes it, because the port registers belong to ``rst_rd_n`` alone.
Without the detached flag, taking it would move ``rptr`` from 0 to 1 while
``wptr`` is 0, and ``res_level`` would read 15. The detached pop drops the
record without moving the pointer.


Through-bus
===========

``thru_pipe`` is two clk_rd register stages on ``{thru_in_valid,
thru_in_data}`` with no logic between them, so ``thru_out`` follows ``thru_in``
by exactly two clk_rd cycles. ``rst_rd_n`` clears the two valid bits and leaves
the data bits alone. Both stages sit by the south pins with the rest of the
clk_rd domain, and the wires from the north pins run down the spine.


Floorplan
=========

Outline
-------

Utilization is (standard cells + macros) / core area, as placed. The
requirements, section Floorplan, set it to 52% at an aspect ratio of 1.6:1 with
the long edges north and south. We derive the outline from the measured
placement at ``QUEUE_DEPTH`` 3 (run place-d3), and it stays fixed from here on
because the four engines tile under the array.

.. list-table:: Outline
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - standard cells as placed
     - 623,934 um2
   * - eight macros, 702.83 x 136.97 um each
     - 770,133 um2
   * - cells and macros
     - 1,394,067 um2
   * - core at 52%, 1,394,067 / 0.52
     - 2.681 mm2
   * - core with the die (core plus 10.08 um on every side) at 1.6:1
     - 2,077 x 1,291 um
   * - core on the site grid, 4,327 sites of 0.48 um by 341 rows of 3.78 um
     - 2,076.96 x 1,288.98 um
   * - die
     - 2,097.12 x 1,309.14 um

The plan first assumed 0.50 mm2 of standard cells and a core of about 1,980 x
1,235 um, and the design placed at 0.62 mm2.

Note that the floorplan tool starts the rows on a multiple of the row height
from the die origin. The first row therefore sits at y = 11.34 um instead of
10.08 um, only 340 rows fit, and the core as laid out is 2,076.96 x 1,285.20 um
(2.669 mm2). Run place-outline measured 52.2% on that core. All coordinates
below are die coordinates.

Macros and channels
-------------------

Two columns of four macros stand against the west and east core edges, in R0 and
MX only. Every signal pin of the macro is on Metal2 along one long edge, with the
data pins spread over the whole 703 um at about 21 um per bit and the address,
enable and clock pins near the middle. Each pair of macros faces one bank
channel with its pin edges, and the channel holds both banks' pipelines. Macro
RAM k is bank k. RAM0 and RAM4 stand against the north core edge, RAM3 and
RAM7 against the south edge, and the other four one channel width from them, so
the core height left over forms a single band across the middle.

.. list-table:: Macro placement (y of the lower edge, as placed)
   :header-rows: 1
   :widths: 20 14 16 50

   * - macros
     - orientation
     - y (um)
     - faces
   * - RAM0, RAM4
     - R0
     - 1,156.68
     - upper channel (banks 0, 1 and 4, 5), pins down
   * - RAM1, RAM5
     - MX
     - 892.08
     - upper channel, pins up
   * - RAM2, RAM6
     - R0
     - 275.94
     - lower channel (banks 2, 3 and 6, 7), pins down
   * - RAM3, RAM7
     - MX
     - 11.34
     - lower channel, pins up

The west column spans x = 10.08 to 712.91 and the east column x = 1,383.84 to
2,086.67. Every macro has a 10 um halo, which is a placement blockage with the
rows cut below it. The macros sit on row boundaries, and the inner ones are
rounded away from their channel, so each channel measures 127.63 um from pin
edge to pin edge against the 125 um set.

We size the channel from the trial synthesis. A bank has about 17,200 um2 of
cells, 2,900 um2 more once its flops are scan flops, and up to 1,700 um2 of
delay cells on its 52 driven SRAM pins. The two banks of a channel thus need
about 43,600 um2, which at 50% density over the 703 um macro edge asks for
124 um between the facing pin edges, and we set 125 um. In place-outline every
bank took 19,900 to 20,100 um2. Inside the halos the channel keeps 28 rows
(105.84 um), which the same 43,600 um2 would fill to about 59%. The bank queues
sit in the spine at the channel's mouth.

The channel height was checked again on the built layouts, counting the
cells whose centre lies in each channel against the rows inside the halos.

.. list-table:: Cell density by region (cell area over the free rows)
   :header-rows: 1
   :widths: 34 22 22 22

   * - region
     - route-5, placed
     - route-5, routed
     - route-7, placed
   * - upper channel, west and east
     - 51.6%, 52.1%
     - 58.8%, 59.6%
     - 50.0%, 52.1%
   * - lower channel, west and east
     - 48.7%, 50.6%
     - 54.4%, 57.3%
     - 51.7%, 48.5%
   * - spine
     - 56.0%
     - 59.2%
     - 55.8%

The channels are no denser than the spine at any stage, global routing had no
overflow at their mouths, and the SRAM interface cells now sit along the pin
edges (section SRAM pin edge below). A taller channel would only lower a
density that is already below the spine's, so the height stays at 125 um and
the inner macros stay where they are. The middle band keeps its blockage.

SRAM pin edge
~~~~~~~~~~~~~

Each bank's read-capture flops (``rdata``) and the cells that drive its SRAM
inputs (``wdata1``, the address and enable logic) are held at their own pins
during global placement, one row outside the halo, and legalised from there.
Left to the placer, the ``rdata`` flops of some banks sat 200 um from their
``DOUT`` pins and 26 SRAM pins needed a buffer after routing. With the pins
held, the distance from an SRAM pin to the cell that drives or reads it is
19.6 um on average and at most 66 um (a tie cell), against 41.4 um and 508 um
before (placed databases of route-7 and route-5).

Between RAM1 and RAM2 (and RAM5 and RAM6) the taller core leaves a band from
y = 412.91 to 892.08 um, which is 479 um high and holds 121 rows between the
halos. Outside the spine the band is blocked for placement, because cells
placed there drew bank nets and clock branches across the macros.

Spine
-----

The spine between the columns is 2,076.96 - 2 x 702.83 = 671.3 um wide. As
placed it is 670.93 um, because the east column is rounded to the site grid,
and 650.93 um between the halos. It carries the data flow from north to south.
``link_rx`` and ``rate_conv`` sit at the north pins, ``config``,
``bin_mapper`` and the bank queues between the two channel mouths,
``scan_unit`` below them, and ``result_fifo``, the clk_rd domain and
``thru_pipe`` at the south pins. The through-bus wires run straight down the
east half of the spine, so no signal has to cross an SRAM, which blocks Metal1
to Metal4.

::

          north: clocks, resets, tdc_*  |  thru_in_*
   +-------------------------------------------------------------------+
   | RAM0 R0, pins down   |  link_rx  rate_conv    | RAM4 R0           |
   |  channel banks 0, 1  |  queues 0,1 | 4,5      |  channel 4, 5     |
   | RAM1 MX, pins up     |                        | RAM5 MX           |
   |                                                                   |
   |       middle band      config  bin_mapper                         |
   |                        scan_unit                                  |
   |                                                                   |
   | RAM2 R0, pins down   |                        | RAM6 R0           |
   |  channel banks 2, 3  |  queues 2,3 | 6,7      |  channel 6, 7     |
   | RAM3 MX, pins up     |  result_fifo, clk_rd,  | RAM7 MX           |
   |                      |  thru_pipe             |                   |
   +-------------------------------------------------------------------+
     south: scan_*, then res_*, clk_rd, rst_rd_n  |  thru_out_*

Pins
----

Four copies of the block abut west to east under the array, so the west and
east edges carry no pin at all. Each group of pins is kept together in the
order listed, and buses are ordered from bit 0 up. The spine between the halos
is split at its middle (x = 1,048.38 um) into a west half for the clocks, the
TDC link, the scan ports and the result stream and an east half for the
through-bus.

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 30

   * - side
     - ports, in order
     - pins
     - placement
   * - north
     - ``clk_core``, ``clk_tdc``, ``rst_core_n``, ``rst_tdc_n``, then
       ``tdc_valid``, ``tdc_type``, ``tdc_pixel`` and ``tdc_code`` lane by
       lane from lane 0
     - 156
     - west half of the spine
   * - north
     - ``thru_in_data``, ``thru_in_valid``
     - 129
     - east half of the spine
   * - south
     - ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` side by side
       from chain 0
     - 17
     - first 40 um of the west half of the spine
   * - south
     - ``rst_rd_n``, ``clk_rd``, ``res_ready``, ``res_valid``, ``res_level``,
       ``res_data``
     - 72
     - rest of the west half of the spine
   * - south
     - ``thru_out_data``, ``thru_out_valid``
     - 129
     - east half of the spine, under ``thru_in_*``

Pins are on Metal2 at least two tracks (0.96 um) apart, so the 156 pins of
the north west half take about 150 um of its 325 um and the through-bus about
124 um. Signals are routed on Metal2 to Metal5, the supply grid goes up to
TopMetal1, and TopMetal2 belongs to the chip.

Each scan chain starts and ends at its own pair of pins. The stitching step
cuts the flops into eight wedges of equal length with their tips at the scan
pins, chain 0 the westmost, and each chain runs out from ``scan_in[k]`` to
the far end of its wedge and back to ``scan_out[k]``.


Clock trees
===========

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - clock
     - tree
   * - clk_core
     - root at the north centre, trunk down the spine, one branch per bank
       channel and one for the spine logic, the bank and scan clock gates at
       their branch points, insertion at most 2.7 ns and skew at most 0.5 ns
       over every sink, SRAM clock pins included
   * - SRAM clock pins
     - tapped ahead of the bank leaf buffers so they lead the bank flops by
       about 0.2 ns at the slow corner, inside the 0.5 ns skew
   * - clk_tdc
     - small tree at the north centre for ``link_rx``, delayed at its root so
       its mean insertion is within 0.3 ns of clk_core's
   * - clk_rd
     - compact tree at the south, insertion at most 2.7 ns, skew at most 0.5 ns

The longest clk_core branch runs about 1.8 mm, from the north centre to the far
end of a lower channel. We expect an insertion of about 2.0 ns there at the slow
corner (estimate). clk_tdc must match clk_core because the phase flop is
sampled on the same edge that launches it. The port budgets count from the mean
clock arrival at the port registers, so every port register of a clock sits on
a few leaf buffers close to its pins.

As built (``flow/scripts/cts.tcl``), the clk_core trunk is placed by the flow
and OpenROAD's tree builder grows only the trees below it. First each clock
gate moves to the centre of its registers, and a gate with more than 256
registers is cloned by location: the scan unit's gate, which fed 1,008
registers across the spine, into four, and the settings copies' two gates into
two each. The free registers are cut by location into groups of at most 256
(four groups of about 217 since release 1.3), and each group hangs below a
clock gate held enabled, so that every branch has the same cells. The trunk
runs from a buf_16 at the pin to buf_16 taps, each at the centre of up to four
trunk sinks, and from the taps to a buf_8 feed beside every clock gate (36 in
release 1.3, on nine taps). The global router
keeps every clock net that drives no register pin on Metal4 and Metal5, the
builder's inner nets included. The trunk nets carry no non-default rule: with
double width and double spacing, route-8's post-route rounds stopped on them
(DRT-0206), so the trunk routes at the layers' own width. The placement estimate of those nets takes
Metal4's wire, since the platform's clock wire is four times as resistive and
made the far taps look 0.5 ns late.

Route-7 had let the builder make the whole tree. Its top reached a bank gate
through five cells and a 351 fF leaf (1.2 ns at slow) behind a port net of
174 fF, and one tree over all free registers came out nine buffers deep. With
the trunk, the bank branches arrive between 1.71 and 2.04 ns at slow before
balancing.

The stage then removes the builder's dummy loads, sizes the leaf buffers
(section Release 1.3), hangs early branches of one tap below a shared late tap,
and balances the branches from measured arrivals. Each gate with two subtrees
drives one buf_16 beside it, and every branch that runs ahead of the latest
one gets buf_2 in front of its gate, the last one sized to land closest. The
chains of all branches grow together and the design is timed once a round,
which took the stage from 22 to 5 minutes. The SRAM clock pins then get their
lead, and clk_tdc and clk_rd are delayed at their roots to clk_core's mean
(clk_rd for shift mode, where one test clock drives all three trees), with
buf_2 chains grown the same way.

Global routing sets the branches and the lead again (``flow/scripts/global_route.tcl``).
On route-10's global routes the branch means at slow spread over 0.16 ns, and
over 0.22 ns once routed, where the clock stage had measured 0.085 ns: the free
roots' chains of up to eleven buf_16 ran slower than their placement estimate,
so branches balanced early came out late, and the SRAM lead fell to 0.09 ns at
bank[4]. The stage therefore takes the clock stage's chains out before it
routes, measures the branch means on its routes, grows each chain by what its
branch lacks against the latest one, routes again, and does the same for the
SRAM lead. The chains are timed on placement estimates: grown on the routes
themselves, with incremental routing, they stopped the resizer with EST-0104
(inconsistent parasitics state). The lead's target on the routes is 0.19 ns,
the aim's middle less the 0.02 to 0.045 ns by which the lead grew from route-10's
global routes to its routed extraction, plus the 0.035 ns by which chains grown
on placement estimates fell short on the routes in route-11's trial.

Balancing branch means leaves the leaves of different branches apart: in
route-11 and route-12 the worst setup path, from ``settings/acc_pixel[7]`` on
free root 7 to ``mapper/map_valid[1]`` on free root 3, lost 0.25 ns to its two
leaves' clocks and ended at +0.287 ns, with no data cell on it left to grow.
The two functional post-route rounds (``flow/scripts/eco.tcl``) therefore
delay a leaf that captures a path short of the round's setup margin, by
sizing its buffer down one step at a time, before they repair setup. A step
stands only while the setup slack into the leaf's registers grows, the slack
out of them stays above the margin, their hold slack at either corner stays
above the hold margin, their latest clock arrival stays at or before the
clock's latest sink, so that insertion and skew do not grow, and the leaf's
slow edge stays within 0.18 ns. Read on route-12's routed database, sizing
``clkbuf_leaf_25_clk_core_free_root_3_net`` from a buf_8 to a buf_2 moves
its sinks 0.063 ns later and the worst path to +0.368 ns, with 1.009 ns left
on the paths out of them and hold at +0.120 ns.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - layer
     - direction
     - size
     - role
   * - Metal1
     - horizontal
     - 0.44 um follow-pin rails
     - standard-cell supply, via stacks to TopMetal1 at every crossing
   * - Metal5
     - horizontal
     - 1.8 um, VDD and VSS each every 37.8 um (10 rows)
     - crosses every macro's Metal4 supply stripes, joins TopMetal1
   * - TopMetal1
     - vertical
     - 2.2 um, VDD and VSS each every 75.6 um
     - the block's supply pins, fed by the chip's TopMetal2

The macro's supply pins are vertical Metal4 stripes over its whole width. VDD
covers the 47 um next to the pin edge and VDDARRAY the other 84 um, and VSS the
full height. The 37.8 um strap pitch puts at least one VDD strap over the VDD
zone and two over the VDDARRAY zone of every macro in either orientation.
VDDARRAY connects to VDD. No net of the block uses TopMetal2.

Static drop must stay within 3% of the supply on each rail (36 mV at 1.2 V) at
the sustained workload. We estimate the current at about 40 mA. The four
macros that update every cycle take 34 mW (26.0 pJ per read and 33.4 pJ per
write from the macro's typical Liberty, at 144 MHz), and the standard cells
about 15 mW, which is a rough figure until the power report exists. A Metal1 rail between two
TopMetal1 straps (75.6 um, 23 ohm) carries about 20 uA in the busiest channel
and drops below 0.1 mV. A Metal5 strap segment over an active macro carries
about 0.25 mA over 4.3 ohm and drops about 0.1 mV. The drop therefore sits in
the via stacks and in the chip's feed spacing, and sign-off measures it.


Sizes and margins
=================

Figures in this section are at the slow corner (1.08 V, 125 C) unless stated,
and they are estimates until the routed database exists.

Design rules
------------

Route-7 met timing with its slack spent in slow edges. Its worst path, in
bank 7's merge logic, took 5.6 ns, and three cells on it (a ``nand3_1`` driving
102 fF with a 1.39 ns edge, an ``a221oi_1`` and an ``and4_1``) took 3.2 ns of
that. The repair steps stopped as soon as the slack reached zero, so nothing
was left for the difference between the flow's estimate and sign-off's
extraction. We therefore set design rules that are much tighter than
Liberty's and give every repair step a margin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - rule
     - value
     - reason
   * - maximum transition, data nets
     - 0.69 ns
     - a tenth of the 6.944 ns clk_core period at slow
   * - maximum transition, clock nets
     - 0.25 ns
     - sign-off allows 150 ps at typical; slow edges are about 1.6 times longer
   * - slew and capacitance margin in repair
     - 10%
     - inside the SDC's and Liberty's limits, SRAM pins included
   * - the same margin at global routing
     - 30%
     - detailed routing lengthens the nets that cross the channels
   * - slew and capacitance margin after routing
     - 15%
     - covers the gap between the flow's extraction and sign-off's

Both transition limits are in the SDC of each mode (``set_max_transition``),
so the hand-off views carry them and sign-off holds every pin to them at every
corner. A capacitance margin cannot be written as one SDC number, because the
Liberty limits differ from cell to cell (300 fF on a ``buf_1`` output, 64 fF
on an SRAM ``DOUT``). It is a flow setting instead (``DRV_MARGIN`` and
``GRT_DRV_MARGIN`` and ``ECO_DRV_MARGIN``), applied by ``repair_design`` at
placement, after global routing and in each post-route round. Route-8 repaired
10% inside at global routing, and 154 pins came out over the 0.69 ns limit
once detailed routing had lengthened their nets, hence the wider margin there.
The finished block is judged against 10% below every limit, and the final
report lists the pins closest to their limits as a fraction of them
(``design_rules.txt``).

``repair_design`` stops at the violators, so after routing each round also
reads from the timer every pin within 15% of its slew limit at slow or fast.
An SRAM input among them gets a buffer beside it, and any other such pin's
driver takes the next drive strength. The last round only sizes drivers up,
because a round times the nets that it makes without parasitics: in a
route-10 trial, ``repair_design`` in the shift round put a ``buf_1`` 400 um
from its load, at 1.50 ns. On route-10 the closest SRAM pin is at 84.7% of
its limit and the closest other pin at 89% of the SDC's 0.69 ns.

The setup margins of the repair steps fall from stage to stage, since each
estimate comes closer to the routed wires. Placement times ideal clocks and
repairs setup to +0.5 ns. Hold is repaired first after the clock trees are
built, since before that the SRAM lead and the root delays do not exist, and a
hold cell added at placement would sit in the worst setup cone.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - stage
     - setup margin
     - hold margin
   * - placement
     - 0.50 ns
     - none
   * - clock trees
     - 0.40 ns
     - 0.08 ns
   * - global routing
     - 0.35 ns
     - 0.08 ns
   * - post-route rounds
     - 0.35 ns
     - 0.08 ns

The aims for the signed-off block are a setup slack of at least +0.30 ns at
slow in ``func`` on every clock and a hold slack of at least +0.05 ns at fast
in both modes.

SRAM read path
--------------

``DOUT`` goes straight into ``rdata`` because the macro's clock-to-``DOUT`` uses
most of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - ns
   * - clk_core period
     - 6.944
   * - setup uncertainty
     - -0.208
   * - SRAM clock lead over ``rdata``
     - +0.20
   * - clock-to-``DOUT`` (Liberty, by slew and load)
     - -5.25 to -5.50
   * - 5% OCV on the macro arc
     - -0.26 to -0.28
   * - 5% OCV on the clock after the branch point
     - -0.05
   * - ``DOUT`` to ``rdata`` wire
     - -0.05
   * - ``rdata`` setup
     - -0.30
   * - slack
     - +0.76 to +1.03

No buffer or delay cell may go on this path. The fast-corner clock-to-``DOUT``
(1.9 to 2.0 ns) meets hold without help.

Same-word loop
--------------

The loop runs from ``wdata1`` through the source select, the increment and the
merge back to ``wdata1`` in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - ns
   * - ``wdata1`` clock-to-Q
     - 0.40
   * - source select (``rdata``, ``wdata1``, ``wdata2``, registered select)
     - 0.45
   * - half select
     - 0.35
   * - 16-bit increment with saturation
     - 1.45
   * - merge
     - 0.35
   * - wire across half the channel
     - 0.30
   * - ``wdata1`` setup
     - 0.30
   * - path
     - 3.60
   * - slack after uncertainty and 5% OCV
     - about +2.9

The bank flops of one channel share leaf buffers, so the loop needs no hold
cell. The same merged word goes to ``B_DIN``, where the macro's setup is
negative (about -0.6 ns) and two delay cells of at most 0.85 ns each still leave
about 2 ns.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 18 20 16 30 16

   * - ports
     - budget
     - time left
     - inside the block (estimate)
     - setup slack
   * - ``tdc_*``
     - valid 6.5 ns after the edge, held 0.8 ns
     - 6.97 ns
     - pin wire and buffer 0.3, setup 0.3
     - +6.4
   * - ``thru_in_*``
     - input 5.0 ns, min 0
     - 4.70 ns
     - 1.2 mm of buffered spine wire 0.9, setup 0.3
     - +3.5
   * - ``thru_out_*``
     - output 4.0 ns
     - 5.70 ns
     - clock-to-Q 0.45, buffer and wire 0.35
     - +4.9
   * - ``res_data``, ``res_valid``, ``res_level``
     - output 4.5 ns
     - 5.20 ns
     - clock-to-Q 0.45, buffer and wire 0.35
     - +4.4
   * - ``res_ready``
     - input 5.0 ns
     - 4.70 ns
     - buffer 0.3, pop and pointer select 0.6, read mux and fanout to 75 flops
       1.3, setup 0.3
     - +2.2

Hold at the ports needs no delay cells. The TDC link holds for 0.8 ns, which
covers the hold time, 0.05 ns of uncertainty and the port registers' skew to the
mean. ``thru_in_*`` may change right at the edge, and its 1.2 mm of spine wire
(at least 0.3 ns at the fast corner) covers the same items because stage one
sits at the south end.

Hold-fix budget
---------------

Hold-fix cells may take at most 8% of the standard-cell area, because the
outline is fixed. At the 624,000 um2 of standard cells measured as placed
(place-d3 and place-outline), that is about 50,000 um2.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - source
     - cause and answer
     - budget
   * - SRAM pins
     - input hold 0.70 to 1.16 ns at slow (0.28 to 0.50 ns at fast) against a
       flop clock-to-Q of 0.24 to 0.46 ns, reduced by the 0.2 ns SRAM clock
       lead, one or two ``sg13g2_dlygate4sd3_1`` (16.3 um2) on each of 416
       driven pins (52 per macro)
     - 13,600 um2
   * - crossings
     - clk_tdc to clk_core on coincident edges, only the phase sampler keeps a
       real check
     - 2,000 um2
   * - scan hops
     - domain changes on a chain, answered by lockup latches
     - 3,000 um2
   * - through-bus
     - input with minimum delay 0, answered by the spine wire
     - 2,000 um2
   * - other
     - reserve
     - 29,400 um2

The 416 driven pins per block are ``A_ADDR[7:0]``, ``A_REN``, ``A_MEN``,
``B_ADDR[7:0]``, ``B_WEN``, ``B_MEN`` and ``B_DIN[31:0]`` of each macro. A delay
cell on an SRAM input also adds to that path's setup, which the margins above
allow for.

Scan chains
-----------

Every flop is on one of eight chains, the through-bus and synchroniser flops
included, and chains are balanced within 5%. Route-9 has 5,431 flops, the 33
spare flops among them, in chains of 678 and 679, so a full load takes
679 x 40 ns = 27.2 us.
Chains are stitched by placement and keep each domain's flops together. Where a
chain passes from one domain to another it goes through a lockup latch
(``sg13g2_dllrq_1``) clocked by the launching domain, which gives the hop half a
shift cycle of hold margin. Six chains hold only clk_core flops, one also passes
through the clk_rd flops and one through the clk_tdc flops, so the placement
has four lockup latches. A synchroniser's first stage is always followed on the
chain by its own second stage, and no chain ends on a first stage. ``scan_out``
is tied to 0 in the RTL and the chains are stitched in the flow. In shift,
``scan_in`` and ``scan_out`` are timed with 10 ns of input and output delay
against ``scan_clk``.

Spare cells
-----------

A functional fix after tape-out should need new metal only, so the block
carries clusters of unused cells over the spine and the channels. The spare
stage places them on the globally placed database, before the chains are
stitched, and detailed placement legalises them with the rest. Every spare
instance is named ``spare_N_CELL_K``, where N is the cluster, and the ties of
a cluster carry the same prefix.

The clusters take 1% of the standard-cell area. At the 640,500 um2 measured
after global placement of route-9 that is 33 clusters of 188.7 um2, 6,227 um2
in all. The spine gets a grid of 3 by 7 clusters and each of the four channels
gets 3 along its middle, so that no cell lies more than 150 um in a straight
line from a cluster. The stage measures the distance from every cell and stops
above that limit. In route-9 the farthest cell lies 142.2 um away, and 200.5 um
along x plus y, which is closer to the length of a rerouted wire. Cells that
global placement left inside a blockage are not measured, since legalisation
moves them out to the nearest free rows.

.. list-table:: One cluster
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use in a fix
   * - ``sg13g2_inv_2``
     - 2
     - inversion, or a buffer as a pair
   * - ``sg13g2_buf_2``
     - 1
     - a repeater on a rerouted long wire
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - gating a signal, forcing it to 0 or 1
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an extra term in an enable or a clear
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a hold path around a register
   * - ``sg13g2_xor2_1``
     - 1
     - a polarity fix or a compare bit
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a delay stage or a missing register
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 2, 1
     - the ties of the cluster's inputs

The gates come at their smallest drive, because a fix usually adds one term to
existing logic. The flop takes a third of the cluster's area, but a missing
pipeline stage or state bit cannot be made from gates. Gate outputs are left
open and every input goes to a tie of its own cluster, at most 8 loads to a tie
(the Liberty fanout limit), so the 24 inputs need three ties. Gates and ties
are marked dont_touch, so repair and sizing leave them alone.

The spare flop is the scan flop that the rest of the design uses, because
every flop must be on a scan chain. Its clock is ``clk_core`` and its enable is
the ``scan_en`` net of a flop nearby, D is tied low and ``RESET_B`` is tied
high. No flop of the block uses ``RESET_B``, since resets are synchronous (see
`Resets`_), so a fix that needs a cleared register brings ``rst_sync_n`` in
through a spare gate on D. The stitch takes the spare flops into the chains
like any other ``clk_core`` flop, which gives 5,431 flops in chains of 678 and
679 in route-9. The flops are not dont_touch, because the tree builder stops at
a dont_touch sink. In functional mode a spare flop loads 0 and drives only the
next flop's scan input, so it changes no output.

Release 1.2: result-stall flag as a metal-only change
-----------------------------------------------------

Release 1.2 adds the result-stall bit of the trailer (see `Records`_) the way a
fix after tape-out is made. The frozen design is what make builds without the
change: the RTL at c699aa1 and the flow of run route-13. The change keeps its
cells, places, fill, pins and clock tree, and adds only wires and connections to
spare cells. Route-13 is not a release, so release 1.2 hands off route-13's base
layers with the change on top, and the change is metal-only against route-13,
not against release 1.1.

The patched RTL adds one register, ``result_stall``, on the ungated ``clk``
because the spare flop sits on an ungated ``clk_core`` leaf, and equivalence
then compares like with like. The trailer takes it in bit 15. In
``fifo_wr_data[15]`` the existing priority of ``pixel_done`` over
``trailer_go`` stays, so the change only adds the term
``!pixel_done & trailer_go & result_stall`` to that bit's D logic. Because the
frozen D logic gives 0 whenever that term can be 1, a mux on the term's select
is exactly an OR of the term.

The change stage reads the frozen netlist to find its inputs. Every reset in the
block is synchronous, so the flag's D takes the scan unit's reset as a mux
select, and the spare flop keeps ``RESET_B`` tied high and its place on its scan
chain. The gates map onto one cluster's spares as follows, where ``not_ready``
is the frozen netlist's ``!(prepared & bins free & !item[5])`` and
``not_start`` is ``not_ready | !(credit & active)``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - net
     - cell
     - function
   * - ``eco_trailer_wait_n``
     - ``inv_2``
     - ``!trailer_wait``
   * - ``eco_trailer_held``
     - ``nor2_1``
     - ``trailer_wait & !trailer_reserved``
   * - ``eco_ready_no_credit``
     - ``xor2_1``
     - ``not_ready ^ not_start``, that is ``!not_ready & !(credit & active)``
   * - ``eco_held_n``
     - ``a21oi_1``
     - ``!(active & ready_no_credit | trailer_held)``
   * - ``eco_keep_n``
     - ``o21ai_1``
     - ``!((!trailer_go | pixel_done) & flag)``
   * - ``eco_set_or_keep``
     - ``nand2_1``
     - ``!(held_n & keep_n)``
   * - ``eco_flag_d``
     - ``mux2_1``
     - 0 in reset, else ``set_or_keep``
   * - ``eco_flag_far``
     - ``buf_2``
     - the flag, driving the long wire to bit 15
   * - ``eco_trailer_load``
     - ``nor2_1``
     - ``!pixel_done & trailer_go``, in a second cluster
   * - ``eco_record_d15``
     - ``mux2_1``
     - ``trailer_load ? flag : frozen D``, in the second cluster

The stage takes each input from the copy of its net, through the frozen buffer
trees, that has a load to spare under the Liberty fanout limit of 8, lies
nearest the cluster and is wired on Metal1 to Metal3 only. It chooses each
cluster by the summed distance from the cluster's middle to the cells that its
gates join. In run eco-1 that gave spare_19 for the flag, next to the trailer
registers, and spare_24 for bit 15, next to ``fifo_wr_data[15]``.

Each gate input is taken off its tie, and the changed nets are routed in a
scratch session read from the DEF, with every other net held as special wiring
(patches included), so that the router can move nothing else. Where that route
leaves a violation beside a held net's pin access, the held nets within 2 um of
it, wired on Metal1 to Metal3 only, are routed with the change in the next
run. The wires are then copied path by path into the edited database, which
keeps the netlist's hierarchy. A database read back from a spliced DEF would be
flat, and its hierarchical net names would no longer match parasitics,
constraints or the frozen database.

Metal4 and above carry the clock trunk and the grid, and the change routes on
Metal1 to Metal3, so those layers stay as they were. Two nets are the
exception, because a net that gains a pin is routed again whole and both have a
Metal4 span in the frozen route: ``active``, which has no other copy, and the
scan unit's inverted reset, whose copies near the cluster either have Metal4
spans too or are at the fanout limit. Their Metal4 spans go, and the
change's sign-off configuration names both nets.

Release 1.3: power recovery
---------------------------

Release 1.3 is a new build of every layer with release 1.2's function. The
result-stall flag is now ordinary RTL in ``scan_unit`` and the bench list has
``+test=stall``. Outline, pins, pin order, clocks, modes, port budgets and
function stay as they were, so the four engines still tile.

Operating point
~~~~~~~~~~~~~~~

Sign-off averages power over the whole ``+test=workload`` run, about 11,700
clk_core cycles of which about 72% are scan with the link idle. In use a pass
accumulates far longer than it scans, so we judge power in the run's steady
pass, where all four lanes write a bank in every cycle and nothing is dropped.
An RTL simulation of the workload with a probe on the banks' count writes put
that pass at 3,093.6 to 11,995.8 ns (1,282 cycles). The block's configuration
gave sign-off the window 3,110 to 11,980 ns as ``[power]`` in release 1.3.
Since release 1.4 the workload prints the pass's edges and the window names
them (section Release 1.4). Static IR drop is judged at that power, which is the harder case, and
the whole run is measured by a configuration of its own
(``signoff/hist_engine_whole.toml``, ``make power-whole``) so that no change
buys steady power with scan power.

Route-13, measured again in the window by sign-off's power check on its final
database as make builds it at release 1.2's commit, gives 92.304 mW, of which
24.257 mW is the clock network and 29.984 mW the SRAMs (whole run 59.906 mW,
clock 21.804 mW). The goals in ``signoff/hist_engine.toml`` are 10% and 20%
below those figures: at most 83.07 mW in all and 19.40 mW in the clock
network. The whole-run figure must not rise above route-13's, a goal of the
whole-run configuration at 59.906 mW.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``checks/power_table.py`` (``make power-table``) splits sign-off's
per-instance table by the netlist: clock network, registers, other logic and
SRAMs, and within the clock network the trunk and taps, the delay buffers in
front of branches, the builder's buffers by level, the clock gates and the
leaf nets. Registers are split by unit, by gated or free clock and by RTL name,
each name with the share of cycles in which its data changes in the window
(Q transitions per clock cycle). Route-13's figures in the window, in mW:

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - item
     - mW
     - change share, note
   * - free registers that never change in the window: ``fifo.storage`` (512),
       ``settings`` pending and active copies (about 950), each bank's
       ``early[*].value`` and sweep (8 x 73)
     - 11.6
     - 0.00%, plus the clock tree below them, about half of the register
       clock-pin transitions
   * - builder buffers, levels 1 to 5
     - 14.55
     - 793 buffers, many buf_16 with two or three loads at the top
   * - leaf nets
     - 5.87
     - switching of the 858 nets on clock pins
   * - delay buffers in front of branches
     - 1.86
     - 100 cells, 67 of them buf_16 on the free roots
   * - builder dummy loads
     - 0.61
     - 377 cells that drive nothing
   * - trunk, taps, feeds, gate drives, free roots, gates
     - 1.24
     - 51 cells
   * - other logic
     - 9.81
     - data path, sized by repair

The recovery list follows that order. The first item is RTL: clock gates of
the existing kind (``clock_gate``, SCE on ``scan_en``, reset in the enable) for
the settings copies (one gate for the pending copy, cloned by the flow into
two, and one for the active copy, likewise), one for each FIFO word, enabled
by ``write_accept`` at its ``wptr``, and one beside each bank's main gate for
the early counts and the clear sweep. The xbar drop counters (124 flops,
0.77 mW) and the bank write and read data registers (3 to 4% change share,
under the bank gates) were left: a gate for 16 flops each does not pay.

The clock stage (``flow/scripts/cts.tcl``, ``flow/scripts/clocks.tcl``) then
matches branches by construction. Each group of free registers hangs below a
clock gate held enabled (``sg13g2_slgcp_1`` with GATE and SCE on a tie-high),
so every clk_core branch has the same cells: tap, buf_8 feed, gate, drive,
tree. The builder's dummy loads go, and every clock net over the Liberty
fanout limit of 8, which sign-off holds clock pins to as well, gets a level of
buffers by location. The builder had driven the sixteen leaf buffers of each
count gate's branch (73 registers) from the branch's root.

Every leaf buffer (one that drives register or SRAM clock pins) is then sized
down through buf_16, buf_8, buf_4 and buf_2 while the slow edge at each of its
loads stays within 0.10 ns, the edge at which route-13's leaves ran, well
inside the slew plan's 0.18 ns. A branch whose mean comes out later than the
latest branch mean before sizing, whose latest sink is later than the latest
sink before, or whose spread grew by more than 0.03 ns steps back up, one size
a round for all its resized buffers, so sizing leaves insertion and skew where
they were. Sizing is done before the branches are balanced, the SRAM lead is
set and clk_tdc and clk_rd get their root delays, so every later step
balances the final sizes.

Route-15 sized to the slew plan's 0.18 ns. In its first build every buffer
below the trunk was sized and only the branch means were held: the upper
levels came down to buf_2 on long wires, the sinks spread from 1.58 to
2.26 ns at slow on the global routes (skew 0.68 ns), and the SRAM lead fell to
0.03 to 0.07 ns, because the lead is kept within 0.4 ns of the latest sink.
In its second build only leaves were sized, but they came out 0.1 to 0.3 ns
late on the routed wires and setup fell to -0.39 ns after detailed routing.

A leaf split for slow sinks hangs beside its leaf buffer, where the net above
has room under the fanout limit, rather than below it, where its far sinks
(``bank[4]``'s count gate in route-15) came 0.3 ns after the rest of their
branch. For the same reason the post-route rounds size a slow leaf's buffer up
before they split it.

Early branches of one tap net (more than 0.3 ns ahead of the latest) share a
late tap, a buf_8 among their feeds, and chains of buf_2 ending on the size
that lands closest (buf_2, buf_4 or buf_8) make up the rest. No buf_16 chain
and no delay cell stays in the tree: a delay cell's delay grows about 2.2
times from fast to slow against about 2.0 for a buffer, the cross-corner
mismatch that matching removes. The root delays of clk_tdc and clk_rd are
buf_2 chains too.

The last item is data-path sizing: after the clock stage's setup repair the
resizer's power recovery sizes down cells with slack to spare, and setup is
repaired to the stage's margin again after it, because the recovery takes the
slack down to about 0.2 ns whatever the margin. Every cell with an output
within 1.0 ns of setup failure and the SRAM input drivers keep their sizes
during recovery: in a trial without that bound the settings fan-out buffers on
the worst path went to buf_1, and setup repair came back only to +0.24 ns.
Hold cells come after it. In route-16 the recovery resized 1,018 cells, and
other logic took 9.824 mW in the window against route-13's 9.809 mW, so this
item saves little beside the clock and the gates.

In run route-16, release 1.3's build, the block takes 67.406 mW in the steady
window (clock network 11.632 mW) and 39.482 mW over the whole run, with setup
at +0.318 ns and hold at +0.069 ns. It misses the clk_core insertion and skew
aims (2.255 and 0.457 ns at slow once routed, against 2.2 and 0.40 ns, though
the global routes met both) and the SRAM lead aim (0.103 to 0.267 ns), and
the abstract's obstruction boxes moved inside release 1.2's (run record
route-16).

Release 1.4: hand-off completion
--------------------------------

Release 1.4 hands off route-16's layout as it is, with the gaps of release
1.3's hand-off closed. No stage before the views changes, so a build of the
release commit repeats route-16's final DEF.

Abstract
~~~~~~~~

The abstract obstructs the whole outline, one rectangle on each of Metal1 to
Metal5 and TopMetal1, and leaves TopMetal2 to the chip's grid. OpenROAD's
abstract obstructs the box of each layer's content instead, which moved by up
to 2.4 um from one build to the next and left thin strips open along the
short edges where the copies abut. Pins, pin order and shapes stay release
1.3's, and ``make check-abstract`` holds them to release 1.3's abstract and
the obstruction to the outline.

Layout decks
~~~~~~~~~~~~

A release run of a block over 10,000 cells gives sign-off's DRC the kit's main
rules only. The extra rules run through the same ``drc`` check in
``signoff/hist_engine_extra.toml``, which ``make signoff`` runs beside the
block's configuration, so the released GDS is checked with them. Had they
marked anything, the repair would have been a flow stage on route-16's routed
database that make rebuilds, checked again by them. They marked nothing.
The stricter antenna deck is the make target ``check-antenna-strict``, which
judges a cumulative metal ratio above 220 as a failure, the bound that
sign-off's help gives for that deck.

Power window
~~~~~~~~~~~~

The steady pass of the workload moves with the clock period, so the block's
power window is taken from the run itself: the workload prints the start and
end of its steady pass as the figures ``steady_start_ns`` and
``steady_end_ns``, and ``[power]`` names them. The whole-run configuration
has no window.

Clock tree after routing
~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-rounds`` times clk_core at slow on the global routes, after
detailed routing and after each post-route round, each stage on its own
parasitics and with the SDC's derates taken out. In route-16 (and in its
release run, which repeats it) the figures are:

.. list-table::
   :header-rows: 1

   * - stage
     - insertion (ns)
     - skew (ns)
     - skew without SRAM pins (ns)
     - SRAM lead (ns)
   * - global routes, estimated
     - 2.089
     - 0.388
     - 0.315
     - 0.126 to 0.218
   * - detailed routes, nominal extraction
     - 2.282
     - 0.480
     - 0.445
     - 0.102 to 0.266
   * - detailed routes, slow capacitance (times 1.12)
     - 2.358
     - 0.517
     - 0.464
     - 0.108 to 0.287
   * - after the rounds (final)
     - 2.328
     - 0.492
     - 0.439
     - 0.109 to 0.288

The aims are lost between the global and the detailed routes. The estimate
the clock stage balances on gives every leaf 0 to 0.25 ns less delay than the
extracted wires at nominal capacitance (0.13 ns on average), and the branch
means move by 0.10 (bank 4) to 0.17 ns (bank 3), so branches balanced on the
estimate part by up to 0.07 ns. The scan unit's gated clock copies move most.
The estimate also leaves out the slow corner's capacitance factor, another
0.04 to 0.09 ns a leaf. The post-route rounds then pull insertion and skew
back by about 0.03 ns: the first makes 181 leaves earlier (slow leaves sized
up) and 19 capture leaves later for setup (the settings' pending copies, buf_8
to buf_2), the second makes 36 of those leaves 20 ps earlier again, and the
shift round and the closing round with the finish move none by 10 ps or more.
The closing round writes no parasitics of its own, so the final database
stands for it.

The three skew figures quoted for route-16 are the same tree counted three
ways. The flow's report (0.492 ns) and the own check now (0.492 ns) take
every clk_core sink, the 16 SRAM clock pins included, on the slow corner's
parasitics. Sign-off's ``clock_skew_ns`` (0.439 ns) counts registers only,
and reads 0.439 ns on the same parasitics without the SRAM pins. The own
check's earlier 0.457 ns came from its own extraction at nominal
capacitance, which gave 2.255 ns of insertion; it now scales capacitance by
the corner's factor as the flow and sign-off do. The targets in the README
are the own check's, with the SRAM pins.

The next full build should therefore:

- give the clock stage's estimate the slow corner's capacitance factor, so
  that the global-route figures are judged on the same footing as the routed
  ones;
- balance the branches on a calibrated estimate, scaling each layer's clock
  wire by the ratio of extracted to estimated delay that route-16 shows,
  or route the clock nets in detail before the last balancing step;
- place the pending and active settings branches under one feed (review,
  row U4), which also removes most of the 1.1 ns of uncommon clock delay
  on their hold path.
