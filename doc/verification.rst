Verification
============

The reference model in ``model/hist_model.py`` follows the plan bit for bit at
the link and result ports. ``model/gen_cases.py`` writes the stimulus and the
expected records of every case into ``tests/cases`` from fixed seeds, and its
``--check`` option fails when a committed file differs from what the model
gives now. The testbench ``tb/hist_engine_tb.sv`` was written from the plan and
the interface document, not from the RTL. It drives the cases, compares every
record in order, and checks the through-bus and the result port in every cycle.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - cases and checks
   * - ``basic``
     - basic (coarse, zoom with early hits, third pass), coates (every segment
       of table T, amplitudes checked exactly), closing (timestamps in the last
       link word before the closing marker, counted in their pass)
   * - ``thresholds``
     - thresholds (coarse and zoom thresholds that one shared value could not
       serve), bypass (same word at distance 1, 2 and 3, four lanes on one bank,
       saturated bin, early count and drop sum), reader randomly stalled
   * - ``wall``
     - wall (all 32 pixels at one coarse range, no drop), settings (N,
       thresholds and windows written at the start, middle and end of a pass
       and during the scan, host against scan on one window)
   * - ``random``
     - deadtime (traffic during clear, drain and scan), random traffic with
       configuration packets, reader stalled in bursts
   * - ``workload``
     - the steady pass for ``FIGURE updates_per_kcycle`` and its window
       (``FIGURE steady_start_ns``, ``FIGURE steady_end_ns``), the random-bin
       pass for ``FIGURE drop_per_kupdate``
   * - ``reset_tdc``, ``reset_core``, ``reset_rd``
     - each reset alone, in traffic, with an access in the first cycle after
       release; ``reset_core`` also with the reader stalled on a presented
       record and with a core reset of every length from 4 to 131 edges
   * - ``reset_min``
     - all resets at exactly their minimum length, alone, together and
       staggered, from random traffic
   * - ``reset_sweep``
     - ``rst_rd_n`` at 24 and ``rst_core_n`` at 16 offsets around one FIFO
       record transfer
   * - ``stall``
     - the result-stall flag in every trailer, readers as in Result stall
       below, and ``clk_rd`` stopped with the FIFO's next record in word 7
   * - ``shift``
     - scan shift as the chip drives it (700 edges of one 40 ns test clock on
       all three clock ports, ``scan_en`` high, raw resets high), then all
       three resets and ``basic``. The port monitors rest from the shift
       until the resets act, as at power-up, so the run also passes on the
       final netlist, where the chains carry test data.

Result stall
------------

Since release 1.3 the bench checks bit 15 of every trailer, the result-stall
flag that release 1.2 added. For each pass it decides the expected value from
what it did to the reader and saw at the ports, by the table in the interface
document (section Result stream): 1 when ``res_level`` showed 8 while the FIFO
held a record of the pass and the pass had a record still to write, 0 for a
reader that kept ``res_level`` at 3 or less or paced as that table says, and
either value otherwise or after a ``rst_rd_n`` in the scan. Every run is
checked this way, and ``reset_rd`` expects 1 in both trailers of
``thresholds``. The run ``stall`` covers a reader held until the FIFO is full,
a reader that is always ready, a reader at the scan's rate with its early
trailer reservation waiting, a wait of the complete trailer alone, the pass
after a flag, the first pass after ``rst_core_n``, and a ``rst_rd_n`` during
the scan. Release 1.2 kept this bench as a patch, and on the RTL without the
flag exactly the four trailers that expect 1 failed, in ``stall`` and
``reset_rd`` (design review, rows F2 and G3). ``tb/run_bench.sh`` takes its
runs and the clk_core period from ``design.json`` as sign-off does, so it runs
``stall`` too.

The paced reader of the interface table (at most six records stored at every
pixel start, six when pixel 31 starts, then one record every 128 cycles) is
judged from port times alone. Pixel starts do not show at the ports, so the
bench bounds them by the records around them. A pixel takes 128 cycles, and its
record is written more than 128 and fewer than 256 cycles after its start, so
pixel q starts after record q-2 is written and before record q-1 is. A record
written at a clk_core edge is counted in ``res_level`` from the third clk_rd
edge after it, so it was written less than three clk_rd periods before it
showed. A pop reaches the write side's space within two clk_core periods. From
these we get three checks, made when the pass's trailer arrives:

