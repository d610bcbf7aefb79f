=====================
hist_engine interface
=====================

At its ports ``hist_engine`` takes eight TDC lanes on ``clk_tdc``, in which
timestamps and configuration packets share one format, and gives back one
64-bit record per pixel and a trailer per pass on a valid/ready stream on
``clk_rd``. Beside that it passes a 129-bit through-bus from north to south in
exactly two ``clk_rd`` cycles. Everything the host can set is written through
configuration packets on the link, and everything it can read comes back in the
records. The block behind these ports is described in the plan.

.. code-block:: verilog

   module hist_engine #(parameter QUEUE_DEPTH = 3) (clk_core, clk_tdc, clk_rd,
       rst_core_n, rst_tdc_n, rst_rd_n, tdc_valid, tdc_type, tdc_pixel, tdc_code,
       thru_in_data, thru_in_valid, thru_out_data, thru_out_valid, res_data,
       res_valid, res_level, res_ready, scan_en, scan_in, scan_out);

``QUEUE_DEPTH`` (default 3, 2 to 8) sets the depth of each bank queue and with
it the drop behaviour under contention. At depths 5 to 8 a queue holds at most
``QUEUE_DEPTH`` - 1 entries, since a cycle adds at most four and a head issues
in every cycle that starts with one.


Ports
=====

Input budgets give the latest arrival (and, where stated, how long the value
is held) after the clock edge, output budgets the external delay after the
edge. Both count from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 8 21 30

   * - port
     - dir
     - width
     - clock
     - side
     - budget
     - use
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - 6.944 ns
     - core clock, 144 MHz
   * - ``clk_tdc``
     - in
     - 1
     -
     - north
     - 13.888 ns
     - link clock, clk_core divided by two, rising edges aligned
   * - ``clk_rd``
     - in
     - 1
     -
     - south
     - 10.0 ns
     - packer clock, asynchronous
   * - ``rst_core_n``
     - in
     - 1
     - (clk_core)
     - north
     - asynchronous
     - core reset, active low
   * - ``rst_tdc_n``
     - in
     - 1
     - (clk_tdc)
     - north
     - asynchronous
     - link reset, active low
   * - ``rst_rd_n``
     - in
     - 1
     - (clk_rd)
     - south
     - asynchronous
     - read-side reset, active low
   * - ``tdc_valid``
     - in
     - 8
     - clk_tdc
     - north
     - valid 6.5 ns, held 0.8 ns
     - lane i at bit i
   * - ``tdc_type``
     - in
     - 8
     - clk_tdc
     - north
     - valid 6.5 ns, held 0.8 ns
     - lane i at bit i, 1 = configuration packet
   * - ``tdc_pixel``
     - in
     - 40
     - clk_tdc
     - north
     - valid 6.5 ns, held 0.8 ns
     - lane i at bits [5i+4:5i]
   * - ``tdc_code``
     - in
     - 96
     - clk_tdc
     - north
     - valid 6.5 ns, held 0.8 ns
     - lane i at bits [12i+11:12i]
   * - ``thru_in_data``
     - in
     - 128
     - clk_rd
     - north
     - input 5.0 ns, min 0
     - through-bus data
   * - ``thru_in_valid``
     - in
     - 1
     - clk_rd
     - north
     - input 5.0 ns, min 0
     - through-bus valid
   * - ``thru_out_data``
     - out
     - 128
     - clk_rd
     - south
     - output 4.0 ns
     - ``thru_in_data`` two cycles later
   * - ``thru_out_valid``
     - out
     - 1
     - clk_rd
     - south
     - output 4.0 ns
     - ``thru_in_valid`` two cycles later
   * - ``res_data``
     - out
     - 64
     - clk_rd
     - south
     - output 4.5 ns
     - presented record, registered
   * - ``res_valid``
     - out
     - 1
     - clk_rd
     - south
     - output 4.5 ns
     - a record is presented, registered
   * - ``res_level``
     - out
     - 4
     - clk_rd
     - south
     - output 4.5 ns
     - records available, 0 to 8, registered
   * - ``res_ready``
     - in
     - 1
     - clk_rd
     - south
     - input 5.0 ns
     - the packer takes the presented record
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - static per mode
     - 0 in function, 1 in shift
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - west
     - input 10 ns
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - west
     - output 10 ns
     - chain outputs, 0 in the RTL, stitched in the flow

In shift mode the chip drives one 25 MHz test clock (``scan_clk``, 40 ns) into
all three clock ports.


Link
====

