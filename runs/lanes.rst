LANES choice
============

The plan sets ``LANES`` from the first synthesis of the partition, to the
value whose cell count comes nearest 22,000. Both values were synthesized
with ``flow/lib/synth.tcl`` at SS, the macros as black boxes.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - cells without buffers
     - area with macros (um2)
     - flops
   * - 2
     - 33,708
     - 32,553
     - 5,951.8
     - 4,399
   * - 1
     - 28,211
     - 27,243
     - 5,245.3
     - 3,974

``LANES = 1`` is nearest, so ``zcal_pkg`` sets it. A DFT pass then takes
512 valid cycles (``dft_pass_cycles`` 512 in the workload run), so the
goal ``dft_pass_cycles * correlator_lanes <= 512`` is met exactly. A value of 4
was not synthesized by the flow. A rough mapping outside the flow gave 57,506
cells for it, far from the target.

Both counts are above the 22,000-cell estimate. The correlator's 40-bit
accumulators and result buffer, which do not shrink with ``LANES``, account
for most of the difference. The locked ceiling of 44,000 cells (66,000 with
the allowed factor of 1.5) is met.
