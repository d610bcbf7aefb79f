Whole build from a clean checkout (clean-1)
===========================================

clean-1 is ``make signoff`` run on a fresh checkout of commit 72dc175 with an
empty ``build/`` folder (the committed flow after route-2: bands blocked,
clk_rd delayed at its root, lockup hops cut in the flow only). It took 35
minutes at ``NUM_CORES=8`` and ``SIGNOFF_JOBS=6``, from synthesis to GDS,
through the whole sign-off command, and into the own checks. It shows that
``make signoff`` works from a clean checkout. It also found that the target
stopped its own checks at the first failing one (``make checks`` without
``-k``), so hold-fix and the scan shift were run on its database and netlist
afterwards; the target now runs them all.

.. list-table::
   :header-rows: 1

   * - item
     - route-2
     - clean-1
   * - sign-off setup WNS, func, slow
     - -1.019 ns, 22 endpoints
     - -1.373 ns, 69 endpoints (TNS -16.81)
   * - worst setup path
     - bank 0 ``s1_addr`` to an early-count register
     - scan lockup latch (clk_rd) to a clk_core scan input; the worst bank
       path, bank 1 ``s1_addr`` to an early-count register, -1.092 ns
   * - sign-off hold WNS, func and shift
     - -0.027 ns func, -1.125 ns shift
     - -0.045 ns in both (a bank ``wdata1`` flop to a settings flop's scan input)
   * - shift output hold and port skew
     - -0.812 ns and 1.494 ns
     - pass
   * - slew and capacitance misses at slow
     - 34 and 29 pins
     - 41 and 31 pins
   * - clock-pin slew at typical
     - 253 ps, 6 pins
     - 376 ps, 6 pins
   * - clk_core insertion and skew at slow (own check)
     - 2.540 and 0.569 ns
     - 2.554 and 0.584 ns
   * - clk_rd mean against clk_core at slow (own check)
     - 1.4 ns ahead
     - 2.367 against 2.366 ns
   * - hold-fix cells (own check)
     - 2,515 um2, 0.38%
     - 2,694 um2, 0.40%
   * - scan shift (own check)
     - released, all resets low
     - released, all low, each alone low: all pass
   * - cells, standard-cell area, utilization
     - 33,953, 670,658 um2, 54.0%
     - 33,978, 670,813 um2, 54.0%
   * - routing and DRC violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - IR drop, workload power
     - 0.26%, 56.4 mW
     - 0.27%, 56.5 mW

The clk_rd root delay cleared the shift-mode hold, output-hold and port-skew
misses. Removing the four lockup bounds from the SDC left the hops from the
lockup latches to the next flop's scan input timed between the two
asynchronous clocks in functional mode, which gave the worst setup path; the
SDC now declares every path from a lockup latch false in functional mode,
with its reason. The flow's own reports read setup -0.561 ns where sign-off
read -1.09 ns on the same bank path: the flow read nominal extraction, and
sign-off reads capacitance 12% higher at slow. The flow now writes each
corner's extraction the same way.

Three findings from this run shaped the next one, each from its reports:

- Cells from the crowded bank channels spilt into the strip left open for the
  scan port buffers (bank 1's early-count registers at x = 10 um, 330 um from
  their channel). The strip now stays blocked during global placement.
- The registers behind the bank clock gates arrived at 2.05 to 2.25 ns and the
  rest of clk_core at 2.40 to 2.55 ns (own check's sink list), which with the
  SRAM lead set the skew. The tree stage now balances gated branches.
- One clock leaf held sinks in the bank channel and in the strip, which gave
  the 376 ps clock-pin slew. Slow leaves now get a buffer for their far sinks.

Excerpts: ``clean-1/signoff_summary.txt``, ``clean-1/own_checks.txt``,
``clean-1/worst_setup_func_slow.txt``.