* at most six stored at the start of pixel q: the pop of record q-8 lies at
  least two clk_core and three clk_rd periods before record q-2 showed.
* six stored when pixel 31 starts: pixel 24 is taken only after pixel 30 has
  shown, so its pop cannot reach the write side before pixel 31 starts.
* the trailer does not wait: the pop of pixel 24 reaches the write side at
  least two cycles before pixel 31's record is written, which is when the
  complete trailer would start waiting for its entry.

A failed check fails the run. The reader meets them by taking a record whenever
six are on show up to pixel 24, then waiting for the seventh, then taking one
record every 128 clk_core cycles. In ``stall`` its pops come at least 816 ns
before the first bound. The earlier reader placed its pops on a timer about
100 cycles ahead of each pixel start and took pixel 30's arrival as the mark
for pixel 31, so its check held only by that margin (design review, row G3).

Stopped read clock
------------------

The scan writes one record every 128 clk_core cycles (888.8 ns at 6.944 ns),
so eight records take about 1,024 cycles. A read side that sees no write
pointer change for that long, with ``clk_rd`` at a few hundred kHz or stopped,
meets a case that a faster ``clk_rd`` never shows: the reader has taken the
record in FIFO word 6 and nothing is behind it, the scan writes word 7 and
seven more records, and the FIFO is full with the write pointer on word 7 while
word 7 is still to be read. The last phase of ``stall`` makes exactly this. It
stops ``clk_rd`` for 1,280 clk_core cycles (ten pixels) just after record 6 of
the pass ``short`` is taken and checks that ``res_level`` shows 8 on the
restart. Every record must then arrive intact, and the trailer expects the flag
by the full-FIFO row. The interface allows such a clock (section Result
stream).

Steady window
-------------

