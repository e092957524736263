Runs
====

Each row is one flow run that decided something. Timing is from the flow's
own report at SS with the sign-off SDC (5% OCV, 10% on the memories, 27 ps
setup uncertainty), on placement parasitics and ideal clocks. Hold is at FF
with ideal clocks and is repaired only after the clock tree. Overflow and DRC
count are not measured before routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - core area (um2)
     - record
   * - synth-lanes2
     - ``zcal_dac``
     - synthesis
     -
     -
     -
     -
     -
     - 33,708
     -
     - `LANES choice <lanes.rst>`_
   * - synth-lanes1
     - ``zcal_dac``
     - synthesis
     -
     -
     -
     -
     -
     - 28,211
     -
     - `LANES choice <lanes.rst>`_
   * - dac-place-1
     - ``zcal_dac``
     - global placement
     - -1,375
     -
     -
     -
     -
     -
     -
     - `Partition placement <zcal_dac_place.rst>`_
   * - dac-place-2
     - ``zcal_dac``
     - placement
     - +5.2
     - 0
     - -10.2
     - not run
     - not run
     - 29,122
     - 11,507
     - `Partition placement <zcal_dac_place.rst>`_
   * - dac-place-3
     - ``zcal_dac``
     - placement
     - +4.5
     - 0
     - -10.2
     - not run
     - not run
     - 29,164
     - 11,507
     - `Partition placement <zcal_dac_place.rst>`_
   * - dac-cts-2
     - ``zcal_dac``
     - clock tree
     - +10.0
     - 0
     - +9.9
     -
     -
     - 34,837
     - 11,507
     - `Partition back end <zcal_dac_backend.rst>`_
   * - dac-route-2
     - ``zcal_dac``
     - detailed route, then fill failed
     - -8.9 (global route)
     - -8.9
     - +10.0
     - 0
     - 0
     -
     - 11,507
     - `Partition back end <zcal_dac_backend.rst>`_
   * - dac-final-3
     - ``zcal_dac``
     - final layout, GDS and views
     - +27.1 (extracted)
     - 0
     - +1.3 (FF, extracted)
     - 0
     - 0
     - 33,977
     - 11,507
     - `Partition back end <zcal_dac_backend.rst>`_
   * - dac-final-4
     - ``zcal_dac``
     - final layout, signed off
     - +28.4 (extracted)
     - 0
     - +2.2 (FF, extracted)
     - 0
     - 0
     - 32,301
     - 11,507
     - `Partition back end <zcal_dac_backend.rst>`_
   * - top-place-1
     - ``zcal_top``
     - global placement
     - -632
     -
     -
     -
     -
     -
     -
     - `Top placement <zcal_top_place.rst>`_
   * - top-place-2
     - ``zcal_top``
     - detailed placement failed
     -
     -
     -
     -
     -
     -
     -
     - `Top placement <zcal_top_place.rst>`_
   * - top-place-3
     - ``zcal_top``
     - placement
     - +0.4
     - 0
     - +1.5
     - not run
     - not run
     - 36,747
     - 75,613
     - `Top placement <zcal_top_place.rst>`_
   * - top-cts-1
     - ``zcal_top``
     - clock tree, legalization failed
     -
     -
     -
     -
     -
     -
     - 75,613
     - `Top back end <zcal_top_backend.rst>`_
   * - top-cts-2
     - ``zcal_top``
     - clock tree, gated trees not delayed
     - -390 (before repair)
     -
     - -343 (before repair)
     -
     -
     -
     - 75,613
     - `Top back end <zcal_top_backend.rst>`_
   * - top-final-1
     - ``zcal_top``
     - global route did not converge
     - -18.1 (clock tree)
     - -45.8
     - +9.7
     - not converged
     -
     - 45,218
     - 75,613
     - `Top back end <zcal_top_backend.rst>`_
   * - top-final-2
     - ``zcal_top``
     - global route, repaired
     - -25.0
     - -227
     - +9.3
     - 0
     -
     - 46,636
     - 75,613
     - `Top back end <zcal_top_backend.rst>`_
   * - top-final-3
     - ``zcal_top``
     - final layout
     - -32.4 (extracted)
     - -210
     - -11.4 (FF, extracted)
     - 0
     - 0
     - 46,636
     - 75,613
     - `Top back end <zcal_top_backend.rst>`_
   * - top-eco-1
     - ``zcal_top``
     - final layout after the flavour-swap ECO
     - +13.8 (extracted)
     - 0
     - -11.4 (FF, extracted)
     - 0
     - 0
     - 46,636
     - 75,613
     - `Top back end <zcal_top_backend.rst>`_
   * - top-final-4
     - ``zcal_top``
     - final layout after the flavour-swap ECO, on the wide M8 and M9 grid
       and the balanced clock tree
     - +23.1 (extracted)
     - 0
     - +2.9 (FF, extracted)
     - 0
     - 0
     - 50,381
     - 75,613
     - `Top back end <zcal_top_backend.rst>`_
   * - top-final-5
     - ``zcal_top``
     - top-final-4 with the ECO stage run again, now also giving the drivers
       of slew misses SLVT
     - +23.1 (extracted)
     - 0
     - +2.9 (FF, extracted)
     - 0
     - 0
     - 50,381
     - 75,613
     - `Top back end <zcal_top_backend.rst>`_
   * - dac-final-5
     - ``zcal_dac``
     - final layout with the drawn clock trunk and the ECO stage, from an
       empty ``build/`` (``make -j2 signoff``, commits f33615f to 850cf98)
     - +12.6 (ECO stage, extracted)
     - 0
     - +0.1 (FF, ECO stage, extracted)
     - 0
     - 0 (router); 15 in the sign-off routing check
     - 36,806
     - 11,768
     - `Clock trunk drawn by script <clock_trunk.rst>`_
   * - dac-final-6
     - ``zcal_dac``
     - final layout with the trunk's drops in their pins' access cells,
       from an empty ``build/`` (``make -j2 signoff RECORD=1`` at b590a9d)
     - +10.8 (ECO stage, extracted)
     - 0
     - +0.3 (FF, ECO stage, extracted)
     - 0
     - 0 (router); 2 in the sign-off routing check
     - 36,785
     - 11,768
     - `Clock trunk drawn by script <clock_trunk.rst>`_
   * - top-final-6
     - ``zcal_top``
     - routed top with the drawn trunk on dac-final-6, the same run
     - -8.8 after the ECO stage (-27.3 before; the ``u_cmac`` clock gate's
       enable, extracted)
     - -8.8
     - +1.0 (FF, ECO stage, extracted, with the flow's boundary hold
       uncertainty)
     - 0
     - 0 (router)
     - 50,687
     - 75,613
     - `Clock trunk drawn by script <clock_trunk.rst>`_
   * - dac-final-7
     - ``zcal_dac``
     - final layout with the trunk kept 72 nm from wide shapes and one cut
       where two runs meet an upper bus, from an empty ``build/``
       (``make -j2 signoff RECORD=1`` at ac75f80); detailed routing took
       88 minutes on 6 threads (44 on dac-final-6)
     - +10.7 (ECO stage, extracted)
     - 0
     - +0.9 (FF, ECO stage, extracted)
     - 0
     - 0 (router and the sign-off routing check)
     - 36,790
     - 11,768
     - `Rebuild with the closure fixes <rebuild_final7.rst>`_
   * - top-route-7
     - ``zcal_top``
     - detailed routing on dac-final-7 with 79 of 80 trunk nets drawn, the
       same run; stopped in the second router iteration to draw the last
       net (79b3eef)
     - +3.5 (global route, after repair)
     -
     - +19.4 (global route)
     - 0
     - 7,621 at a third of the second iteration
     - 50,674
     -
     - `Rebuild with the closure fixes <rebuild_final7.rst>`_
   * - top-final-7
     - ``zcal_top``
     - the same top restarted at 79b3eef with 80 of 80 trunk nets drawn,
       then rebuilt from an empty ``build/`` at 4168f03 with every figure
       repeated, to its final layout; sign-off passes all but mutants and
       the partition's verdict, which the side-by-side run could not see
     - +16.7 (ECO stage, extracted); -5.5 at global route, -23.0 routed
       before the ECO stage
     - 0 (ECO stage)
     - +0.3 (FF, ECO stage, with the 38 ps boundary uncertainty); +16.1 at
       global route
     - 0
     - 0 (router, seven iterations, and the sign-off routing check); the ECO
       stage's router ended with 308 double-spacing markers of the tree's
       rule, which the sign-off check does not count
     - 50,619 at the route stage, 10 delay cells more
     - 75,613
     - `Rebuild with the closure fixes <rebuild_final7.rst>`_
   * - dac-final-8
     - ``zcal_dac``
     - final layout with the ``clk`` pin on M6, from an empty ``build/``
       (``make -j2 signoff RECORD=1`` at b438d2e); sign-off fails on one
       clock leaf with 22 sinks (fanout limit 20) and the own floorplan
       check on one port register at 10.6 um
     - +12.2 (ECO stage, extracted)
     - 0
     - +1.7 (FF, ECO stage, extracted)
     - 0
     - 0 (router and the sign-off routing check)
     - 35,266
     - 11,507
     - `Rebuild with the partition clock pin on M6 <rebuild_final8.rst>`_
   * - top-final-8
     - ``zcal_top``
     - final layout on dac-final-8, the same build, restarted at b4cbb9a at
       the ECO stage after its stop in the timer
     - +18.1 (ECO stage, extracted); +4.0 at global route, -22.9 routed
       before the ECO stage
     - 0 (ECO stage)
     - +0.1 (FF, ECO stage, with the 38 ps boundary uncertainty); +19.3 at
       global route
     - 0
     - 0 (router, seven iterations, and the ECO stage's router, five)
     - 50,734 at the route stage, 3 delay cells more
     - 75,613
     - `Rebuild with the partition clock pin on M6 <rebuild_final8.rst>`_
   * - dac-final-9
     - ``zcal_dac``
     - final layout from an empty ``build/`` (``make -j2 signoff RECORD=1``
       at 2270b57) with the clock-tree and trunk fixes and views at the
       measured clock slews; SIGNOFF PASS in its release run
     - +10.5 (ECO stage, extracted)
     - 0
     - +2.5 (FF, ECO stage, extracted)
     - 0
     - 0 (router, seven iterations, and the sign-off routing check)
     - 35,276
     - 11,507
     - `Rebuild with the clock-tree, trunk and view fixes <rebuild_final9.rst>`_
   * - top-final-9
     - ``zcal_top``
     - final layout on dac-final-9, the same build, its trunk stage on
       5196ddf; 92 of 94 trunk nets drawn, the clock gate of the solver left
       to the router; the kit deck passes, the routing check finds 3 markers
       at one pair of drops
     - +10.7 (ECO stage, extracted); +10.3 after repair at global route,
       -9.2 routed before the ECO stage
     - 0 (ECO stage)
     - +0.3 (FF, ECO stage, with the 38 ps boundary uncertainty); +19.6 at
       global route
     - 0
     - 0 (router, nine iterations); 3 in the sign-off routing check
     - 50,555 at the route stage
     - 75,613
     - `Rebuild with the clock-tree, trunk and view fixes <rebuild_final9.rst>`_
   * - top-final-10
     - ``zcal_top``
     - final layout on dac-final-9, the build of top-final-9 redone from the
       top's trunk stage at b506066 (wider drop search, end-of-line keep-out
       between drawn shapes); 94 of 94 trunk nets drawn
     - +14.3 (ECO stage, extracted); +5.7 after repair at global route,
       +1.6 routed before the ECO stage
     - 0 (ECO stage)
     - +0.9 (FF, ECO stage, with the 38 ps boundary uncertainty); +19.7 at
       global route
     - 0
     - 0 (router, eight iterations, and the sign-off routing check)
     - 50,562 at the route stage
     - 75,613
     - `Top rebuilt from its trunk stage with the drop fixes <rebuild_final10.rst>`_
   * - dac-final-10
     - ``zcal_dac``
     - final layout from an empty ``build/`` at the restored port budgets
       and scan-enable timing (d1c36d8, ECO stage at d45ee3c); release run
       SIGNOFF FAIL on clock-pin slew at TT (100.2 ps at 9 pins, one leaf of
       the trim clock across 102 um) and on the record of the changed figures
     - +11.0 (sign-off)
     - 0
     - +0.5 (FF, sign-off)
     - 0
     - 0 (router, four iterations, and the sign-off routing check)
     - 37,758 at the route stage, 7 delay cells more
     - 11,507
     - `Rebuild at the restored port budgets and scan-enable timing <rebuild_final11.rst>`_
   * - top-11
     - ``zcal_top``
     - on dac-final-10's views, same build; stopped at the route stage's
       gate (twiddle registers merged across the four bus pipelines, 504 um
       nets into the partitions)
     - -128.8 at global route, -81.1 after repair
     - -245.9 after repair
     - +19.3 (FF, after repair at global route)
     - 0
     -
     - 49,767 at the route stage
     - 75,613
     - `Rebuild at the restored port budgets and scan-enable timing <rebuild_final11.rst>`_
   * - dac-final-11
     - ``zcal_dac``
     - dac-final-10's build redone from the tree stage at 6bbc93e (leaves
       clustered within 20 um, since reverted); the same trim-clock leaf,
       102.9 ps of clock-pin slew at TT in a timing-only sign-off run
     - +11.0 (sign-off)
     - 0
     - +0.2 (FF, sign-off)
     - 0
     - 0 (router, five iterations)
     - 37,991 at the route stage, 9 delay cells more
     - 11,507
     - `Rebuild at the restored port budgets and scan-enable timing <rebuild_final11.rst>`_
   * - top-est-12
     - ``zcal_top``
     - scratch, at 06cad6e, on views written from dac-final-12's trunk
       database with placement parasitics; stopped after the route stage's
       repair, which passed the gate
     - -85.0 at global route, +7.5 after repair
     - 0 after repair
     - +19.7 (FF, after repair at global route)
     -
     -
     - 51,845 at the route stage
     - 75,613
     - `Rebuild with the trim-clock leaf split and the bus pipelines kept apart <rebuild_final12.rst>`_
   * - dac-final-12
     - ``zcal_dac``
     - final layout from an empty ``build/`` at 06cad6e (leaf split in the
       tree stage); SIGNOFF PASS, 29 checks
     - +10.3 (sign-off)
     - 0
     - +0.6 (FF, sign-off)
     - 0
     - 0 (router, four iterations, and the sign-off routing check)
     - 37,745 at the route stage
     - 11,507
     - `Rebuild with the trim-clock leaf split and the bus pipelines kept apart <rebuild_final12.rst>`_
   * - top-12
     - ``zcal_top``
     - final layout from an empty ``build/`` at 06cad6e on dac-final-12's
       views (pipeline registers kept apart); sign-off FAIL on crossings and
       slack in shift (mended in the constraints, 7ad5254), one slew pin and
       mutants; flat hold -7.0 ps at FF in shift
     - +19.4 (sign-off, with the mended shift SDC)
     - 0
     - +0.6 (FF, sign-off)
     - 0
     - 0 (router, eight iterations, and the sign-off routing check)
     - 51,646 at the route stage
     - 75,613
     - `Rebuild with the trim-clock leaf split and the bus pipelines kept apart <rebuild_final12.rst>`_
   * - top-13
     - ``zcal_top``
     - final layout, top-12 redone from its tree stage at cfe18f6 and b67c7f8
       on dac-final-12's views (root delay buffer taken back, fixed padding
       ceiling, route stage's incremental session split ahead of hold
       repair); SIGNOFF OPEN on mutants alone, 29 passed
     - +21.9 (sign-off)
     - 0
     - +8.7 (FF, sign-off)
     - 0
     - 0 (router, five iterations, and the sign-off routing check)
     - 51,221 at the route stage
     - 75,613
     - `Top rebuilt from its tree stage with the balancing mended <rebuild_top13.rst>`_
   * - dac-final-13
     - ``zcal_dac``
     - final layout from an empty ``build/`` at 7e0db0a, with the
       supply-gap stage of 263c41a (13 rail stacks taken out); SIGNOFF PASS,
       29 checks; no bend and no line-end gap on M4 to M6
     - +10.3 (sign-off)
     - 0
     - +0.6 (FF, sign-off)
     - 0
     - 0 (router, seven iterations, and the sign-off routing check)
     - 37,745 at the route stage
     - 11,507
     - `Rebuild with whole-layout wire checks <rebuild_final13.rst>`_
   * - top-14
     - ``zcal_top``
     - final layout from an empty ``build/`` at 7e0db0a and 3e0e3b1 on
       dac-final-13's views (channel vias mended), with the supply-gap stage
       of 263c41a (32 rail stacks taken out); SIGNOFF OPEN on mutants alone,
       29 passed; no bend and no
       line-end gap on M4 to M7
     - +21.9 (sign-off)
     - 0
     - +8.7 (FF, sign-off)
     - 0
     - 0 (router, five iterations, and the sign-off routing check)
     - 51,221 at the route stage
     - 75,613
     - `Rebuild with whole-layout wire checks <rebuild_final13.rst>`_

The cell counts of placed runs leave out taps, and the top's count is its
own logic without the partitions. The core area of the top includes the four
partitions.
