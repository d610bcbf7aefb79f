route-14 (trial)
================

Route-14 tried to close the SRAM lead aim (0.15 to 0.22 ns at slow), the one
aim that route-13 misses. It was stopped after the first post-route round
and is not kept: the committed flow, views and record stay route-13's.

Route-13 left the second clock pin of ``bank[4]``, ``bank[5]`` and
``bank[7]`` 0.04 to 0.05 ns behind the first, and its chain buffers had been
timed at their SRAM pin before detailed placement moved them apart (run
record route-13). The trial legalised each round's chain buffers at global
routing before timing them again, in the SRAM lead chains and the branch
chains alike (a ``legalise_chains`` step in ``flow/scripts/clocks.tcl``),
with every setting as in route-13.

Read on its routed database with the one-off script that read route-13's
(each SRAM clock pin against the mean of its bank's registers at slow, on
the extraction of ``6_route.odb``):

.. list-table::
   :header-rows: 1

   * - measure
     - route-13
     - route-14
   * - SRAM lead, 16 pins
     - 0.104 to 0.203 ns
     - 0.155 to 0.267 ns
   * - pins inside 0.15 to 0.22 ns
     - 12
     - 10
   * - largest difference between the two pins of one SRAM
     - 0.052 ns (``bank[7]``)
     - 0.081 ns (``bank[7]``)
   * - clk_core skew over every sink
     - 0.363 ns
     - 0.432 ns

The chains now land closer to their timing, and the leads rose by 0.035 ns
on average (0.166 to 0.201 ns). The lead's target on the routes, 0.19 ns,
allowed for chains falling short, so six pins now end above the band, and
the SRAM pins arriving early raise the skew past its 0.40 ns aim. Lowering the target would move every pin together, but the spread
between the pins of one SRAM did not narrow: it is as wide as the aim's band
before and after. A correction per pin on the routed wires is what the aim
needs, and the step of one chain buffer (0.10 to 0.12 ns at slow) is coarser
than the band. The first post-route round ended at +0.312 ns of setup and
+0.052 ns of hold by the flow's timing, with no overflow and no routing
violation.
