Top placement
=============

The top places its own logic around the four partitions, which it reads as
macros through the abstract and Liberty views written from the placed
partition. The outline is 537.60 by 142.08 um.

Black-box parameter in the netlist
----------------------------------

Yosys left a parameter on the black-box ``zcal_dac`` instances (``#(.j)``),
which OpenROAD would not read. The synthesis script now strips it.

Reset and test paths through the partition model
------------------------------------------------

After global placement the worst slack was -632 ps. Free ``test_mode`` and
``rst_n`` paths ran through the reset bypasses into a 513 ps setup arc at the
partition model's ``rst_n`` pin, and ``scan_en`` needed about 900 ps to cross
the die. Both functional SDC files now hold ``test_mode`` and ``scan_en`` at 0
by case analysis, as in the partition.

Port buffers without rows
-------------------------

Detailed placement failed on 377 port buffers above the partitions::

  [ERROR DPL-0036] Detailed placement failed.

There were no rows between the partitions' north edges and the die edge. The
north margin grew from 1.92 to 4.8 um.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS at SS
     - +0.4 ps / 0
   * - hold at FF, ideal clocks
     - +1.5 ps
   * - cells of the top without taps
     - 36,747 (SLVT 10.7%)
   * - utilization, cells, taps and partitions
     - 72.7%

The worst paths run from the register interface into the solver's trim
registers::

  0.4 Startpoint: u_regs.access_addr[4]_reg Endpoint: u_solver.trim_current[5]_reg
  3.8 Startpoint: u_solver.state[2]_reg Endpoint: u_solver.trim_current[9]_reg

Four buffers on the ``scan_en`` nets into the partitions break the slew limit
(about 4.6 ns) in this run. This is not yet understood and is open.

.. image:: images/zcal_top_place.png
   :width: 800

The top's logic gathers in the west column and the western half of the south
strip. Clock tree, routing and the rule check were not run.
