Rebuild with the trim-clock leaf split and the bus pipelines kept apart (dac-final-12, top-12)
==============================================================================================

Command, from an empty ``build/``, in the stages of ``make signoff`` (the
partition to its views, then the top)::

    make dac-views dac-final-png
    make top-final top-final-png views-build

It started at 21:36 UTC on 2026-12-23 at 8ef88f7, with the Makefile's thread
counts (partition 6, top 10). The partition's stages from its tree onwards
ran at 07c8a55; at 06cad6e its synthesis ran again and gave the same
netlist, so its later stages stood, and the top's stages all ran at 06cad6e. The partition's route stage ran beside a scratch top
on 8 threads (below), and the top's tree and trunk stages beside a sign-off
run of the partition on 4.

Two faults of the previous rebuild (dac-final-10 and top-11, `Rebuild at the
restored port budgets and scan-enable timing <rebuild_final11.rst>`_) were
mended first.

Trim-clock leaf
---------------

Cause. The tree builder hung 20 of the 240 trim registers on one leaf,
``clkbuf_leaf_11_u_trim_regs.active_clk``, from x = 2.5 to 104.7 um along
the north edge. At a clustering diameter of 30 um and of 20 um alike
(dac-final-10, -11) that leaf gave 100 to 103 ps of clock-pin slew at TT
(limit 60 ps), and its far registers were clocked about 30 ps late, which
made the trim outputs up to 103 ps later in the views. Why the tree builder
forms it was not found.

Fix (07c8a55). After the tree is built, ``flow/lib/cts.tcl`` splits every
leaf whose registers spread over more than ``leaf_split_span`` (60 um of
half-perimeter in the partition, not set in the top): a copy of the leaf
buffer, driven from the same parent net, takes the registers beyond the
median of the longer side, and each buffer moves to the middle of its own
registers, so both keep the leaf's depth. In the tree stage of this build it
split that leaf alone, twice:

.. code-block:: text

   cts: clknet_leaf_11_u_trim_regs.active_clk split (103.4 um by 2.2 um, 20 registers): clkbuf_leaf_11_u_trim_regs.active_clk_split0 takes 10
   cts: clknet_leaf_11_u_trim_regs.active_clk split (64.5 um by 0.5 um, 10 registers): clkbuf_leaf_11_u_trim_regs.active_clk_split1 takes 5
   cts: 2 leaves split

Merged pipeline registers
-------------------------

Cause. The top is synthesized flat, and the four bus pipelines register the
same twiddle bus and command op. Synthesis merged those equal registers
into one set (64 ``dac_twd_data`` flops for four partitions), so one buffer
drove ``twd_data`` of partitions 0 to 2 over 504 um, and the top stopped at
its route stage's gate (-81.1 ps after repair, gate -50 ps). A ``keep`` on the
RTL array had not prevented it, because the arrays are memories until
``memory_map`` turns them into flops.

Fix (06cad6e). ``flow/lib/synth.tcl`` runs ``memory_map`` after the coarse
steps and sets ``keep`` on the flops of the cells that a level lists
(``synth_keep_registers``, ``*u_pipe*`` in the top), and it stops if a listed
pattern matches no register, which it did on a pattern that matches none. The
top now has 256 ``dac_twd_data`` and 12 ``dac_cmd_op`` flops (64 and 3
before), 5,880 flops and 36,024 cells in all (35,149 before).

Scratch top on estimated views
------------------------------

To judge the second fix before the partition was routed, a scratch top
(``BUILD_DIR`` under the build cache, 8 threads) was built from its
floorplan to its route stage on views written from the partition's trunk
database with placement parasitics (a scratch copy of ``flow/lib/views.tcl``;
latency at SS 246.3 ps mean, against 236.3 ps on the final partition). It
passed the gate:

.. code-block:: text

   stage route_global     wns    -85.0 ps  tns   -12245.7 ps  hold    -62.6 ps  cells   51259
   stage route_repaired   wns      7.5 ps  tns        0.0 ps  hold     19.7 ps  cells   51845

It was stopped there, since the views were not the final ones.

Partition (dac-final-12)
------------------------

.. code-block:: text

   stage cts              wns      3.6 ps  tns        0.0 ps  hold      9.0 ps  cells   34477
   stage route_global     wns    -23.9 ps  tns     -188.9 ps  hold     -9.9 ps  cells   34477
   stage route_repaired   wns      3.4 ps  tns        0.0 ps  hold     18.6 ps  cells   37745
   stage eco_routed       wns     -1.2 ps  tns       -1.2 ps  hold      0.6 ps  cells  301473
   eco: round 0, 7 cells on 2 setup paths given SLVT
   eco_hold: 0 hold misses after the flavour swaps
   stage eco_repaired     wns     10.3 ps  tns        0.0 ps  hold      0.6 ps  cells  301473

