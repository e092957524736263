Integration notes
=================

``zcal_top`` is delivered as one hard macro for the chip, which places two
instances, one for each group of four transmit DACs. Each instance contains
its four ``zcal_dac`` partitions and 24 SRAMs, so the chip sees no inner
hierarchy. The ports and registers are given in the Interface specification.

Placement at the chip
---------------------

Place the macro unrotated (R0), with its north edge facing the DACs. The
observation and trim pins of DAC ``N`` lie on the north edge, directly above
partition ``N``, in bit order, so the buses from each DAC come straight down.
APB, ``irq``, ``rst_n``, ``pclk`` and the tone request are on the west edge,
``clk`` enters at the southwest corner, and the scan ports are on the south
edge.

The macro routes signals on M1 to M7 and power on M8 and M9. One track in five
on M6 and M7 is left free over the whole outline, on a grid of 0.32 um
anchored at the macro's origin, for the chip's DAC data buses. When you place
the macro, keep its origin on a multiple of 0.96 um from the chip's track
origin, so that these tracks line up with the chip's own.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk``
     - 1.1 GHz (909 ps). The macro's clock tree must reach every flop within
       600 ps of the pin, with at most 100 ps of skew
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
   * - ``rst_n``, ``presetn``
     - asynchronous assertion; each domain releases its reset through its own
       synchronizer, so the chip needs no reset sequencing
   * - ``scan_en``, ``test_mode``
     - 0 in functional operation, 1 for scan shift at 10 ns on both clocks
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - 19 chains: four per partition on ``clk``, two of the top's on ``clk``
       and one on ``pclk``. The chains invert, because the scan flop has only
       an inverted output.

Port timing
-----------

Budgets are measured from the mean clock arrival at the macro's port
registers, and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay
   * - ``obsN_data``, ``obsN_valid``, ``obsN_start``
     - 410 ps input
   * - ``trimN_value``, ``trimN_update``, ``tone_select``, ``tone_enable``
     - 450 ps output
   * - APB and ``irq``
     - 5 ns input and output, on ``pclk``

The chip's drivers are taken as ``BUFx2_ASAP7_75t_L`` and its loads as 10 fF
in the macro's own sign-off.

Power
-----

The macro's grid is fed at the chip's bumps on its M9 straps. The chip's bump
map is not part of this macro, so the IR analysis assumes one bump of each
rail on a grid of 57.6 by 48 um, VDD and VSS staggered by half a pitch. Each
bump is taken as a 16 um pad that feeds every M9 strap of its net under it,
at points 2 um apart along the strap (``scripts/power_sources.py`` writes
them into the top's sign-off configuration). Check these points against the
chip's bump map. The static drop budget is 3% in total, shared as 1% inside
each partition and 2% in the top, with 3 mW for each 1R1W bank and 4 mW for
each 256x64 memory in the IR analysis.

Views
-----

The hand-off views are the GDS, a LEF abstract, Liberty at SS, TT and FF, the
netlist, SPEF and the SDC of each mode. Timing views are written one corner a
session, without a driving cell on the clock. ``make dac-views`` writes the
partition's abstract and Liberty from its final layout and extracted
parasitics, together with the clock latency from its ``clk`` pin to its
registers at each corner (``build/zcal_dac/zcal_dac_ss_latency.txt`` and the
like), to which the top balances its own registers. ``make dac-final`` and
``make top-final`` write each level's GDS, DEF, netlist and SPEF under
``build/``.
