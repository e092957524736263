Partition placement
===================

The first full placement of ``zcal_dac`` (``LANES = 1``) ran at a 108.48 um
square outline, sized from the netlist at 54% with the scan flops and the
padding counted.

Scan enable built as a buffer chain
-----------------------------------

After global placement the worst slack was -1,375 ps. ``repair_design`` had
built ``scan_en``, which reaches all 3,972 scan flops, as a chain of about 60
buffers, and the free test controls put that chain into functional timing.
The fix was a fanout limit of 20 in both SDC files, so that repair builds a
tree, and case analysis that holds ``test_mode`` and ``scan_en`` at 0 in the
functional mode (1 in the shift mode). The flow releases them only while
``repair_design`` runs. Worst slack at global placement went to -1.2 ps.

Legalizer stalled on the correlator's density blockage
------------------------------------------------------

A partial blockage that holds the middle of the core to a lower density
stalled ``detailed_placement`` for over 7 minutes. The blockage now shapes
only global placement and is removed before legalization.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS at SS
     - +5.2 ps / 0
   * - hold at FF, ideal clocks
     - -10.2 ps
   * - cells without taps
     - 29,122 (SLVT 16.4%)
   * - utilization, cells, taps and macros
     - 49.5% (55.2% with padding)

The worst paths end in the correlator's 40-bit accumulators::

  5.2 Startpoint: u_correlator.g_subdac[2].load_q_reg Endpoint: accumulators[356]_reg
  6.7 Startpoint: u_correlator.g_subdac[2].load_q_reg Endpoint: accumulators[354]_reg
  10.0 Startpoint: u_correlator.sweep_pipe[0][8]_reg Endpoint: u_correlator.g_multiply[0].u_multiply.u_real.nibble_q[2][22]_reg

About 190 ps of the accumulator path is the buffering of ``load_q``'s fanout
across three 40-bit accumulators. The margin will not survive the clock
tree's skew, so a copy of ``load_q`` per accumulator is the next RTL change.

.. image:: images/zcal_dac_place.png
   :width: 400

Memories are orange, flops dark blue, clock gates red and other logic light
blue. Clock tree, routing and the rule check were not run.
