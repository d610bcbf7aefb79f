shift-16: route-16 signed off with the shift fix
================================================

Run shift-16 signs off route-16's layout against the RTL and bench of main
after release 1.4. The RTL changes one assertion in ``rate_conv`` (design
review, row X1), and the bench adds the run ``shift``. Run clean-11 then built
main from an empty ``build/`` to show that ``make`` still gives that layout.

Cause and fix
-------------

An RTL simulation of scan shift stopped in the block. With one test clock on
all three clock ports, ``link_rx``'s phase flop toggles at every ``clk_core``
edge, so the mid-cycle detect in ``rate_conv`` loads ``issue_lower`` and the
phase has moved again at the next edge, where the assertion checks it. The
assertion guards the functional hold multicycle into the holding register,
which does not exist in shift. ``rate_conv`` now takes ``scan_en`` and checks
only while it is low and once the reset has acted after a shift (commit
a644172). The SRAM wrapper's address assertion needs no change: a read and a
write of one word on one edge never both issue, in any mode, because the read
enable leaves out the address of the write in flight.

The bench run ``shift`` (commit b5be84e) fails on the RTL before the fix:

::

    bench: scan_en high at 489.720 ns, first test clock edge at 529.720 ns
    [610000] %Error: rate_conv.v:57: Assertion failed in hist_engine_tb.dut.converter: 'assert' failed.

and passes after it, on the RTL and in sign-off's gate-level runs of the
synthesised and the final netlist. On the final netlist the chains put test
data on every port during the shift, so the port monitors rest from the shift
until the resets act, as at power-up. The bench before that change failed
there from the second test clock edge on ``res_data`` and ``thru_out_data``.

Synthesis
---------

The change adds no cell, but the flow's synthesis of the changed RTL is not
the released netlist: 27,311 cells against 27,459, with ``bank_update``,
``config``, ``scan_unit`` and ``bank_xbar`` mapped differently. A trial with
only the new port gave 27,369. Yosys reads the RTL with
``--ignore-assertions``, and ``check_on`` has no load, so the difference comes
from the elaboration itself, which the new port and flop shift. Since commit
9b40261 the flow synthesises a copy of ``rtl/`` with ``flow/release_rtl.patch``
taken back, which is release 1.4's RTL byte for byte. That copy gave the
released netlist, equal to the release build's apart from the ``src``
attributes, which carry the file paths.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - against the final database
   * - release 1.4's RTL (the flow's synthesis)
     - 27,459
     - ``equiv`` proved
   * - main's RTL through the same synthesis
     - 27,311
     - ``equiv -D synth=...`` proved
   * - main's RTL itself
     - (RTL)
     - ``rtl`` proved, 5,427 register next states, 198 outputs, 2,464 macro
       inputs

Sign-off
--------

``make finish views`` at b4f2328 (release 1.4's RTL and flow) rebuilt the
layout in 62 minutes on eight threads beside other work. Sign-off then ran on
it with main's RTL and bench, in both configurations with ``--record``:

::

    SIGNOFF PASS hist_engine: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS hist_engine_whole: 30 passed; not applicable: frozen, levels, faults, record

The record rewrote ``runs/signoff.csv`` with the same 36 values, so every
recorded figure is release 1.4's: setup +0.318 ns, hold +0.069 ns, 67.488 mW in
the steady window and 39.458 mW over the whole run, 27,459 synthesised cells.
The committed views equal the rebuilt ones (``rebuilt``). The bench's twelve
runs pass in 12.3 s of simulation, gatesim passes all twelve on both netlists
from three random starts and all ones, mutants are 30 of 30 and 16 of 20 with
the same four survivors, and coverage is 99.69% of lines and 99.70% of
branches. ``shift-16/signoff.txt`` holds the verdict lines. Every own check
line passed (``make -k checks``, 80 lines, none failing).

Clean build
-----------

Run clean-11 is a fresh clone of e51d0ee with an empty ``build/`` and an empty
HOME, built by ``make finish views NUM_CORES=8`` through the patched
synthesis, in 62 minutes beside other work. Its final DEF is byte for byte
that of shift-16's build (SHA-256 ``ca2048e6...081d62``), and its GDS differs
only in the time stamps of the library and structure records. After a pull
of b5be84e, whose commits change no flow input, ``make signoff
SIGNOFF_ARGS=--release NUM_CORES=8`` found every stage up to date and ran
sign-off and the own checks in 31 minutes:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hist_engine: 31 passed; not applicable: frozen, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hist_engine_whole: 31 passed; not applicable: frozen, levels, faults
    PASS  drc          3 of 3 items passed, 974 s
    SIGNOFF PARTIAL hist_engine_extra (not signed off): 1 passed; not run: ...

The extra DRC rules passed again, all 80 own check lines passed (clk_core
2.328 ns and 0.492 ns at slow, as in clean-10), and make exited 0. CI
(``.ci/run`` on a clean clone of 4b2a080, empty HOME, NUM_CORES=4) passed 6
of 6 steps in 17 minutes.

Not checked
-----------

Shift-16 did not run the extra DRC rules, which clean-11 ran. The flush bound that the interface now states was run only
in a zero-delay probe of ``result_fifo``, which shows no synchroniser setup
miss.
