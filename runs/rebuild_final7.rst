Rebuild with the closure fixes (dac-final-7)
============================================

Command, from a checkout of ac75f80 with ``build/`` empty::

    make -j2 signoff RECORD=1

It started at 11:52 UTC on 2026-12-21, with the Makefile's thread counts
(partition 6, top 10). ac75f80 holds the trunk drawing's three geometry fixes
(`Clock trunk drawn by script <clock_trunk.rst>`_), the route stage's slew
repair with the test controls free, the ECO stage's SLVT swap of clock gates
on setup misses, and the clock fanout split after the reach buffers.

Stage times
-----------

From ``build/LEVEL/runtime.txt`` (seconds), against the rebuild of b590a9d
(dac-final-6, top-final-6) in `runs/signoff_run.rst <signoff_run.rst>`_:

.. list-table::
   :header-rows: 1

   * - stage
     - ``zcal_dac``
     - ``zcal_dac`` before
     - ``zcal_top``
     - ``zcal_top`` before
   * - synthesis
     - 62
     - 35
     - 77
     - 49
   * - floorplan
     - 5
     - 4
     - 40
     - 30
   * - placement
     - 232
     - 137
     - 468
     - 303
   * - clock tree
     - 313
     - 123
     - 1,644
     - 871
   * - trunk
     - 128
     - 85
     - 1,373
     - 647
   * - route
     - 5,258
     - 2,626
     - 14,560 (on the restart)
     - 5,727
   * - ECO
     - 124
     - 81
     -
     - 3,862

Every stage took 1.3 to 2.5 times as long as before, synthesis and placement
too, which no change of ac75f80 touches. The machine was therefore slower
than the one of the earlier rebuild, and the times are not a measure of the
changes. No stage ran with more than 14 threads busy on the machine's 15 cores.

Partition
---------

dac-final-7 was complete at 13:40. Its router finished with no violation
(5,578 after the first iteration, 0 after the fifth), its ECO stage gave
+10.7 ps setup at SS and +0.9 ps hold at FF, and 49 of 49 trunk nets were
drawn. ``signoff run signoff/zcal_dac.toml --release -j 4``, run beside the
top's build with its own ``--out`` once the views were committed (4f11ef5),
gave SIGNOFF PASS (`runs/zcal_dac_release_final7.txt
<zcal_dac_release_final7.txt>`_):

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  routing      5 of 5 items passed, 868 s
   PASS  drc          3 of 3 items passed, 2153 s
   PASS  mutants      2 of 2 items passed, 2726 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zcal_dac: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - dac-final-6
     - dac-final-7
   * - sign-off routing check
     - 2 V5 cut-spacing misses
     - 0
   * - setup slack at SS (ns)
     - 0.010832
     - 0.010663
   * - hold slack at FF (ns)
     - 0.00029
     - 0.00086
   * - cell area (um2)
     - 4330.5
     - 4330.9
   * - IR drop
     -
     - 0.78% (5.45 mV)
   * - lines, branches, mutants, control mutants
     -
     - 99.4%, 98.0%, 86.7%, 85.0%

The first release run ended SIGNOFF FAIL on one item alone, the pending row
of the V5 misses, under which nothing failed any more. The row was removed
and the run repeated.

The project's own checks on the partition, run by hand on the same layout:
``scripts/check_rules.py`` counts 0 on all three rules and 0 unlisted clock
nets over 50 um, and ``scripts/check_floorplan.tcl`` passes 16 of 16 (SLVT
12.2% of 35,100 cells, 59.5% utilization with padding).

Top
---

The top drew 79 of 80 trunk nets. Its route stage repaired slew with the
test controls free (``route: dont_touch lifted from 7 clock gates and
blocks``) and reached setup +3.5 ps and hold +19.4 ps on global-route
parasitics. Detailed routing left 10,532 violations after its first iteration,
most of them on M2, and was at 7,621 a third of the way through the second
when the build was stopped at 16:08 (2 h 20 min into the top), because the
undrawn net's fix (79b3eef) changes the trunk stage, so the next build would
redo this route in any case. The same command was started again at 79b3eef;
it kept the partition, whose trunk stage gave a database equal byte for byte
to the earlier one, and rebuilt the top from its trunk stage.