The workload starts its case at clk_tdc edge 13 after a reset of fixed length,
so its steady pass lies on the same clk_core edges in every run, whatever the
seed. The bench finds the longest run of link-word halves in the first pass in
which all four lanes carry accepted timestamps (1,282 halves, from lanes 4-7 of
the start marker's word to lanes 0-3 of the closing word), and notes the clk_tdc
edge at which ``link_rx`` captures the first and the last of them. Without
contention lanes 0-3 of a word are written to their banks 8 cycles after that
edge and lanes 4-7 after 9 (plan, section Pipeline and bin latency), so four
counts are written at every clk_core edge from the first group's write to the
last group's. The window runs from the first of those edges to one period after
the last, and ``workload`` fails if it does not span exactly one cycle per
group or if the pass drops anything.

.. list-table::
   :header-rows: 1

   * - clk_core period
     - ``steady_start_ns``
     - ``steady_end_ns``
     - cycles
   * - 6.944 ns
     - 3,093.552
     - 11,995.760
     - 1,282
   * - 6.25 ns
     - 2,784.375
     - 10,796.875
     - 1,282

At 6.944 ns these are the edges that the RTL probe of release 1.3 found
(3,093.6 to 11,995.8 ns), and a temporary probe on the RTL's count writes gave
the same edges at both periods. Before the fixed start, the window moved with the random reset
lengths by up to 56 ns between seeds. The sign-off run (seed 1) had it at
3,065.8 to 11,968.0 ns, so the fixed ``[power]`` window of 3,110 to 11,980 ns
ran 12 ns past its end.

Bin latency
-----------

Without contention a timestamp must reach its bin within 10 clk_core cycles,
counted from the clk_tdc edge at which ``link_rx`` captures it (the plan,
section Pipeline and bin latency). A monitor in the testbench measures this for
every timestamp of the uncontended passes that lands in a bin. Early hits go to
the early counts and are not timed. The monitor notes each timestamp in the
link register with its capture edge. Each count write on port B of a bank is paired
with the oldest capture of the same pixel and bin, where the bin comes from the
window in the expected record of the pass. The clear writes of the sweep and the
scan are not counted. The run fails when a timestamp takes longer than the
bound, when a count write finds no capture in the 64 cycles before it, or when
the number of timed timestamps differs from the totals in the records of the
timed passes.

The timed passes are all those of thresholds, coates and closing and the first
pass of workload, in the runs that start every case after a full reset and
inject nothing. Their words are packed so that no core cycle sends two entries
to one bank. The monitor checks this in every cycle and fails the run if a bank
queue holds a second entry or its head has to wait for the issue slot. The
reader stalls of these runs only slow the scan, which never overlaps
accumulation.

.. list-table::
   :header-rows: 1

   * - run
     - timed
     - latency (clk_core cycles)
   * - ``basic`` (coates, closing)
     - 5,040
     - 8 to 9
   * - ``thresholds`` (thresholds)
     - 17,040
     - 8 to 9
   * - ``workload`` (first pass)
     - 5,134
     - 8 to 9

The worst figure is 9 cycles (``FIGURE bin_latency_cycles 9`` in all three
runs of ``tb/run_bench.sh``). The figures run from 8 to 9 cycles, which is what
the plan's pipeline table gives for lanes 0-3 and lanes 4-7. The bound is the
plusarg ``+latency_bound`` (default 10). After the runs of the sign-off list,
``tb/run_bench.sh`` repeats the run with the worst figure with the bound one
cycle below it, and fails unless that run fails on the latency. The repeated
run fails as it should:

.. code-block:: text

   latency_bad      failed       bound 8 on test=basic
   ERROR: 96223.008 ns, case coates, record 0: bin latency 9 clk_core cycles above the bound of 8 (pixel 6, bin 118)

The monitor names nets inside the RTL, which the sign-off rules forbid in a
bench because the same bench also runs on netlists. It is compiled only when
``RTL_PROBES`` is defined. ``tb/run_bench.sh`` defines it and the sign-off
builds do not, so the sign-off bench, gate-level and mutant runs print that the
latency was not timed.

Coverage and mutants
--------------------

The sign-off coverage check reaches 99.7% of lines and 99.7% of branches. The
one branch left is the ``default`` arm of the pass state machine in ``config``,
which no input reaches because only five of the eight state codes are used.

The sign-off mutation check catches 30 of 30 mutants over all modules and 16 of
20 in control logic, against bars of 26 and 14. The ``stall`` run catches the
mutant in the enable of word 7's clock gate in ``result_fifo`` with its stopped
read clock (see Stopped read clock above). The four survivors below were traced
through the RTL and through the mutated netlist, and sign-off's own proof did
not decide any of them within its time. Three changes no value at a port for
the reason given, and a proof of its unit backs the reason (Proofs below). The
fourth, in ``wreq_hold``, moves only the time of a record after a core reset
under a slow or stopped read clock, which the interface leaves free, and its
unit proof fails, so it stays open (design review, rows W1 to W5).

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - ``bank_update``: ``sweep_addr[4]`` of bank 4 inverted
     - The clear sweep still writes zero to all 256 words in 256 cycles, in
       another order (16, 1, 18, 3, ..., 238, 255), and ends at the same edge
       on word 255. Only the word before the last differs (238 for 254), and it
       reaches the bypass compare only of an op issued in the cycle after the
       sweep. No op comes that early, because ``config`` leaves CLEAR when the
       sweep ends and a timestamp then needs a start marker, the mapper and the
       queue. A core reset in mid-sweep starts the sweep again from word 0.
   * - ``scan_unit``: ``bin_count[6]`` stuck at 1 on the hold path
     - The bit is forced only in cycles with ``filter_valid`` low, and
       ``bin_count`` is read only with ``filter_valid`` high and
       ``filter_first`` low. Valid bins reach the search in unbroken blocks of
       128 that open with ``filter_first``. A pixel's reads start only when the
       previous pixel's bins have all been issued and then run one bin per
       cycle with nothing that can stall them. A full FIFO, the result stall
       and ``rst_rd_n`` only delay the next pixel's start, and a core reset
       clears every valid stage at the same edge.
   * - ``result_fifo``: bit 1 of ``wreq_hold`` stuck at 1
     - The mutated netlist has the stuck bit on the arm taken out of reset, not
       on the reset value, so ``wreq_hold[1]`` is set at every clk_core edge
       after the release. When ``rack_sync`` rises after the release, ``wreq``
       then falls at the edge that clears the write pointer instead of two
       edges later. When ``rack_sync`` is already high at the release, nothing
       changes. The zero pointer and the low ``wreq`` pass through
       synchronisers of the same length, so the read side sees both at the same
       clk_rd edge and its sequence is unchanged. The write side shows space
       two cycles sooner, but the scan cannot write for 256 cycles after a core
       reset. Only with ``clk_rd`` stopped from the core reset until the scan
       waits for the flush does the first record leave two clk_core cycles
       sooner, with the same data, levels and flag. The interface bounds a
       flush only from above, so an early end breaks no check. Open: its unit miter fails on
       ``wr_space`` (``make proof-94``), so no proof stands.
   * - ``bank_xbar``: position compare of bank 6 stuck at 1
     - The stuck compare is slot 0 against the first arrival of the cycle
       (``fill`` 0, rank 0). With entries stored, that arrival then overwrites
       the head in ``line``. A pop takes the head from ``slots`` and drops
       ``line[0]`` in the shift, so this matters only when the bank holds an
       entry and does not pop it. A bank pops its head in every cycle unless
       its clear sweep or a scan read takes the slot, and neither meets a
       stored entry. A core reset empties the queues at the edge at which the
       sweep starts, ``config`` accepts timestamps only in ACCUM, which comes
       after the sweep, and the scan starts only with every queue and the
       pipeline empty and accepts nothing until it ends.

Proofs
~~~~~~

``make proofs`` runs a SymbiYosys miter for each of the three survivors that no
port sequence reaches: the unit's RTL beside a copy with the mutation (a patch
that reproduces sign-off's mutated netlist), from one arbitrary power-up state
and a reset, asserting that every output of the unit agrees in every cycle.
Each unit's legal inputs are assumptions, and ``formal/README.rst`` gives the
logic in the design that guarantees each one. All three are proved unbounded
by k-induction, in about three minutes together.

.. list-table::
   :header-rows: 1

   * - mutant
     - unit
     - assumed of the inputs
     - result
   * - ``sweep_addr[4]`` of bank 4 inverted
     - ``bank_update`` with a behavioural SRAM
     - reset held four cycles; no queue or scan op during the sweep and the
       three cycles after it; outputs compared out of reset
     - proved, k = 1 (z3), 144 s
   * - ``bin_count[6]`` on the hold path
     - ``scan_unit``
     - reset held four cycles
     - proved, k = 2, 7 s
   * - bank 6 position compare
     - ``bank_xbar``
     - reset held four cycles; each bank pops whenever its queue holds an
       entry
     - proved, k = 2, 3 s
   * - bit 1 of ``wreq_hold``
     - ``result_fifo``, both clocks free
     - reset held four cycles
     - counterexample at step 19: ``wr_space`` shows 8 while the original
       shows 0

The second assumption of the bank proof is not free: at the unit, an op to
word 254 in the first cycle after the sweep takes the bypass in the original
and the SRAM in the mutant. It holds in the block because the sequencer
leaves its clear state only when the sweep ends and a timestamp then needs a
start marker, the mapper and the queue. ``make proofs-bad`` runs the same
miters on three mutants that the bench catches, and each fails in the first
cycles after reset, though on the hints that the copies' registers agree
rather than on an output (one of them on an output too). The proofs are not
part of sign-off and do not replace its mutant check, which still counts the
three as survivors.

Gate level, scan shift and four-state runs
------------------------------------------

- The sign-off ``gatesim`` check runs the bench on the synthesised and on the
  final netlist. It passed in the clean-1 run, in route-16 and in clean-10, and it passes
  with the bench of the stopped read clock and the paced reader, from every
  start on both netlists.
- The own scan shift simulation (``make check-scan-shift``, Icarus with the
  kit's cell models and a 0.1 ns clock-to-output on every flop) traces the
  eight chains of the final netlist and shifts a pattern through all of them,
  with the raw resets released, with all three low, and with each one low
  alone. All five runs passed on the clean-1 netlist and on route-16's
  (5,432 flops, 679 a chain). Its bad case, a netlist
  with a broken chain, fails as expected.
- The own four-state simulation (``make check-xstate``) resets the RTL in
  Icarus from unknown state and fails if a control output is still unknown
  after reset; CI runs it with its bad cases.