Detailed routing ended clean after four iterations. Stage times in seconds:
synthesis 64, floorplan 5, placement 273, scan 5, tree 215, trunk 111, route
4,407, ECO 133, final 107, views 50, 41 and 53.

A sign-off run on dac-final-12 before its GDS was streamed (``signoff run
signoff/zcal_dac.toml -j 4 --record``) passed slack 42 of 42 and every slew
item of the clocks check, which asked for the two pending clock-pin slew
rows to be removed. DRC and LVS had no GDS yet. The full sign-off is below.

Worst slack by port group in that run, read from the sign-off timing tables
(``timing/MODE/CORNER/sta.tsv``), in ps; the shift mode gives the same hold
figures:

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - setup SS
     - hold FF
     - dac-final-10
   * - ``obs*`` inputs
     - 470 / -35
     - +63.5
     - +6.7
     - +63.8 / +11.8
   * - ``trim*`` outputs
     - 510 / -35
     - +171.0
     - +14.3
     - +125.7 / +14.3
   * - ``twd_*``, ``cmd_*`` inputs
     - 450 / -35
     - +38.5
     - +21.2
     - +39.7 / +20.6
   * - ``rsp_*``, ``sts_*`` outputs
     - 450 / -35
     - +162.2
     - +34.7
     - +161.9 / +32.2
   * - ``scan_en`` (shift)
     - 500 / -35
     - +8,758.1
     - +17.9
     - +8,753.0 / +16.7

The trim outputs gained 45 ps of setup slack with the late leaf gone.

The partition's sign-off once its GDS was streamed (``signoff run
signoff/zcal_dac.toml -j 4 --record``, 45 minutes, beside the top's route
stage) gave SIGNOFF PASS, 29 checks passed (``runs/zcal_dac_signoff_final12.txt``),
and wrote its figures to ``runs/signoff.csv``: setup slack +10.3 ps at SS,
hold +0.6 ps at FF, 21,849 timed endpoints, 7 exceptions, 26,801 cells at
synthesis.

Top (top-12)
------------

The top was built at 06cad6e on dac-final-12's views, from its synthesis on.
The route stage passed its gate after repair at global route, detailed routing
ended clean after eight iterations (11,250, 1,218, 756, 34, 7, 6, 6 and 0),
and the ECO stage swapped flavours on three setup paths, one clock gate and
nine drivers of slew misses:

.. code-block:: text

   stage cts              wns      6.4 ps  tns        0.0 ps  hold     19.7 ps  cells   50988
   stage route_global     wns    -73.0 ps  tns   -10882.7 ps  hold    -63.1 ps  cells   50988
   stage route_repaired   wns      1.6 ps  tns        0.0 ps  hold     19.7 ps  cells   51646
   stage eco_routed       wns    -26.0 ps  tns      -26.0 ps  hold     -1.4 ps
   eco: round 0, 22 cells on 3 setup paths given SLVT
   eco: 9 drivers of 13 slew misses at SS given SLVT
   eco_hold: 0 hold misses after the flavour swaps
   stage eco_repaired     wns     19.4 ps  tns        0.0 ps  hold      0.6 ps

