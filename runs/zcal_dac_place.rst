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

Port registers far from their pins
----------------------------------

The floorplan check found 101 ports of the second placement (dac-place-2)
whose first register lay far from the pin, up to 117 um for the command and
result buses::

  FAIL  port_registers: 101 ports without a register within 10 um, worst 117.5 um

The plan asks for a register within 10 um of every partition port, and the
top's bus budgets assume it. Global placement pulls each such register toward
its other loads. The place stage now moves each port's first registers, with
the port buffer and any gate between them, next to the pin right after global
placement, and legalization and repair follow as before. Moving the flops
alone was not enough: the QN inverters and output buffers of ``sts_busy`` and
``sts_done`` stayed where global placement had put them, and those two ports
ran 100 um out and back. Run dac-place-3 has every register within 4.7 um of
its pin, for 0.7 ps of slack.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS at SS
     - +4.5 ps / 0
   * - hold at FF, ideal clocks
     - -10.2 ps
   * - cells without taps
     - 29,164 (SLVT 16.4%)
   * - utilization, cells, taps and macros
     - 49.5% (55.3% with padding)
   * - farthest port register
     - 4.7 um

The worst paths of dac-place-2 end in the correlator's 40-bit accumulators::

  5.2 Startpoint: u_correlator.g_subdac[2].load_q_reg Endpoint: accumulators[356]_reg
  6.7 Startpoint: u_correlator.g_subdac[2].load_q_reg Endpoint: accumulators[354]_reg
  10.0 Startpoint: u_correlator.sweep_pipe[0][8]_reg Endpoint: u_correlator.g_multiply[0].u_multiply.u_real.nibble_q[2][22]_reg

About 190 ps of the accumulator path is the buffering of ``load_q``'s fanout
across three 40-bit accumulators. The margin will not survive the clock
tree's skew, so a copy of ``load_q`` per accumulator is the next RTL change.

.. image:: images/zcal_dac_place.png
   :width: 400

The picture is of dac-place-3. Memories are orange, flops dark blue, clock
gates red and other logic light blue. The bands of port registers run along the
north and south edges. Clock tree, routing and the rule check were not run.
