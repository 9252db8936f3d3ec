Design review
=============

The plan was reviewed before design work by engineers who had no part in it.
They worked concrete cases through it (area and pins against the floorplan,
timing budgets across boundaries and corners, clock and power plans, and the
design's own hazards) and reported the faults they could show, each with its
failing case. A second review of the plan against the requirements followed
with five more cases. The plan was corrected for every accepted finding. This
table keeps the result. The last column names the run that covers the case:
testbench runs by their ``+test=`` name (see the verification plan), model
tests by their script, and flow runs by their record in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A Jacobi angle taken from atan2 reaches 90 degrees and swaps a pair
       that has already converged (a_pp = 100, a_qq = 1000, \|a_pq\| = 1
       gives 89.94 degrees), so the off-diagonal norm stops falling after the
       first sweep.
     - high
     - The inner rotation: 2 theta from (\|a_pp - a_qq\|, 2 \|a_pq\|) with the
       sign of a_pp - a_qq setting the direction, so \|theta\| is at most 45
       degrees.
     - eigen model tests (off-diagonal norm after each sweep, the converged
       pair); ``+test=decomposition`` compares eigenvector-dependent outputs
       with the model bit for bit
   * - 2
     - The 16-bit working matrix overflows. R55 = R66 = \|R56\| = 20000 gives
       a diagonal of 40000 after rotating (5,6), and a rank-one covariance has
       an eigenvalue equal to its trace.
     - high
     - A is scaled by 2^-e on load (e = 0 to 4, from the trace) and the
       rotation pipelines saturate.
     - eigen model tests (full scale, rank one, two equal beams); eigen unit
       bench; ``+test=decomposition`` with full-scale and rank-one inputs
   * - 3
     - Halved CORDIC micro-angles are not micro-angles, so the rotation
       stages cannot use the vectoring CORDIC's direction bits for theta.
     - high
     - A third CORDIC in rotation mode recodes theta into direction bits. A
       round grows to about 290 cycles and a decomposition to about 26,200.
     - ``FIGURE decomposition_cycles``; eigen unit bench against the model
   * - 4
     - A clock gate that is closed at power-on keeps its registers from
       seeing the synchronous reset, and a stale valid flop sends an extra
       beat.
     - high
     - The gate's enable is its functional enable OR the level's registered
       reset, and each reset's minimum length includes the gate cycle.
     - ``+test=reset_min`` from a random start with output counts checked;
       gate-level simulation from random starts (sign-off gatesim)
   * - 5
     - Interferer words are used before they are written: a user paired
       with user 20 gets its own eigenvectors about 520,000 cycles before
       user 20's.
     - high
     - A per-slot interferer-valid bit, set by the last interferer word and
       cleared by reset, slot clear, steering write and pairing write. While
       it is clear the removal is skipped (a = 0).
     - ``+test=latency``: a user paired with user 20 checked against the
       model bit for bit before and after the interferer words arrive
   * - 6
     - A re-steered slot keeps the old user's state and averages the new
       user into it.
     - medium
     - A steering write or a disable clears the slot's three valid bits.
     - ``+test=reconfig``: re-steering a user in mid-traffic
   * - 7
     - A truncating covariance update settles 31.5 LSB low for a mean of 800
       and gives R_ij and R_ji offsets that are not conjugate.
     - medium
     - Round to nearest in the product, and a dithered rounding of the
       average with a complementary offset below the diagonal (see case 9).
     - lane model tests (constant input settles, R exactly Hermitian); lane
       unit bench; every bit-exact testbench comparison
   * - 8
     - Four 128-bit buses on an M6 reservation sized for two need 822 of 781
       reserved tracks over lane 2.
     - medium
     - Only the ingress and write-back buses cross the lanes. Outputs and
       readouts leave southward into a 20 um logic band.
     - top global route with no overflow over the lanes (first full pass);
       the floorplan check of the reservation in CI
   * - 9
     - The late-change registers overflow the lane's scan chains (250 spare
       flops against 384 needed, with the pins frozen).
     - medium
     - Chains of up to 1,800 flops, with room for 600 more flops in the
       lane's four chains.
     - floorplan and scan check in CI (chain lengths); scan shift simulation
       before and after the late change (first full pass)
   * - 10
     - Sizing on synthesized cells misses the SRAM hold buffers and the
       clock buffers (2.6% or more).
     - medium
     - Cells are counted at synthesis and after the first placement with
       repair, and ``ROT_PIPES`` is set on the placed count.
     - cell-count record in ``runs/`` at synthesis and placement
   * - 11
     - With the egress register clocked 375 ps after the clock port, data
       would arrive after the 560 ps budget allows.
     - not a fault
     - None needed, because the budgets count from the mean clock arrival at
       the port registers. The ingress and egress registers are kept within
       30 ps of their mean.
     - sign-off timing at every corner with the port-register skew item

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Averaging stops for weak users. With a fixed scale of 16 and k = 6, a
       user 30 dB below full scale whose vectors alternate between beam 0
       and beam 1 writes R00 = 16 and then never moves, because every
       difference smaller than 2^(k-1) rounds to zero. A model with the same
       formula agrees bit for bit.
     - high
     - The scale is set per slot from its first vector's power and kept
       until the slot is cleared. The rounding offset of the average is a
       k-bit dither from a per-lane LFSR, with the complementary offset below
       the diagonal so that R stays Hermitian.
     - lane model test of the weak user (a fixed-offset variant fails it);
       ``+test=weak_user`` checks that a beam-5 vector keeps a nonzero
       projection, a property that a flawed model would not hide
   * - 13
     - Disabling an interferer leaves its directions removed from the paired
       user, because only the disabled user's own slot is cleared.
     - medium
     - Disabling a user or writing its steering entry also clears the
       interferer-valid bit of every slot whose pairing entry names it.
     - ``+test=reconfig``: user 3 paired with user 12, user 12 disabled
   * - 14
     - A decomposition or a write-back started before a clear sets the valid
       bit again: the old terminal's eigenvectors land in a slot that was
       cleared for a new one, and a pairing write during an interferer burst
       is undone by the burst's last word.
     - high
     - A job whose user is cleared is void and its results are dropped.
       Every clear waits for a burst already started to that lane, so it
       lands after the burst's last word.
     - ``+test=reconfig``: disable and enable during a decomposition, and a
       pairing write during an interferer burst
   * - 15
     - An asynchronous reset edge reaches synchronous-reset logic at
       different times, so a bridge request can be loaded while its address
       and data are cleared, and a wrong value is written into the running
       core's configuration.
     - high
     - Each reset synchronizer is followed by two plain flops, so the reset
       asserts on a clock edge too. The bridge's address and data registers
       have no reset.
     - ``+test=reset_bridge``: an AHB reset in each cycle of a bridged
       steering write leaves the entry old or new
   * - 16
     - Back-to-back vectors use every cycle of a covariance SRAM, so a
       readout that only takes idle cycles never starts and the refresh of
       all users stops.
     - high
     - A waiting readout goes before the next update on that SRAM. One
       update and one readout take about 192 cycles, within the 256-cycle
       rate.
     - ``+test=workload``: ``DECOMP_COUNT`` keeps rising while every lane is
       offered vectors back to back

