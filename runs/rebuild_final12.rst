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
