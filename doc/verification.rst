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
       of table T, amplitudes checked exactly)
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
     - the steady window for ``FIGURE updates_per_kcycle`` and the random-bin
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

Coverage and mutants
--------------------

The sign-off coverage check reaches 99.7% of lines and 99.7% of branches. The
one branch left is the ``default`` arm of the pass state machine in ``config``,
which no input reaches because only five of the eight state codes are used.

The sign-off mutation check catches 30 of 30 mutants over all modules and 17 of
20 in control logic. The three survivors were each traced through all ten runs
with monitors and a hand-made copy of the mutant. None changed a port, and no
input was found that makes one do so. The tool did not prove them
equivalent, so they stay listed here as weaknesses of the bench.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - ``scan_unit``: ``bin_count[6]`` stuck at 1 on the hold path
     - The filter's valid bits come in unbroken blocks of 128 bins that each
       start with ``filter_first``, which reloads the count, and a reset clears
       every stage at once, so the held value is never read.
   * - ``result_fifo``: ``wreq_hold`` reset value bit 1 stuck at 1
     - The core-side flush ends about two cycles earlier. The write pointer is
       already zero and no record can be written for 256 cycles after a core
       reset (the clear sweep), so in zero-delay simulation the read side sees
       the same sequence. The hold protects against skew between synchroniser
       bits, which simulation does not model.
   * - ``bank_xbar``: write position compare of bank 6 stuck at 1
     - It matters only when a queue holds entries and is not popped in that
       cycle. Queues fill only in ACCUM, where no sweep or scan takes the bank's
       slot, and the scan starts only after every queue is empty.

Gate level, scan shift and four-state runs
------------------------------------------

- The sign-off ``gatesim`` check runs the bench on the synthesised and on the
  final netlist; it passed in the clean-1 run.
- The own scan shift simulation (``make check-scan-shift``, Icarus with the
  kit's cell models and a 0.1 ns clock-to-output on every flop) traces the
  eight chains of the final netlist and shifts a pattern through all of them,
  with the raw resets released, with all three low, and with each one low
  alone. All five runs passed on the clean-1 netlist. Its bad case, a netlist
  with a broken chain, fails as expected.
- The own four-state simulation (``make check-xstate``) resets the RTL in
  Icarus from unknown state and fails if a control output is still unknown
  after reset; CI runs it with its bad cases.