Every ``clk_tdc`` edge captures one link word of eight lanes. A lane carries a
packet when its valid bit is 1. With type 0 the packet is a timestamp of
pixel ``tdc_pixel`` (0 to 31) with TDC code ``tdc_code`` (0 to 4095). With
type 1 it is a configuration packet, and ``code[11:10]`` is its opcode:

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - opcode
     - packet
     - effect
   * - 00
     - marker
     - a laser cycle starts, other bits ignored
   * - 01
     - setting
     - writes setting ``pixel[4:3]`` with the 13-bit value
       ``{pixel[2:0], code[9:0]}``
   * - 10
     - coarse window
     - sets the window of pixel ``pixel`` to coarse, ``code[9:0]`` ignored
   * - 11
     - zoom window
     - sets the window of pixel ``pixel`` to zoom, starting at the staged zoom
       start clamped to 3968

Inside the block the lanes of one link word are handled in two groups, lanes
0-3 in one ``clk_core`` cycle and lanes 4-7 in the next, and within a group in
lane order. "The same cycle" below always means one such group.

For example, a setting packet for N = 1000 is type 1 with pixel ``00000``
(select 0, ``value[12:10]`` = 0) and code ``0x7E8`` (opcode 01, ``value[9:0]``
= 1000). A zoom window from code 1136 for pixel 9 takes two packets: select 3
with value 1136 (pixel ``11001``, code ``0x470``), then opcode 11 for pixel 9
(pixel ``01001``, code ``0xC00``).


Registers
=========

The settings and the window table have a pending copy, which packets write, and
an active copy, which the current pass uses. The marker that starts a pass
copies the whole pending copy into the active copy. The staged zoom start is a
single register that only serves later zoom window packets.

.. list-table:: Settings
   :header-rows: 1
   :widths: 18 22 8 10 42

   * - register
     - written by
     - width
     - reset
     - notes
   * - N
     - opcode 01, select 0
     - 13
     - 16
     - laser cycles per pass, 0 acts as 1 (the trailer shows 0)
   * - coarse threshold
     - opcode 01, select 1
     - 13
     - 4096
     - used when the pixel's active window is coarse
   * - zoom threshold
     - opcode 01, select 2
     - 13
     - 1024
     - used when the pixel's active window is zoom
   * - staged zoom start
     - opcode 01, select 3
     - 12
     - 0
     - ``value[11:0]``, ``value[12]`` ignored, not double-buffered
   * - window kind [p]
     - opcode 10 or 11 for pixel p, or the scan
     - 1 x 32
     - 0 (coarse)
     - 0 coarse, 1 zoom
   * - window start [p]
     - opcode 10 (sets 0) or 11, or the scan
     - 12 x 32
     - 0
     - zoom start, min(staged start, 3968)
   * - host-written [p]
     - opcode 10 or 11 for pixel p
     - 1 x 32
     - 0
     - cleared by the start marker, blocks the scan's window write for p

``rst_core_n`` sets both copies to the reset values. Packets are applied at the
end of their cycle in lane order, so a later lane wins, and a zoom window packet
uses the staged start including a write from an earlier lane of its cycle.
Packets are applied in every state of the pass sequence, including the clear
after reset, but not while ``rst_core_n`` holds the core in reset.

The block also keeps these counters, which the records show:

.. list-table:: Counters
   :header-rows: 1
   :widths: 18 8 74

   * - counter
     - width
     - behaviour
   * - pass number
     - 15
     - 0 for the first trailer after ``rst_core_n``, plus 1 per trailer, wraps
   * - drop counter [bank]
     - 16 x 8
     - one per bank, plus 1 per queue entry dropped, saturating, cleared by
       the start marker
   * - dead-time counter
     - 16
     - plus 1 per discarded valid timestamp, saturating. The trailer takes
       the count one edge before it is written into the FIFO. It counts the
       discards of groups that reached ``config`` up to three edges before
       that write, and the discards of later groups start the next count.
   * - early count [p]
     - 16 x 32
     - plus 1 per zoom hit below the window start, saturating, cleared when
       the scan reads it


Pass sequence at the link
=========================

After ``rst_core_n`` the engine clears its histograms for 256 ``clk_core``
cycles. It then waits for a marker. That marker starts a pass, and the pass
ends at the N-th marker after it (N the active value, 0 taken as 1). The engine
then drains and scans, sends the 33 records of the pass, and waits for the next
marker. A hit in a zoom window at or beyond start + 128 is discarded and
counted nowhere.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - packet arrives
     - outcome
   * - timestamp after the start marker and before the end marker, in lane
       order
     - counted into its pixel's histogram, or an early hit, or dropped at a
       full queue and counted as a drop
   * - any other valid timestamp
     - discarded and counted in the dead-time counter
   * - marker in IDLE
     - the first starts a pass, any after it in the cycle count in the pass
   * - marker while accumulating
     - counted, the N-th ends the pass and later lanes of its cycle are dead
   * - marker while clearing, draining or scanning
     - ignored, counted nowhere
   * - setting or window packet
     - applied to the pending copy, in every state

