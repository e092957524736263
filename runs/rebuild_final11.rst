Rebuild at the restored port budgets and scan-enable timing (dac-final-10)
==========================================================================

Command, from an empty ``build/``, first at d1c36d8::

    make -j2 dac-final dac-views dac-final-png top-final top-final-png views-build

It started at 15:58 UTC on 2026-12-23, with the Makefile's thread counts
(partition 6, top 10). The make command was stopped twice in the partition's
ECO stage and started again at ffe04da and at d45ee3c (below), and the top's
stages all ran at d45ee3c. The layout targets are those of ``make signoff``; the
sign-off step was started by hand after the partition's new timing views were
copied into ``views/``, which the ``[[rebuilt]]`` check holds equal to the
build.

Constraints
-----------

Two constraints were weaker than the Design specification (section Timing)
and the requirements' rule of setup and hold in every mode.

The partition's port budgets in both modes, and its sign-off port entries,
were 440 ps on the observation inputs, 480 ps on the trims and 300 ps on the
south buses, with a minimum delay of 0. They left out the 35 ps by which the
top's mean clock arrival may trail the partition's (26.9 ps on top-final-10 at
SS), so a partition that passed its own sign-off could still break the top
at these ports, and no port had a hold allowance for the difference between
the levels. They are now the specification's: ``obs*`` input 470 ps,
``trim*`` output 510 ps, ``twd_*`` and ``cmd_*`` input 450 ps, ``rsp_*`` and
``sts_*`` output 450 ps, and -35 ps minimum on every partition port that has
a budget (d1c36d8).

The shift SDC of both levels held ``scan_en`` at 1 by case analysis, and the
functional SDC holds it at 0. A constant starts no path, so the scan enable's
tree to about 21,500 scan flops had no setup or hold check in any mode, at
either level or in flat timing, and the timing views gave ``scan_en`` no arc.
In shift it is now an input on its port budget (the partition's 500 ps, the
top's 100 ps on ``clk`` and, for chain 18, on ``pclk``). The partition's views
and the top's hand-off views are written with it free, so they carry its
setup and hold arcs (at FF the partition's reads 44.9 ps of hold and 210.9 ps
of setup against ``clk``). Flat timing now fails in shift unless timed paths
run from ``scan_en`` into the top and into each partition, and it must fail
on ``tests/cases/bad_scan_enable.sdc``, which holds the scan enable at 1
again. Neither has run on a flat design yet, because no top was routed at
these constraints. The same search on the partition alone (OpenSTA, FF,
dac-final-10's netlist and SPEF with its shift SDC) found setup and hold paths
from ``scan_en`` (hold +19.7 ps), and none once ``scan_en`` was held at 1.

Partition
---------

The partition closed the new budgets through the flow's own repair. After
the ECO stage's flavour swaps, seven hold misses were left at FF (-7.0 ps at
worst), all into ``trim_value`` registers on one leaf of the trim clock:

.. code-block:: text

   eco: 13 launching registers of 13 hold misses given RVT
   eco_hold: 7 hold misses after the flavour swaps
   eco_hold: 7 delay cells added, 0 misses left
   stage eco_repaired     wns     11.0 ps  tns        0.0 ps  hold      0.5 ps  cells  301407

The partition had run the ECO stage without delay cells, which only the top
used. It now uses ``flow/lib/eco_hold.tcl`` too (ffe04da). The first run with
it left three of the seven misses, because it judged each miss's setup room
with the test controls free. ``test_mode`` then times the reset bypass at
909 ps and showed setup slack of -82 and -277 ps at those registers, which no
mode has. It now reads the setup room in functional operation (d45ee3c). The
partition's stages up to routing did not change, so the build repeats from
the final commit.

The partition's release run on dac-final-10 (``signoff run
signoff/zcal_dac.toml --release -j 4``, 38 minutes) passed slack 42 of 42,
and failed two checks:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 1289 s
           fail slew/func/TT: 100.21 ps (at most 60), trim_value[149]_reg/CLK; 9 of 3990 pins over
           fail slew/shift/TT: 100.21 ps (at most 60), trim_value[149]_reg/CLK; 9 of 3990 pins over
   FAIL  record       19 of 21 items passed, 0 s
           fail exceptions: 7, recorded as 8 (within 0.02)
           fail timed_endpoints: 21849, recorded as 17861 (within 357)

The record check compares with the figures of dac-final-9, and the scan
enable's new paths and the removed case analysis account for both changes.
A run with ``--record`` would record the new figures.

The slew miss is a clock-tree fault. The tree builder hung 20 of the 240 trim
registers on one leaf, ``clkbuf_leaf_11_u_trim_regs.active_clk``, with sinks
from x = 2.5 to 104.7 um along the north edge. Its far registers are
clocked about 30 ps after the leaf buffer, which is also where the hold
misses above came from. The trim clock has 240 sinks and the leaves hold at
most 20, so the tree builder fills 12 leaves exactly, which probably leaves
one cluster with the registers that no other took. This was not confirmed. A rebuild from the tree stage with a
clustering diameter of 20 um (dac-final-11, below) kept the same leaf, so the
cause is not the diameter, and the two items stand in ``signoff/pending``.

