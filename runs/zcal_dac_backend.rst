Partition back end
==================

The partition was taken from placement through scan stitching, the clock
tree, routing and the final layout to GDS and its views in four passes. The
last, dac-final-4, passes the sign-off command. The first two passes are
described first, because they found the faults that the later ones fix.

Scan chains
-----------

Four chains on ``clk`` run from ``scan_in[3:0]`` to ``scan_out[3:0]`` over all
3,972 scan flops, 993 per chain. Each chain covers one vertical strip of the
core, going up the strip's western half and down its eastern half. The
shift simulation passes on all four chains of the stitched netlist and of the
netlist after the clock tree (256 bits each). On a chain broken by feeding one
flop from its own output it reports ``FAIL chain 1, 0 of 256 bits wrong, 256
unknown``.

The chain ends are not at the pins. The floorplan check on the stitched
database gives::

  FAIL  port_registers: 7 ports without a register within 10 um, worst 80.2 um

The stitching must start and end each chain on a flop next to its pin.

Clock tree
----------

The first tree (dac-cts-1) hung the SRAM clock pins on leaves that the leaf
net pattern matched, which included the clock gates' gated trees. The pattern
now takes only the ungated register tree's leaves (dac-cts-2).

.. list-table::
   :header-rows: 1

   * - figure (dac-cts-2)
     - SS
     - FF
     - plan
   * - flop insertion delay, ps
     - 273 to 370
     - 163 to 256
     - 200 in the partition
   * - skew over all flops, ps
     - 97.1
     - 92.3
     - 35 in the partition, 100 overall
   * - setup WNS after repair, ps
     - +10.0
     - +282.7
     -
   * - hold WNS after repair, ps
     - +14.2
     - +9.9
     -

The insertion and skew figures are from ``scripts/check_clock.tcl`` on
placement estimates, one corner a session. The clock gates sit on a separate
tree whose branches the tree builder balances only coarsely, so the gated
accumulators arrive last. Hold repair added 3,605 buffers for 2,361
endpoints, mostly on the chains and at the input ports. Both the insertion
delay and the skew miss the partition's budgets, and the sign-off check of
port-register skew (30 ps on ASAP7) is likely to fail.

Routing
-------

Global routing on M2 to M6 ran with no overflow (M2 45% and M3 46% used).
Setup read -33.5 ps before the incremental repair and -8.9 ps after it, on
one path from ``bank_read_address[5]_reg`` to ``sts_busy_reg``. Detailed
routing took about 70 minutes on 4 threads and went from 5,417 violations to
0 in six passes, with no antenna violation. The filler step then stopped::

  [ERROR DPL-0050] No fillers found for RVTN.

Each threshold flavour's rows need their own filler cells. The list was
fixed, and the routed database is now written before fill, but that routed
database was lost and the rerun had not finished.

.. image:: images/zcal_dac_cts.png
   :width: 400

The picture shows the partition after the clock tree (dac-cts-2).

Final layout (dac-final-3)
--------------------------

The third pass ran on the RTL with the phase-slip check and ``CANCEL``, from
synthesis to the final layout on 8 threads, with three changes to the flow:

- Each chain starts and ends on the flop nearest its scan pin. The port
  register check on the stitched database now passes (worst 4.7 um).
- Each memory gets its own clock buffer, driven from the parent of the
  nearest register leaf, instead of loading a leaf net with its 50 fF of
  clock pins.
- The clock tree's latency to the registers is written beside the timing
  views, for the top to balance against.

Detailed routing took 43 minutes and ended with no violations, global
routing with no overflow (26% of the resources used). The final report on
extracted parasitics gives::

  setup  SS worst     27.1 ps  total        0.0 ps
  hold   SS worst     17.1 ps  total        0.0 ps
  setup  FF worst    289.3 ps  total        0.0 ps
  hold   FF worst      1.3 ps  total        0.0 ps

The worst setup path runs from ``u_correlator.g_subdac[7].load_q_reg`` to an
accumulator, and the worst hold path from a fold lane's mask register into
bank 0's write port.

.. list-table::
   :header-rows: 1

   * - clock latency, extracted, no driving cell
     - SS
     - FF
   * - mean over 3,999 registers, ps
     - 221.5
     - 135.7
   * - earliest, ps
     - 176.1
     - 107.7
   * - latest, ps
     - 253.7
     - 156.8

At SS all registers but one arrive between 205.7 and 253.7 ps, and the
memories are the latest. The one outlier (176 ps,
``u_correlator.g_multiply[0].u_multiply.product_imag[24]_reg``) hangs on a
branch net of the correlator's gated tree rather than on a leaf, so the
partition's own skew is 78 ps against the plan's 35 ps. The clock stage
now moves such registers onto a leaf net (dac-final-4).

Signed-off layout (dac-final-4)
-------------------------------

Sign-off of dac-final-3 failed three checks, none of them on the layout:
``structure`` (bit 15 of ``cmd_arg`` is read by no command), ``sdc`` (no
budget for the scan ports in the configuration) and ``record`` (no
``runs/signoff.csv`` yet). The configuration now lists the reserved bit and
the scan port budgets. The same run's rule check found 156 padded cells
without their free site, because the repair after global routing legalized
without the padding, and one register hung on a branch net of the
correlator's gated tree. Both were fixed in the flow, and the tree and
routing were run again (dac-final-4, 6 threads, 50 minutes of detailed
routing, no violations).

``signoff run signoff/zcal_dac.toml --record`` on dac-final-4 ends with::

  SIGNOFF PASS zcal_dac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off, dac-final-4)
     - value
   * - setup slack, SS
     - +28.4 ps
   * - hold slack, FF
     - +2.2 ps
   * - clock latency, mean at SS
     - 242 ps
   * - clock skew
     - 34.9 ps
   * - port register skew
     - 17.0 ps
   * - static IR drop
     - 0.78% (5.5 mV), limit 1%
   * - power, workload
     - 48.6 mW, of which 43.4 mW in the memories
   * - line and branch coverage
     - 99.4% and 98.7%
   * - mutants caught
     - 96.7%, 90% in control logic
   * - placed cells
     - 32,301

The project's rule check on the same layout counts no wire on reserved
tracks and no missing padding, but 86 clock segments below the trunk layers
that are not pin access. They are track changes of 0.1 to 3.9 um on M4
inside the upper levels of the tree, where the router leaves M5 to pass a
strap. This misses the rule and stands in the pending list.

.. image:: images/zcal_dac_final.png
   :width: 400

The picture shows the cells of the final layout (dac-final-4).