One pass sends one record per pixel, pixels 0 to 31 in order, and then the
trailer. The record formats are given in the plan, section Records.


Result stream
=============

A record is transferred at a ``clk_rd`` edge where ``res_valid`` and
``res_ready`` are both 1. ``res_valid``, ``res_data`` and ``res_level`` come
straight from registers, and no path runs from ``res_ready`` to any output. A
record written into an empty FIFO reaches the port once its write pointer has
passed the read side's two-flop synchroniser.

``clk_rd`` has no fixed relation to ``clk_core``. The result port works with
``clk_rd`` at any frequency up to 100 MHz, and the clock may also stop for any
time while ``rst_rd_n`` is high. The FIFO then fills, the scan waits, and no
record is lost.

``res_level`` is loaded at every ``clk_rd`` edge:

* with 0 while the read side is flushing (after either reset, until its flush
  handshake is done).
* otherwise with ``(W - R') mod 16``, where W is the FIFO write pointer as the
  read side sees it through its two-flop synchroniser before this edge, and R'
  is the read pointer after this edge's pop. R' is R + 1 after a transfer of a
  normal record and R otherwise.

It therefore counts the presented record and the records stored behind it, and
lies between 0 and 8. Because W lags the real write pointer by the
synchroniser's delay, ``res_level`` can understate the stored records but never
overstates them. A non-zero ``res_level`` always comes with
``res_valid`` high. ``res_valid`` high with ``res_level`` 0 happens only while
flushing, or while a detached record is presented, and a detached record is
never counted.

A reader that sees ``res_level`` = k can therefore take k records in k
consecutive cycles with ``res_ready`` held high, unless a reset intervenes.

Bit 15 of the trailer (result stall, release 1.2) tells the reader whether it
held the scan back in this pass. The plan gives the rule in the section Records.
A pixel starts about 30 ``clk_core`` cycles before the previous pixel's record
is written, and needs two free entries then (one for itself and one for the
record still in the pipeline). At the ports the rule reads as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - reader in this pass
     - bit 15
   * - ``res_level`` shows 8 at a ``clk_rd`` edge while the FIFO holds a record
       of this pass and the pass still has a record to write (a pixel record
       or the trailer)
     - 1
   * - ``res_level`` stays at 3 or less from the pass's end marker until its
       trailer is transferred (a reader that is always ready does this)
     - 0
   * - at every pixel start at most six records are stored, six wait when
       pixel 31 starts, and the reader then takes one record every 128
       ``clk_core`` cycles, the scan's own rate
     - 0
   * - any other pattern
     - 0 or 1

Where the first row holds, it decides. The first pass after ``rst_core_n``
starts from 0, and so does every pass after a trailer, so a flag set in one
pass never shows in the next one. A ``rst_rd_n`` during the scan holds the
write side's space at 0 until the flush handshake is done, so the scan can wait
there even with a reader that is always ready. Such a reset can therefore set
the flag in a pass where the table gives 0, but it never clears it. The flush
that ``rst_core_n`` starts does the same until its handshake is done, which
takes several ``clk_rd`` cycles and waits while ``clk_rd`` is stopped. With a
slow or stopped ``clk_rd``, the first pass after ``rst_core_n`` can therefore
have the flag set where the table gives 0. The design
that make builds without the release 1.2 change gives 0 in every case.


Through-bus
===========

``thru_out_data`` and ``thru_out_valid`` are ``thru_in_data`` and
``thru_in_valid`` delayed by exactly two ``clk_rd`` cycles, with no change to
the data. ``rst_rd_n`` clears the two valid stages. The data stages have no
reset and keep following the input.


Resets at the ports
===================

Each reset is asynchronous at the port and acts at the third rising edge of its
own clock after the raw edge, on assertion and on release alike (one edge later
when the raw edge misses the synchroniser's setup window). A raw reset must be
low across at least four rising edges of its own clock, with that clock running
(27.8 ns for ``rst_core_n``, 55.6 ns for ``rst_tdc_n`` and 40 ns for
``rst_rd_n``). The reasoning is in the plan, section Resets. While ``scan_en`` is
1 no reset acts.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - while it acts
     - after release
   * - ``rst_tdc_n``
     - Link words are ignored (the valid bits are held at 0).
     - The word captured at the edge where the release acts is the first one
       taken.
   * - ``rst_core_n``
     - Link words are ignored, packets included. The FIFO write side reports
       no space. The result port keeps its record.
     - Link words are taken from the first clk_tdc edge at or after the edge
       where the release acts. The engine clears its histograms for 256
       cycles, in which timestamps are counted dead and packets are applied.
       It then waits for a start marker with all settings at their reset
       values, and the next trailer carries pass number 0. A marker starts a
       pass only when its group reaches ``config`` at least 257 edges after
       the edge where the release acts, that is when ``link_rx`` captures it
       at least 254 ``clk_core`` cycles after that edge (lanes 4-7: 253).
       Earlier markers are ignored.
   * - ``rst_rd_n``
     - ``res_valid``, ``res_level``, ``res_data`` and ``thru_out_valid`` are
       0. ``res_ready`` and ``thru_in_valid`` are ignored.
     - The through-bus passes the word sampled at the edge where the release
       acts. Records appear once the flush is done, at most 9 ``clk_rd``
       cycles plus 8 ``clk_core`` cycles after the edge where the release
       acts.

After ``rst_rd_n`` the records in the FIFO are lost, and so are those that the
scan writes before the flush is done: at most the two pixel records already
started, and the trailer if its entry was reserved, so that pass can end
without its trailer. The scan carries on with its later records once the flush
is done. After ``rst_core_n`` the read side goes on presenting the FIFO's
records up to the second ``clk_rd`` edge after the edge where the reset acts
(one edge later when the first misses the synchroniser's setup window). The
record then on the port is detached, and the rest are lost.

At power-up, ``rst_core_n`` must act before the release of ``rst_rd_n`` acts,
for example with all three resets asserted together. The port then presents no
record before the scan writes one.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - case
     - outcome
   * - four lanes on one bank in one cycle
     - Entries enter the bank queue in lane order while the occupancy before
       the edge plus those taken is below ``QUEUE_DEPTH``. The rest are dropped
       and counted. A head issued at the same edge does not make room, and the
       bank issues one entry per cycle. With depth 4 and four hits on one bank
       every cycle, four are kept in the first cycle, none in the second and
       one per cycle after that.
   * - one word in consecutive cycles
     - Every hit counts. A second update one or two cycles behind the first
       takes the updated word from the pipeline, and each half saturates at
       65535. Port A never reads the word that port B writes on the same edge.
   * - host and scan writing one window
     - The host wins. Within a pass (from one start marker to the next) a host
       window write for pixel p blocks the scan's next-window write for p,
       whether it came before or after it. A host write in the start marker's
       cycle counts for the next pass.
   * - configuration and timestamps in one word
     - Packets go to the pending copy at the end of their cycle in lane order,
       so none of them changes the windows or settings of the timestamps beside
       them. A start marker takes the pending copy as it stood before its own
       cycle, so with the marker in lanes 4-7 the packets in lanes 0-3 of the
       same link word are included, and those in lanes 4-7 are not. Timestamps are accepted or discarded by their lane's position
       relative to the start and end markers.
   * - markers during clear, drain or scan
     - Ignored and counted nowhere. The next pass starts at the first marker
       after the scan has finished. SCAN ends at the edge after the one that
       writes the trailer into the FIFO, so a marker whose group reaches
       ``config`` two or more edges after that write starts the next pass.
       With the FIFO empty, the trailer reaches the port at the third
       ``clk_rd`` edge after its write.
   * - push and pop in one FIFO cycle
     - Independent. The write side sees the freed entry once the read pointer
       has crossed its synchroniser, and the read side sees the new record once
       the write pointer has crossed. Neither the space nor ``res_level`` is
       ever overstated. While the FIFO is full the scan waits and loses
       nothing.
   * - reset in a link transfer (clk_tdc to clk_core)
     - ``rst_tdc_n`` clears the valid bits at a clk_tdc edge, so the core takes
       either the whole word or a word with no valid lane. ``rst_core_n`` drops
       every word and entry inside the core, lanes 4-7 of a half-issued word
       included, and restarts the pass sequence from the clear.
   * - reset in a record transfer (clk_core to clk_rd)
     - Either reset starts a flush handshake that clears both pointers in a safe
       order. No partial, stale or repeated record is presented. After
       ``rst_core_n`` a presented record stays until ``res_ready`` takes it and
       is then dropped without moving the read pointer (detached). After
       ``rst_rd_n`` the presented record is gone and the write side waits for
       the flush.
   * - reset in a through-bus transfer
     - ``rst_rd_n`` clears both valid stages, so a word in flight is lost and
       no word is duplicated. The other resets do not touch the through-bus.
