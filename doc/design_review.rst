Design review
=============

The plan was reviewed against the requirements before design work. Concrete
cases were worked through it for ordinary operation, limits and errors, and
budgets, and only faults that could be shown with a failing case were kept.
The plan was then fixed as below, and the design specification carries the
fixes.

The testbench runs are runs of ``tb/zcal_tb.sv``, and the model tests are in
``model/test_model.py``. In the last column, "exists" marks a test that is in
the repository and passes, and "planned" one that is not written yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Sensitivities measured only in the first iteration. A tone selected
       again restarts at another phase (180 degrees for bin 17 restarted 256
       samples later), so the gain column points the other way and the update
       increases the error.
     - high
     - All seven passes of a tone come from one tone session in each
       iteration.
     - exists: testbench run ``calibrate``, with the tone restarting at a
       new phase in every session
   * - R2
     - No settling after a trim commit. With one record of latency through
       the DAC and receiver and ``S = 0``, the "+" pass measures the old
       trims and the "-" pass the "+" trims, so the sensitivity has the wrong
       sign.
     - high
     - After each tone change and each commit the partitions discard a
       programmed number of whole records (``SETTLE``) before averaging.
     - exists: testbench run ``calibrate`` (300-cycle receiver latency in
       the loop; with ``SETTLE`` cut to 0 its mismatch check fails), and the
       bit-exact ``solve`` and ``solve_s1`` runs, whose records change only
       at a record boundary after each commit
   * - R3
     - Tone bins at multiples of 32. At bin 32 a sub-DAC's tone and image
       share one DFT bin, and at 64 or 128 the tone lands in the DC result,
       so an even spread 32, 64, ..., 256 fails on all tones.
     - high
     - A bin must be nonzero, below 256 and not a multiple of 32. Other
       values are refused with ``apb_slverr``.
     - exists: model tests ``test_bin_128_puts_the_tone_in_dc``,
       ``test_bin_32_puts_tone_and_image_in_one_bin`` and
       ``test_config_refuses_bins``, and testbench run ``registers``
       (refused bins)
   * - R4
     - Update not scaled by the perturbation step. With ``d = 4`` and
       ``G = 0`` a 40 LSB gain error falls by only a quarter per iteration and
       stalls 1 to 2 LSB short.
     - medium
     - The solution is multiplied by ``d`` and keeps its fraction until the
       final rounding. Each kind's update is also made zero-mean across the
       sub-DACs, so the common offset, gain and delay do not drift.
     - exists: model test ``test_gain_error_removed_in_one_iteration``
       (within 1 LSB at ``G = 0``, ``d = 4``), and testbench run
       ``calibrate``
   * - R5
     - Correlator double-booked at ``S = 0``, and no time to read the 24
       results at ``S = 1``, with ``LANES = 2``.
     - medium
     - A pass starts only when the correlator is free, results are copied to
       a buffer at the end of a pass, and a pass does not end into an unread
       buffer.
     - exists: testbench runs ``solve`` (``S = 0``) and ``solve_s1``
       (``S = 1``), back-to-back passes checked against the model
   * - R6
     - A bench that counts pipeline fill reads 261 cycles per pass and fails
       the limit of 512 on cycles times lanes.
     - low
     - ``dft_pass_cycles`` counts valid cycles from a pass's first bank read
       to its last, inclusive.
     - exists: testbench run ``workload`` (``dft_pass_cycles`` 512 at
       ``LANES = 1``)
   * - R7
     - A core reset cleared the trim outputs without a strobe. A DAC that
       loads on the strobe keeps its old trims, and the next iteration mixes
       two operating points.
     - medium
     - ``trim_update`` is high for one cycle after a core reset ends.
     - exists: testbench run ``core_reset``, with a DAC model that loads
       only on the strobe
   * - R8
     - A saturated solve froze all three trims of a sub-DAC. One that needs
       +600 LSB of offset stopped at 450 with gain and skew unconverged, and a
       perturbation at the rails was undefined.
     - medium
     - Each trim is clamped on its own to ``-511 + d`` to ``511 - d`` with a
       status bit each. Only a singular system leaves a sub-DAC unchanged.
     - exists: model tests ``test_clamp_sets_its_bit`` and
       ``test_singular_sub_dac_keeps_its_trims``, and testbench runs
       ``solve`` and ``clamp`` (trim clamped at the range, singular sub-DAC)
   * - R9
     - Ports with no driver or load in the limits. Sign-off fails such ports
       in each mode, and the first limits named only the functional
       ports in ``func``.
     - medium
     - The top's limits end with an entry that gives all ports a driver and
       load in all modes. The partition's port entries are in its own
       configuration.
     - exists: ``signoff run --early`` on both levels in CI
   * - R10
     - Clock H split at the die's midpoint. The west column shifts the row,
       so the arms differ by 50 to 70 um, which is 30 to 44 ps against a
       20 ps budget.
     - high
     - The H is split by the partitions' pins, and the skew budget is
       rebalanced with 15 ps of margin.
     - exists: ``scripts/check_clock.tcl`` with ``FLAT=1`` over every flop
       of the flat design at SS and FF (fails on a slowed partition branch).
       On placement estimates the four partition clock pins arrive within
       1 ps of each other (run top-final-2)
   * - R11
     - Cell ceilings of 44,000 and 34,000 read as relaxing the estimates of
       22,000 and 17,000.
     - high
     - Not adopted. The counts are estimates, synthesis settings alone move a
       count by half, and the size is held by setting ``LANES`` nearest
       22,000 cells per partition and by the outline derived from the
       measured area. The ceilings catch gross growth only.
     - exists: the run record of the first synthesis (``runs/lanes.rst``),
       with the cell counts and ``LANES = 1``
   * - R12
     - The twiddle macro covered the centre of the partition's south edge,
       where ``clk`` and ``rst_n`` were planned, so no register could be
       within 10 um of those pins and the buses lost frontage.
     - medium
     - The bank columns stop about 12 um above the south edge so that a bus
       band runs under them. The twiddle macro keeps R0 with its pins facing
       west, and ``clk`` and ``rst_n`` sit east of it.
     - exists: ``scripts/check_floorplan.tcl`` (pin sides, macro
       orientation, port-register distance). It found 101 ports with their
       register far from the pin in the first placement, which the flow now
       fixes
   * - R13
     - Power straps of 0.2 um on M6 and M7. With reserved tracks every
       0.32 um and 0.072 um of spacing for wide wires, a strap can be at most
       0.144 um wide.
     - medium
     - Straps on M6 and M7 are groups of minimum-width wires on the four
       free tracks, because the layer's width table has no width between
       0.032 and 0.16 um. Lateral current goes on M5 and M8, and the IR
       estimate was redone.
     - exists: ``scripts/check_rules.py`` (no wire on reserved tracks in
       the routed partition), and the sign-off ``ir`` check (0.78% in the
       partition, run dac-final-4; the top's not yet run)
   * - R14
     - The LEF lists VDD and VSS as pins, so "five or more pins" covers most
       logic cells, and the area estimate left the padding out.
     - medium
     - All LEF pins count, supply pins included, and the outline includes
       the padding.
     - exists: ``scripts/check_rules.py`` (no missing padding, 22,564
       padded cells on the placed partition),
       ``scripts/check_floorplan.tcl`` (utilization with padding, exists)

Second review
-------------

A second reading of the plan against the requirements gave five more cases.
Each was turned into a directed test and run on the design as it then stood
before any fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R15
     - Lost samples shift the tone phase. The tone runs on in DAC time, so a
       record that starts 100 valid cycles after the last one, or two cycles
       with ``obs_valid`` low between two whole records (8 samples, 28
       degrees at bin 5), puts two tone phases into one sensitivity. The
       second case was not detected at all.
     - high
     - Every cycle counts toward the 128-cycle record period. A record start
       that is not a whole number of periods after the previous one sets
       ``SLIP`` and marks the passes in flight and the tone session bad, and
       the top repeats all seven passes of the tone.
     - exists: partition bench run ``slip``, testbench run ``slip`` (both
       failed before the fix)
   * - R16
     - A short record while a pass is only being correlated damages that
       pass's result, and only an averaging pass would be marked.
     - medium
     - None needed. The specification marks every pass that is settling,
       averaging or correlating, and the RTL did so already.
     - exists: partition bench run ``correlating`` (passed before any
       change; a variant with the short record after the correlation fails)
   * - R17
     - A stopped or always-short stream on one DAC hangs the run on all four.
       The passes never finish or repeat without bound, ``irq`` never comes
       and the other DACs can stay on perturbed trims.
     - high
     - ``LIMITS`` bounds the time of one pass and the repeats of a tone
       session. On either the run aborts, cancels every partition's passes
       (new command ``CANCEL``), lowers the tone, commits the iteration's
       unperturbed trims and ends with ``ABORTED`` and ``ABORT_DAC``.
     - exists: testbench run ``abort``, partition bench run ``cancel`` (both
       failed before the fix)
   * - R18
     - A larger perturbation step in a later run pushes a trim clamped for the
       old step past the rails (507 + 32 wraps or saturates), so the
       sensitivity comes out 44% low or with the wrong sign.
     - high
     - A run first clamps every trim to the range of its own step, records
       the clamp in ``CLAMP_N`` and commits the trims before the first
       settle.
     - exists: testbench run ``clamp`` (failed before the fix), model test of
       the run-start clamp
   * - R19
     - A short core reset while a write of ``CONTROL.RUN`` waits: the core
       leaves reset before the bridge has seen it, finds the request still
       up and starts a run, while the write is answered with
       ``apb_slverr``.
     - high
     - After a core reset the core takes a request only once it has seen the
       bridge's view of the reset and then the request low.
     - exists: testbench run ``core_reset`` (a 4 ns reset started a run
       before the fix)
   * - R20
     - A double-width trunk is not a legal wire. The kit allows 0.032, 0.16
       and 0.288 um on M6 and M7 (0.024, 0.12 and 0.216 um on M5), widths at
       even multiples of the minimum break M5.W.3 to M7.W.3, and a 0.16 um
       wire with 0.072 um of spacing on each side takes 0.304 um, more than
       the 0.288 um between reserved tracks.
     - high
     - The trunk is drawn at minimum width on a free track, and its
       neighbouring tracks are blocked for other wire along every trunk wire
       longer than 1 um.
     - exists: DRC in the sign-off run of both levels, and the trunk delay
       and insertion in the flat clock check at SS
   * - R21
     - No pin drop is a pure via stack. M6 tracks (y = 0.016 + 0.064k) never
       line up with M4 tracks (y = 0.012 + 0.048j), nor M5 with M3, so a drop
       from the trunk to an M1 pin always has short M5 and M4 pieces. A check
       that exempts only vias counts an error at every pin, and one that
       exempts 3 um around a pin passes the 86 M4 jogs of the partition's
       first layout.
     - high
     - The only exemption is the drop at a pin: the vias, and at most one
       track pitch of wire on each layer between the pin and the trunk.
     - exists: rule-check case ``bad_trunk_jog.py`` (a 1 um M4 jog on a trunk
       net must be counted)
   * - R22
     - The H split at the die's midpoint. The partition row spans x = 72.00
       to 537.60 um, so its centre is 304.8 um, not the 268.8 um midpoint of
       the die, and arms split at about 270 um differ by about 70 um, about
       40 ps against 15 ps between partition pins.
     - medium
     - The trunk splits at the midpoint of the placed partition ``clk``
       pins, found by query (313.6 um), as the flow already did.
     - exists: partition pin spread in the flat clock check at SS and FF
   * - R23
     - A length rule on single nets lets long runs escape. A 109 um clock run
       cut by two buffers into three 36 um nets passes a 40 um rule on each
       net while 109 um of clock runs below the trunk layers, and a net at
       39.9 um crosses 40 um when a hold repair moves its buffer two sites.
     - medium
     - A clock net is trunk when it reaches, through any buffers, a register
       more than 40 um from its driver. The nets are classified once after
       the tree is built and stored with the database, and the rule check
       fails if an unlisted net later reaches more than 50 um.
     - exists: rule-check case ``bad_trunk_split.py`` (a long run split into
       short nets must fail)
   * - R24
     - A partition view written without a clock driving cell sees an ideal
       clock edge, because the timing-model writer indexes no arc by clock
       slew. With the 65 to 94 ps of slew at the partition pins in the routed
       top and about 0.2 ps per ps of sensitivity in the first buffer, the
       view's input hold arcs are several ps short, and the top's own repair
       misses hold paths that only flat timing shows.
     - medium
     - Each view is written with ``set_input_transition`` on ``clk`` equal to
       the slew measured at the partition pins in the routed top at that
       corner, after the partition's final trunk.
     - exists: comparison of an input hold arc and the ``rsp_data[13]`` arc
       against flat timing at SS and FF in the top's run record, and flat
       timing at SS and FF in both modes
   * - R25
     - The pin-drop exemption cannot be met at a partition ``clk`` pin. The
       pin is an M5 shape on the partition's south edge, under the
       partition's M6 obstruction, and an M6 pad beside that obstruction
       needs 0.072 um of spacing. The nearest usable M6 track is then
       0.112 um from the pin, more than the one M5 pitch (0.048 um) that
       R21 allows, and a drop within the pitch breaks the spacing rule
       (found on the routed top, not in the plan's review).
     - high
     - The partition's ``clk`` pin is an M6 shape on the lowest free M6
       track, under an M7 track that the top's straps leave free, and the
       top's drop is a V6 on the pin under an M7 riser, with no wire below
       the trunk.
     - run: the rule check counts 0 trunk segments below the trunk layers at
       both levels of the rebuild from an empty ``build/`` (dac-final-8 and
       top-final-8, ``runs/rules_report.txt``)