Worst slack by port group in that release run, read from the sign-off
timing tables (``timing/MODE/CORNER/sta.tsv``), in ps:

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - setup SS
     - hold FF
   * - ``obs*`` inputs
     - 470 / -35
     - +63.8
     - +11.8
   * - ``trim*`` outputs
     - 510 / -35
     - +125.7
     - +14.3
   * - ``twd_*``, ``cmd_*`` inputs
     - 450 / -35
     - +39.7
     - +20.6
   * - ``rsp_*``, ``sts_*`` outputs
     - 450 / -35
     - +161.9
     - +32.2
   * - ``scan_en`` (shift)
     - 500 / -35
     - +8,753.0
     - +16.7

The shift mode gives the same port hold figures as the functional mode.

.. list-table::
   :header-rows: 1

   * - ``zcal_dac``
     - dac-final-9
     - dac-final-10
   * - port budgets (obs, trim, south)
     - 440, 480, 300 ps, minimum 0
     - 470, 510, 450 ps, minimum -35
   * - ``scan_en`` in shift
     - held at 1, untimed
     - timed, hold +16.7 ps at FF
   * - setup slack (sign-off)
     - +10.5 ps
     - +11.0 ps
   * - hold slack (sign-off)
     - +2.5 ps
     - +0.5 ps
   * - timed endpoints
     - 17,861
     - 21,849
   * - cell area
     - 4,344.6 um2
     - 4,403.2 um2
   * - clock-pin slew at TT
     - within 60 ps
     - 100.2 ps at 9 pins (open)

Top
---

The top was built on dac-final-10's views from its floorplan and stopped at
the route stage's gate, which starts detailed routing only within 50 ps of
setup closure:

.. code-block:: text

   stage route_global     wns   -128.8 ps  tns   -12699.9 ps  hold    -33.1 ps  cells   49235
   stage route_repaired   wns    -81.1 ps  tns     -245.9 ps  hold     19.3 ps  cells   49767
   Error: route.tcl, 75 route: setup WNS -81.11622517231226 ps at global route is below the gate of -50 ps

top-final-10 had read -195.9 ps at global route and +5.7 ps after the repair.
A scratch session of the same stage on the trunk database (4 threads) gave
the same -128.8 ps and named the worst paths. The worst runs from the top's
twiddle pipeline register into a partition:

.. code-block:: text

   PATH -128.8 dac_twd_data[17]_reg/QN -> u_dac0/twd_data[17]
   PATH -116.0 u_solver.state[0]_reg/QN -> u_solver.trim_current[2]_reg/D
   PATH  -96.5 dac_twd_data[1]_reg/QN -> u_dac0/twd_data[1]
   PATH  -90.9 regs_trim_index[0]_reg/QN -> u_meas0.u_macro/addr_in[0]

    83.07  469.61 ^ dac_twd_data[17]_reg/QN (SDFHx1_ASAP7_75t_L)
    53.50  523.10 v _43137_/Y (INVx4_ASAP7_75t_R)
    59.53  582.63 v place8415/Y (BUFx6f_ASAP7_75t_L)
   482.03 1064.66 v u_dac0/twd_data[17] (zcal_dac)
   -62.45  935.89   library setup time

Synthesis merged the four bus pipelines' equal twiddle registers into one
set (64 ``dac_twd_data`` flops, and no ``twd_data`` flop left in any
``u_pipeN``), so one buffer at x = 329 um drives ``twd_data[17]`` of
partitions 0 to 2, 504 um of global route. The new input budgets add to this:
every input setup arc of the partition's views grew, by 108 ps on average on
``twd_data`` and 84 ps on ``obs_data`` at SS, because the hold repair now
delays each input path for the -35 ps minimum, and a delay cell sized for
hold at FF takes about 2.5 times as long at SS. The repair at global route no
longer found enough room on these nets. The solver's and the memory address
paths are inside the top and were repaired on top-final-10 from a similar
start.

Clock-tree rebuild at 20 um
---------------------------

The partition was rebuilt from its clock-tree stage at 6bbc93e, with leaves
clustered within 20 um (dac-final-11). A leaf count on scratch tree-stage
runs had shown no leaf over 45.2 um, but the count read the wrong output net.
The rebuilt tree hangs the same 20 trim registers on
``clkbuf_leaf_11_u_trim_regs.active_clk``, from x = 2.5 to 105.9 um already
in the tree stage's database. The ECO stage gave setup +11.0 ps and hold
+0.2 ps at FF after 9 delay cells on the same trim registers. A sign-off run
of the timing checks alone (``signoff run signoff/zcal_dac.toml --only
slack,clocks,electrical -j 5``) passed slack 42 of 42 and electrical, and
found the slew miss again:

.. code-block:: text

   fail slew/func/TT: 102.87 ps (at most 60), trim_value[161]_reg/CLK; 9 of 3990 pins over

The diameter went back to 30 um (c2590b6), and the top was not built on
dac-final-11. Neither level was signed off at the restored constraints.