Late change
-----------

The coefficient gains (lane version 2) were reviewed apart from their
design, against the requirements and the specification, with the RTL and
bench patches applied to a copy by ``make eco-rtl``. Cases were worked
through the lane unit bench and the top bench in simulation only. Version 2
has had no synthesis, layout, timing, gate-level or scan shift run, so its
timing, scan chains and flop counts were checked by reading the RTL alone.
The change's own figures were recomputed and agree: 500 new flops in the RTL
(488 once the unread low product bits are dropped), chains of about 1,756
flops, 2 cycles of added latency, the Q2.10 range and the table of examples.
Finding 17 was fixed in the specification, the lane model and the RTL patch,
and its failing phase now passes with its checks unchanged. Finding 18 is answered by a new
lane unit case, which ``make eco-cases-check`` compares with its generator.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - A re-steered slot keeps the old user's gains, although the gains are
       the user's. User 5 has all four gains at 0 when users 5 and 13 swap
       slots. User 13, whose gains were never written, then gets an all-zero
       output for every vector once its eigenvectors arrive, because it
       inherits user 5's gains. This is the case of item 6 for the new
       state.
     - medium
     - Fixed. A clear of all three bits of a slot, which the top sends for
       a steering write or a disable, also sets the slot's four gains to
       0x400, in the lane model and in the RTL. Software writes a user's
       gains after steering or enabling it. A projection that has started
       when the clear lands keeps the old gains, like the valid bits it
       sampled, so the reset is held until it ends (8 flops, one a slot).
     - ``+test=gain``, phase ``re-steered gains`` as the review wrote it,
       which failed at user 13's first vector (expected ``fb27096e...``,
       seen zero) and passes since the fix (run eco-test-2), and phases
       ``disabled gains``, ``every slot`` and ``every slot busy``; lane
       unit bench case ``gain_clear``, seeds 14 and 15
   * - 18
     - No committed test reaches c = -131072 with a gain of -1.0 (0xC00),
       the case that the specification names. A lane whose saturation bound
       is 131072 instead of 131071 returns -131072 there instead of 131071.
       Such a lane passes the lane unit case ``gain`` with both seeds and
       the top runs ``gain`` (before phase ``re-steered gains`` was added),
       ``gain_workload`` and ``latency``, which were the runs tried.
     - low
     - A lane unit case whose eigenvectors set each c exactly. It drives c
       from -131072 to 131071 with gains at both ends of the range, puts
       -1.0 on c = -131072 (8 times) and +-0.5 and +-1.5 on odd c (35
       products at the half LSB). It passes on the design, and fails on
       that bound and on rounding the half LSB down.
     - lane unit bench case ``gain_limits``, seeds 12 and 13
       (``make eco-unit``)