The wall time of this rebuild is therefore not a from-empty figure.

On the restart the top's trunk stage (1,316 s) drew 80 of 80 nets, with the
same report as the trial of the fix on this tree, and its route stage began
at 16:28. At global route, after its repair, setup was -5.5 ps at SS
(``u_solver.state[2]_reg`` to ``u_solver.trim_current[4]_reg``, a path of
mostly RVT and SLVT logic that the ECO stage's flavour swaps address) and hold
+16.1 ps, with no overflow:

.. code-block:: text

   stage route_global     wns   -119.2 ps  tns    -8671.0 ps  hold    -48.7 ps  cells   49980
   route: dont_touch lifted from 7 clock gates and blocks for the slew repair
   stage route_repaired   wns     -5.5 ps  tns      -16.2 ps  hold     16.1 ps  cells   50619

That detailed routing was stopped with the build in its second iteration.
The same command was started once more on 84f4c19 at 17:58 the next day, and
resumed at the top's route stage (every earlier stage's inputs unchanged). It
repeated the global route and repair figures above to the tenth of a
picosecond. Detailed routing began at 18:09 and ended with no violation after
seven iterations, the route stage taking 14,560 s in all:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations at its end
     - 10,710
     - 1,011
     - 511
     - 31
     - 7
     - 7
     - 0

The first two iterations took about 55 and 90 minutes, most of the stage.
Before, on the faster machine, the whole route stage of top-final-6 took
5,727 s.

The top's ECO stage then read the routed layout's extraction at -23.0 ps of
setup at SS and -3.4 ps of hold at FF, and stopped at its first swap:

.. code-block:: text

   stage eco_routed       wns    -23.0 ps  tns      -44.5 ps  hold     -3.4 ps
   [ERROR ODB-0368] Attempt to change master of dont_touch instance u_cmac.u_gate.u_cell

The trunk stage marks every clock gate dont_touch (the route stage
lifts the mark for its slew repair and sets it again), and the SLVT swap of
clock gates on setup misses, added in ac75f80, did not lift it. The swap now
lifts the mark for the one cell and sets it again (a scratch session on this
layout's routed database swapped ``u_cmac.u_gate.u_cell`` from
``ICGx1_ASAP7_75t_L`` to ``_SL`` and kept the mark). The partition's ECO
stage ran again on the changed script and wrote a database equal to the
earlier one, so its final layout and views stayed as they were. On the
second start the top's ECO stage reported:

.. code-block:: text

   eco: 6 clock gates on setup misses given SLVT
   eco: round 0, 22 cells on 4 setup paths given SLVT
   eco: 1 buffers on 1 hold paths given RVT
   eco: 1 launching registers of hold misses given RVT
   eco: 6 drivers of 10 slew misses at SS given SLVT
   eco_hold: 10 hold misses after the flavour swaps
   eco_hold: round 0, 10 delay cells
   eco_hold: 10 delay cells added, 0 misses left
   eco_hold: 82 nets routed again

Its detailed routing of the 82 nets runs over the whole layout: 362
violations after the first iteration, which took about 40 minutes. In the
third iteration it stopped on a net that the stage had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_trims.g_trim\[15\].value\[1\]_reg/D does not have access point
   eco_hold: u_trims.g_trim\[15\].value\[1\]_reg/D has no access point; the wires of net7546 are removed, attempt 2

The retry of 84f4c19 removed that net's wires and started the router again
from its first iteration.

The rule check on the routed top (``5_route.odb``) counts 4 trunk segments
below M6, the drops to the four partition ``clk`` pins, and 0 on the other
rules; see `Clock trunk drawn by script <clock_trunk.rst>`_.