top-11 had read -128.8 ps at global route and -81.1 ps after repair, on
the merged twiddle registers. Stage times in seconds: synthesis 59,
floorplan 44, placement 530, scan 14, tree 1,429, trunk 1,782 (beside the
partition's sign-off run), route 9,624, ECO 234, final 187, GDS 43.

Clock slew at the partitions' ``clk`` pins of the routed top
(``scripts/partition_clock_slew.tcl``, one corner a session), rise, against
the slew that the partition's views were written with:

.. list-table::
   :header-rows: 1

   * - corner
     - pins (rise)
     - mean
     - views
     - arrival at the pins
   * - SS
     - 69.6 to 73.0 ps
     - 71.2 ps
     - 69.9 ps
     - 257.6 to 260.0 ps
   * - FF
     - 60.1 to 63.3 ps
     - 61.6 ps
     - 60.4 ps
     - 174.2 to 176.4 ps
   * - TT
     - 62.5 to 65.8 ps
     - 64.0 ps
     - 62.8 ps
     - 204.1 to 206.4 ps

The views' slews are within 1.3 ps of the routed top's, so they were not
written again.

Sign-off
--------

``make signoff RECORD=1`` then ran on this build at 10ff6c2, with the top's new views in ``views/`` (the layouts up to
date, the hand-off views written again), from 03:15 to 04:55 UTC with
``THREADS=10``; its tally was 15 steps passed and 3 failed (the top's sign-off, flat timing and the flat clock check at SS). The partition's run gave SIGNOFF PASS again (29 checks) and
the top's SIGNOFF FAIL, 26 passed (``runs/zcal_top_signoff_top12.txt``):

.. code-block:: text

   FAIL  crossings    9 of 10 items passed
           fail unlisted/shift: 1 crossings with no [[crossing]] entry: bridge_ready_reg (pclk) to u_regs.u_bridge_ready_sync.first_q_reg (clk)
   FAIL  electrical   15 of 19 items passed
           fail slew/func/SS: 1 pins over; worst _45978_/B 0.35 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed
           fail setup/shift/SS: -0.27638 ns (at least 0), scan_en to u_bridge.u_ack_sync.first_q_reg/SE; 504 of 18676 endpoints miss
   OPEN  mutants      1 of 2 items passed

Both the crossing and the slack miss follow from the scan enable being free
in shift. With ``scan_en`` held at 1, the functional path of the bridge-ready
signal into the core's reset synchronizer did not exist in shift; it now
does, and ``signoff/zcal_top.toml`` lists it for shift as for the functional
mode. ``scan_en`` has input delays on ``clk`` and, for chain 18, on ``pclk``,
so its launch on one clock met the 909 ps bound between the clocks at the
other clock's flops. The shift SDC now bounds its paths at the shift period
from the port (7ad5254). A run of the three checks on top-12 with both
changes (``signoff run signoff/zcal_top.toml --only
crossings,slack,electrical``) passed crossings and slack 42 of 42, setup
+19.4 ps and hold +0.6 ps, and left the slew items open under their pending
rows. ``runs/signoff.csv`` holds the figures of the full run, setup -276.4 ps
included, until a full run records the mended constraints.

The slew pin is the only load of ``net6755``: placement's repair put its
driver ``place6755`` (BUFx3) at x = 433 um and the NAND at x = 295 um, and the
router drew 138 um of M2 between them. The ECO stage had made the buffer SLVT.

Own checks (``scripts/signoff.sh``; the flat timing ran with the shift SDC of
7ad5254, since it started after that change):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, both levels
     - pass: SLVT 12.4% and 11.1%, partition utilization 60.2% with padding,
       worst register 4.9 um from a partition port, channels 10.56 um
   * - rule check, both levels
     - pass: zero on all three counts; the top's 108 stored trunk nets with
       2,604 segments and patches below the trunk layers examined; both bad
       trunk inputs fail as they must
   * - four-state reset, scan shift
     - pass: 4 chains of 997 flops in the partition, 19 chains through the
       whole design
   * - flat timing, SS functional
     - pass: setup +12.6 ps, hold +18.8 ps
   * - flat timing, SS shift
     - fail: hold -4.5 ps, ``scan_en`` to ``u_multiplier.partial_low[0]_reg/SE``
   * - flat timing, FF functional
     - fail: hold -0.3 ps, ``scan_in[16]`` to ``u_multiplier.partial_low[0]_reg/SI``
   * - flat timing, FF shift
     - fail: hold -7.0 ps (-11.8 ps in all), ``scan_en`` to
       ``u_multiplier.partial_low[0]_reg/SE``, ``operand_b[2]_reg`` and
       ``partial_low[14]_reg``; timed paths from ``scan_en`` into the top and
       every partition
   * - flat clock, SS
     - fail: insertion 585.7 ps (at most 600), skew 110.6 ps (at most 100);
       the top's registers' mean arrival 555.0 ps, 60.0 ps after the
       partitions' 494.9 ps (budget 35 ps); partition pins 259.6 to 261.6 ps
   * - flat clock, FF
     - pass: insertion 360.1 ps, skew 56.0 ps; the top's registers 21.4 ps
       after the partitions'
   * - flat timing, bad inputs
     - both fail as they must, the held scan enable
       (``tests/cases/bad_scan_enable.sdc``) for the first time on a flat
       design

The flat skew at SS is new: on top-final-10 the top's registers trailed the
partitions' by 26.9 ps at SS, now by 60.0 ps, although the partition pins
stand within 2 ps of one another and the views' latency (236.3 ps mean at SS)
was read by the top's tree stage. The tree stage's log already shows it on
placement estimates: the latest leaf of ``clk`` was at 522.4 ps against the
partitions' registers at 538.7 ps with the 15 reach buffers in place, and at
572.9 ps against 534.7 ps once the root delay chain's first buffer was added
(50.5 ps, where the chain had predicted 30). The balancing rounds then lifted
the other 459 leaves into the window below that latest leaf (565.0 to
594.7 ps after 387 delay buffers), 30 to 60 ps after the partitions'
registers. Cause and fix are in `Top rebuilt from its tree stage with the
balancing mended <rebuild_top13.rst>`_.

The top's sign-off reads hold +4.3 ps at FF in shift on the first of those
pins and +15.7 ps at FF on the SI pin. The flat timing with the shift SDC
before 7ad5254 gave the same -7.0 ps, so the change did not cause it. Why
flat and level timing differ by 11 ps there was not found. The misses need
hold buffers on those pins by an ECO on the routed top, which the next build
has to carry.

Layouts
-------

The final layouts of this build (``scripts/layout_png.py`` on the final
DEF): the top with its four partitions, and the partition.

.. image:: images/zcal_top_final12.png

.. image:: images/zcal_dac_final12.png
