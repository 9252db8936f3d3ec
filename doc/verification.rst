Verification plan
=================

The top-level testbench ``spe_top_tb`` (``tb/spe_top_tb.sv``) checks
``spe_top`` through its ports alone. It was written from the interface
specification, the requirements and the plan, not from the RTL. It drives
vectors into the ingress, takes them from the egress, and reads and writes
the registers over AHB, which is its only window into the design's state.
Expected values come from the reference model in ``model/spe``, so every
comparison of an output vector is bit for bit.

How the bench works
-------------------

Each run executes one script from ``tests/cases/top/``. The scripts are
written by ``tests/gen_cases.py``, which steps the block-level model
(``model/spe/system.py``) alongside every operation it emits. The model sits
on the lane and eigen models and adds framing, steering, pairing, the user
enables, the scheduler's write-back and the clears. A script line is a
register access with its expected response and value, a vector with its four
expected output beats (or two sets of four, where either output is
allowed), a raw ingress beat, a wait, or one of a few
procedures that need cycle-exact control and live in the bench itself: the
reset sweeps, the random start state and the sustained workload.

The egress monitor keeps one queue of expected vectors per lane. An output
vector must be the head of the queue of some lane, so order within a lane is
checked and order between lanes is left free, as the specification allows.
The monitor also checks the handshake rules on every cycle: a stalled beat
stays valid and unchanged, the four beats of a vector leave back to back,
``egr_user`` is constant over a vector and ``egr_last`` is set on the fourth
beat only.

The model cannot know when a decomposition ends relative to vector traffic,
so runs that compare outputs are built in phases. Vectors are fed with
``CTRL.SCHED_ENABLE`` clear, the bench waits until every output has left and
then another 400 cycles so that every covariance update is done, and then
sets ``SCHED_ENABLE`` and polls ``DECOMP_COUNT`` until every user with data
has had a job. It then clears ``SCHED_ENABLE`` and polls ``STATUS`` until the
scheduler and the eigen partition are idle. One more job may start before the
write of ``CTRL`` lands, but it repeats a job on unchanged data, so only
``DECOMP_COUNT`` can show it, and the bench accepts either count. The vectors
that follow are compared bit for bit. Where a single job must run (the void
job and the interferer job), the bench waits for ``STATUS`` bit 1 (eigen
partition busy) and clears ``SCHED_ENABLE`` at once.

Some single-user jobs run with traffic across their write-back. Once the job
is seen in the eigen partition, the bench waits 40,000 cycles and then sends
40 vectors of the job's own user, which covers the end of the decomposition
(41,000 to 44,600 cycles after the start in our runs) with about 5,900
cycles of traffic. A projection of the slot is then in flight for about two
thirds of the time, and the lane holds the first eigenvector word until it
has finished, so the write-back is stalled for up to 98 cycles. Each of
these vectors may be projected on the old set or on the new one, so the
generator computes both outputs (the old one from a copy of the model taken
before the job) and the bench accepts a vector that equals either of them
whole. A vector that mixes words of the two sets fails. Where the user had no
set before the job, the old output is zero. Their covariance updates come
long after the job's readout has ended, so the model applies them after the
job, and the vectors that follow are again compared bit for bit.

Every run starts with both resets asserted together at their minimum length
(32 ``clk`` cycles of ``rst_n`` and 8 ``hclk`` cycles of ``hresetn``), so the
gate-level runs from random starts exercise that case as well. ``clk`` runs
at the ``+period_ns`` that sign-off gives and ``hclk`` at 4.069 ns in every
run. Each run has a watchdog in its script header, and every wait in the
bench has its own limit.

Rules the bench applies
~~~~~~~~~~~~~~~~~~~~~~~

Most rules are the specification's. The bench needs a few bounds that the
specification leaves open, and these are marked as the bench's own.

================================================ ==============================================
Rule                                             Source
================================================ ==============================================
``ing_ready`` and ``egr_valid`` low at every     specification (reset and port rules); at
``clk`` edge while ``rst_n`` is low              power-up from the second edge
``ing_ready`` low at the first six ``clk``       specification (reset and port rules): the lanes
edges after ``rst_n`` rises                      stay in reset through the synchronizer and its
                                                 two extra stages (4 cycles) and the registered
                                                 partition reset (2 cycles)
``hreadyout`` high at every ``hclk`` edge while  specification (AHB-Lite); at power-up from the
``hresetn`` is low                               second edge
first ingress beat offered in the first cycle    specification (at most 8 cycles)
after ``rst_n`` rises is taken at most 8 cycles
later
an access in the first ``hclk`` cycle after      specification
``hresetn`` rises completes with OKAY
an access in the first ``hclk`` cycle after      bench (the specification gives no figure):
``rst_n`` rises ends with OKAY and the right     ERROR is accepted at first, and OKAY must come
data, or with ERROR                              within 64 ``clk`` cycles (16 ``hclk`` cycles)
ERROR is two cycles: ``hresp`` high with         specification
``hreadyout`` low, then both high
no AHB data phase longer than 256 wait states    bench
unlisted bits of a register read as zero         bench (the register table lists the fields only)
writes to read-only registers are ignored with   bench (the specification states it for reserved
OKAY                                             addresses only)
``SLOT_SCALE`` of a cleared slot reads 0 until    bench, from the lane model (the specification
its next first vector                            says only that the scale is kept until a clear)
``SLOT_SCALE`` is 18 for a first vector with     the specification's formula (its text gives the
-32,768 in both parts of a beam                  range of s as 0 to 17)
two jobs on equal covariances in an idle design  bench: ``DECOMP_CYCLES`` is an exact count, and
read the same ``DECOMP_CYCLES``, whichever lane  every lane reads out at the same rate while the
holds them                                       eigen partition takes a word every cycle
each ``DECOMP_COUNT`` increment within 69,632    bench: the 65,536-cycle limit of a
cycles of the last while every lane is           decomposition plus 4,096 cycles for readout and
saturated                                        write-back
================================================ ==============================================

Runs
----

The plusargs of each run are ``+test=NAME``. The figures are printed as
``FIGURE name value`` lines, which sign-off collects.

.. list-table::
   :header-rows: 1
   :widths: 12 30 32 26

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - All 32 users enabled and paired across lanes, the scheduler on, and
       every lane offered vectors back to back (lane order 0, 1, 2, 3) with
       ``egr_ready`` high, until three decompositions have finished and each
       lane has given at least 32 vectors. Random data.
     - Per-lane output order and user, handshake rules, each lane's
       ``VECTOR_COUNT`` against the vectors sent, ``DECOMP_COUNT`` rising at
       least every 69,632 cycles, and an ingress that never runs dry.
       Prints ``vector_interval_cycles`` (the largest over the lanes of the
       mean spacing of a lane's outputs after the first 8), and
       ``workload_start_ns`` and ``workload_end_ns`` (the window for power).
     - rate of one vector per lane per 256 cycles; design review 16
       (readout starved by back-to-back vectors); the activity for power
   * - ``latency``
     - User 0 paired with user 20. User 0 is decomposed first, with its
       own vectors streaming across the write-back, and checked while user
       20 has no data. Then exactly one job runs, which must be user 20's
       because it follows user 0 in round-robin order. User 20's first
       vector is at full scale (scale 16). Before and after that job,
       vectors of users 0, 20, 21 and 25 are also sent one at a time into
       an idle design with ``egr_ready`` high.
     - Interferer-valid clear and outputs without removal before, then
       interferer-valid set and outputs with removal after, bit for bit.
       Prints ``latency_cycles``, the largest count of ``clk`` edges from
       the handshake of a vector's last ingress beat to that of its last
       egress beat, over the single vectors (with and without interferer,
       with and without eigenvectors).
     - design review 5; round-robin order; the 144-cycle limit; a
       write-back held off by projections of its slot
   * - ``decomposition``
     - Four users with distinct covariances: random at 8,000 (user 0),
       rank one at full scale (user 2, every beam at plus or minus 32,767
       after a first vector at half that, so that its products saturate and
       the trace passes 2^18), two equal beams with R55 = R66 = \|R56\| at
       20,000 (user 20) and random at 40, which gives scale 0 (user 27).
       Lane 0 runs with ``FORGET`` at 2. Random back-pressure (50% ready)
       and ingress gaps (30%) while comparing.
     - ``SLOT_STATUS`` and ``SLOT_SCALE`` before and after the jobs, every
       output bit for bit, including inputs at -32,768 that saturate the
       projection of the rank-one user. Prints ``decomposition_cycles``,
       the largest value read from ``DECOMP_CYCLES``.
     - design review 1, 2 and 3; the 65,536-cycle limit
   * - ``weak_user``
     - ``FORGET`` at its reset value 6. User 4 sends 96 vectors that
       alternate between 1,024 in beam 0 alone and 1,024 in beam 5 alone.
       User 12 first sends one vector with 32,767 in beam 0, which fixes its
       scale at 16, and then the same 96 weak vectors, whose products are
       then 16 LSB, far below 2^6. Both are decomposed.
     - ``SLOT_SCALE`` (7 and 16). Probes with beam 5 alone and beam 0
       alone must equal the model and must also have a real part of at
       least 512 in the probed beam. The property is checked by the bench
       itself, because a model with a stalled average would agree with a
       stalled design bit for bit.
     - design review 12
   * - ``reconfig``
     - In order: user 5 disabled and enabled while its decomposition runs,
       and again right after its next job starts;
       users 3 and 12 decomposed with user 3 paired with user 12; user 12
       disabled; user 5 steered into user 3's slot while that slot holds
       state, then user 3 moved to the free slot of user 31, with users 0
       and 18 streaming throughout; user 5 decomposed in its new slot;
       finally all users paired with user 16 and users 31 down to 20
       re-paired with themselves once user 16's decomposition has ended,
       while its write-back is running (``STATUS`` is printed between the
       writes to show it).
     - ``VOID_COUNT`` one and then two, eigenvector-valid still clear and
       zero outputs after each void job, ``DECOMP_COUNT`` either unchanged or
       one higher for each; interferer-valid of user 3 set and outputs with
       removal, then cleared by the disable of user 12 with outputs equal to
       the projection without removal (checked against a direct model call
       and required to differ from the earlier outputs); both slots cleared
       by each steering write and zero outputs until a new job; outputs bit
       for bit after it, which also shows that the covariance of user 5
       started afresh; interferer-valid clear for every re-paired
       user and set for the others; the full register map at the end.
     - design review 6, 13 and 14
   * - ``framing``
     - The register map, AHB error cases, a run of pipelined transfers
       (an incrementing burst of writes and reads with SEQ, mixed accesses
       and an ERROR in the middle), lane windows, good vectors under
       random back-pressure and gaps, the framing errors (last on beat 2,
       four beats without last, last on beat 1, user changed on beat 3,
       last on beats 2 and 4, five beats, and a bad vector of a disabled
       user), vectors of disabled users, first vectors of six scales,
       ``SLOT_CLEAR`` writes, and a first vector with -32,768 in every part.
     - Reset values of every register; reserved addresses read zero and
       ignore writes; read-only registers ignore writes; field widths;
       ERROR for ``hsize`` other than 2 and for unaligned addresses, with the
       write not performed; zero-wait OKAY for IDLE and BUSY; SEQ treated as
       NONSEQ; ``FRAME_ERRORS``, ``DISABLED_DROPS`` and ``VECTOR_COUNT`` after
       each group; zero outputs (no eigenvectors) bit for bit;
       ``SLOT_SCALE`` of each first vector.
     - framing and drop rules; register map; AHB-Lite responses
   * - ``core_reset``
     - ``rst_n`` alone for 96 cycles in mid-traffic, with an ID read and a
       ``CTRL`` write during the reset, a vector offered from the first
       ``clk`` cycle after it and an ID read from the first ``hclk`` cycle
       after it. Then users 6 (lane 0) and 30 (lane 3) get the same eight
       vectors, the first with (32,767, -32,767) in beam 9, and are
       decomposed one after the other. User 30 is then disabled and enabled
       again while user 6 keeps its eigenvectors. User 6 then gets six new
       vectors, and user 7, whose slot lies in the same covariance SRAM,
       sends four vectors just before ``SCHED_ENABLE`` is set, so that user
       6's readout is asked for while user 7's update runs. User 6 streams
       across the write-back of this second job while its first set is
       still valid.
     - ERROR during the reset; the port rules; the first vector taken
       within 8 cycles and counted in ``DISABLED_DROPS`` (every user is
       disabled after reset); every register at its reset value; no output
       of a vector from before the reset; ``SLOT_SCALE`` 17 for both users,
       the same ``DECOMP_CYCLES`` for both jobs, outputs bit for bit, and
       zero outputs for user 30 once its slot is cleared. After the second
       job of user 6, every streamed output is its projection on the first
       set or on the second, and the outputs of users 6 and 7 that follow
       are bit for bit.
     - core reset alone in mid-traffic; access in the first cycle after it;
       covariance readout rate; a full-scale first vector in lanes 0 and 3;
       a readout that waits for a running update of its SRAM; a write-back
       held off by a projection of its slot that uses the old set
   * - ``ahb_reset``
     - User 10 decomposed with its own vectors streaming across the
       write-back. Three users streaming (one with eigenvectors, one with its
       interferer words) while ``hresetn`` is asserted alone for 8 cycles, twice:
       once with an ID read and once with a ``PAIR`` write in the first
       ``hclk`` cycle after it ends.
     - Outputs bit for bit across both resets; an ingress beat offered in
       the first ``clk`` cycle after each; the first-cycle access completes
       with OKAY and the right data; the configuration and counters kept.
     - AHB reset alone in mid-traffic; access in the first cycle after it
   * - ``reset_bridge``
     - ``hresetn`` swept across a bridged write of ``STEER[31]``,
       ``PAIR[30]`` and lane 3's ``FORGET``, with values that differ in every
       bit, while three users stream. Offset k asserts the reset k ``hclk``
       periods after the address phase plus k mod 4 ``clk`` periods, from 5
       ``hclk`` periods before the address phase to 2 after the transfer
       ends, so every ``hclk`` cycle of the transfer is hit and the ``clk``
       phase turns. A job then runs on a covariance built during the sweeps,
       with the user's vectors streaming across its write-back.
       Next ``rst_n`` is swept the same way across a bridged write of
       ``STEER[5]`` and of lane 2's ``FORGET``.
     - After each AHB reset the entry holds the old or the new value,
       never a third one, and the sweep must see both outcomes; outputs bit
       for bit throughout and after the job. After each core reset the
       response was a well-formed OKAY or ERROR, the sweep saw both, and the
       entry reads its reset value.
     - design review 15; a reset in each cycle of a transfer between clocks
   * - ``reset_min``
     - Three random phases of 15,000 cycles (random register writes,
       random vectors with some framing errors, random back-pressure and
       gaps, the scheduler often on), each ended at a random moment, with a
       bridged write in flight, by a minimum-length reset: ``hresetn``
       alone, ``rst_n`` alone, and both together. Then both resets at their
       minimum in mid-traffic, and a decomposition with the user's vectors
       streaming across its write-back.
     - After ``hresetn`` alone every configuration register holds the last
       value written (old or new for the write in flight); after ``rst_n``
       every register is at its reset value and no stale output appears;
       outputs bit for bit after the last reset.
     - design review 4; minimum reset lengths alone and together from a
       random start state

Regenerating the scripts
------------------------

The scripts are rebuilt with ``python3 tests/gen_cases.py`` from the
repository root, which writes all ten or the runs named on its command line
in about 10 seconds on three processes. They must be rebuilt whenever the
reference model changes, because an expected value from an older model
fails against a correct design. Every script begins with a header that
gives its length and watchdog and ends with a marker, so a missing or short
file fails the run instead of passing it.

Results
-------

The figures below come from one run of ``signoff run signoff/spe_top.toml
--only lock,design,bench,mutants,coverage -j 6`` on the scripts in the
repository. Every run passed, and the ten runs took 25.8 seconds of
simulation together (a bench-only run on a busier machine took 28.4).
That run came before the old-or-new check of streamed outputs and the
readout phase of ``core_reset``. With them, the bench-only runs
so-bench-lane and so-bench-eigen (``--only bench`` through the lane and eigen
configurations) passed all ten runs in 31.8 and 32.5 seconds on a shared
machine, with the same figures. Coverage and mutants of the top have not been
run again since.

================================= ===========
Item                              Result
================================= ===========
``vector_interval_cycles``        147
``latency_cycles``                136
``decomposition_cycles``          44,438
line coverage                     99.6%
branch coverage                   98.9%
mutants, general draw             27 of 30
mutants, control draw             20 of 20
================================= ===========

Three mutants of the general draw survive. We looked at each and found no
input within the specification that shows it at the ports. The reasons
below are argued from the RTL and were not proved.

=========================================== =================================================
Mutant                                      Why it survives
=========================================== =================================================
``spe_lane_output``: ``read_beat == 2'd0``  The output store is empty only when no beat is
stuck at 1 in ``store_empty`` (lane 0)      full and the read pointer is at beat 0. A beat
                                            is loaded only when it is full, the first three
                                            beats are full before loading starts, and the
                                            fourth fills in the three cycles in which they
                                            are loaded, so the store never has every beat
                                            empty with the pointer elsewhere. The term
                                            never changes the result.
``spe_top_readout``: the core reset lost    During a reset the end buffer's space flag is
on ``east_valid``                           set, so the stage advances every cycle and
                                            takes its input, which is zero once the west
                                            stage and the lanes have been reset (within
                                            five cycles). A stale word could only survive
                                            a core reset of under about four cycles, and
                                            the specification's minimum is 32.
``spe_lane_registers``: bit 23 of           The upper half of ``VECTOR_COUNT`` steps only
``VECTOR_COUNT`` stuck at 1 in the upper    when the lower half wraps, after 65,536 output
adder (lane 3)                              vectors of one lane. At one vector every 147
                                            cycles that is about 9.6 million cycles, over
                                            200 seconds of simulation.
=========================================== =================================================

These checks were added for mutants that survived an earlier version of the
bench, and each was seen to fail on its mutant:

* ``ing_ready`` low at the first six edges after ``rst_n`` rises failed on
  the lost partition reset copy, which opens the ingress two cycles early.
* The equal ``DECOMP_CYCLES`` of users 6 and 30 failed on a lost credit bit in
  lane 0's readout (44,489 against 44,506 cycles), because the readout then
  runs at one word a cycle instead of four words every six cycles.
* The full-scale first vector of user 30 failed on a lost scale bit in lane
  3's update and on a read-data capture fault in its covariance SRAM, and the
  cleared slot of user 30 failed on a projection that kept a stale
  eigenvector-valid bit.
* The streams across the write-back failed on a selection that keeps
  rescanning after it is done, which overwrites the rank order while the
  stalled unload still reads it.

Mutants of the partitions' sign-off runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions' own sign-off runs draw their mutants in the partition's RTL
and run the same bench. Runs so-lane-r8 and so-eigen-r6b both passed their
bars, and twelve mutants survived. We looked at each one in the run's mutated
netlist and in the RTL around it, and either found an input that shows it and
a check that fails on it, or showed that it changes nothing that leaves the
partition. In the table, "lane unit" and "eigen unit" are the partition
benches that ``make unit-tests`` runs, and "proof" is
``tests/formal/prove_mutants.py``. Every check listed was run on the mutant
and on the RTL. A mutant was run from the sign-off run's mutated netlist with
its ``+signoff_mutant`` number, except where the check reaches into the
partition, whose mutated netlist is flattened. There the change was written
into a copy of the RTL by hand.

.. list-table::
   :header-rows: 1
   :widths: 14 22 36 28

   * - Mutant
     - Change
     - Finding
     - Check and result
   * - so-lane-r8 14
     - ``spe_lane_update``: ``start`` stuck at 1 in the clock-gate enable
       ``busy | start | rst``
     - The datapath clock of the update engine runs in every cycle. Every
       register behind it is a pipeline stage that the next update writes
       before it is used (the scale and its rounding constant are cleared at
       the start, the power OR is restarted at step 5), so no port shows a
       difference. The cost is clock power while the lane is idle.
     - Lane unit: new assertion that the update engine's gated clock has no
       edge in a cycle in which the engine is not starting, not busy and not
       in reset. Fails in all nine runs with the change, passes on the RTL.
   * - so-lane-r8 16
     - ``spe_lane_readout``: queue entry 1 written on every queue write
     - A word that waits in entry 1 is overwritten, which needs
       ``cov_rsp_ready`` low during a readout. The top never lowers it then,
       because the eigen partition takes a word in every cycle and the end
       buffer keeps its space flag set, so the top bench cannot show it.
     - Lane unit as it was, which stalls ``cov_rsp_ready`` and compares every
       readout with the model: fails in 8 of the 9 runs ("readout of slot 4:
       64 words match none of 3 states").
   * - so-lane-r8 20
     - ``spe_lane_writeback``: ``evw_ready`` high during reset
     - A ready at a port while the lane is in reset. In the top the
       write-back bus is in reset at the same time and offers no word.
     - Lane unit as it was (no ready output high in reset): fails in all nine
       runs.
   * - so-lane-r8 22
     - ``spe_lane_output``: ``element_valid`` inverted in the beat-full
       condition
     - The beats are marked full early in a projection and after their last
       element instead of with it. A beat is loaded only once element 12 has
       arrived, when beats 0 to 2 are complete, and beat 3 three loads later,
       after element 15. The store is empty again when the projection ends,
       and the projection engine reads ``store_empty`` only when it is idle.
       Equivalent.
     - Proof ``output_beat_full``: PDR on the projection engine with the
       output store against the changed copy, from a reset, asserting equal
       ``start``, ``vout_valid`` and ``vout_last`` (equal valids mean equal
       loads of the port register, so the data follows). Holds in 11 s. Its
       control ``output_presenting`` (``element_valid`` inverted where
       presenting starts) gives a counterexample.
   * - so-lane-r8 96
     - ``spe_lane_readout``: a readout no longer waits for a running update
       of its SRAM
     - A readout that is asked for while an update of another slot in the
       same SRAM runs reads while the update owns the macro, and the eigen
       partition gets wrong words. No top run had such a readout with its
       outputs compared.
     - Top bench, run ``core_reset``, phase ``readout waits``: fails (user
       6's streamed output matches neither set), passes on the RTL. The lane
       unit bench caught it before, in 8 of its 9 runs.
   * - so-lane-r8 106
     - ``spe_lane_project``: ``step <= 97`` inverted in ``in_flight``
     - The write-back is no longer held off by a projection of its slot, so
       a projection can read old and new words. The streams were checked for
       user and order only, and in every stream the user had no set before
       the job, so an output in flight was zero anyway.
     - Top bench: streamed outputs must equal the old or the new projection
       whole, and run ``core_reset`` streams across a second set. Fails on
       the mutant, passes on the RTL. The lane unit bench caught it before,
       in its two ``race`` runs.
   * - so-lane-r8 108
     - ``spe_lane_registers``: bit 22 of ``VECTOR_COUNT`` held at 0
     - Shows after 4,194,304 vectors of one lane, about 617 million cycles,
       far beyond a top run.
     - Lane unit, ``vector_count_tb``: the count now runs on with a vector in
       every cycle until it passes 2^23 (8.4 million cycles, 8 s). Fails with
       the change ("VECTOR_COUNT jumped from 4194303 to 0"), passes on the
       RTL.
   * - so-eigen-r6b 3
     - ``spe_eigen_select``: ``rank[1]`` stuck at 0 in the compare of case
       item 2
     - In the netlist this compare only keeps the default branch off, so at
       rank 2 the winner is written to the rank-3 field as well, and the
       rank-3 scan writes that field again 16 cycles later. The unload reads
       the order only after ``done``. Equivalent.
     - Proof ``select_rank2``: the change as an extra write of
       ``order[15:12]`` at rank 2, k-induction to depth 72 on the selection
       against its copy, asserting equal ``done`` and, while it is high,
       equal ``order``. Holds in 21 minutes on yices. Its control
       ``select_rank2_lost`` (rank 2 written to the rank-3 field only) gives
       a counterexample.
   * - so-eigen-r6b 15
     - ``spe_eigen_rotator``: a negative saturation of ``out_x_im`` gives 0
       instead of -32,768
     - Shows at the partition's ports with a covariance far from positive
       semidefinite. The lanes deliver averaged outer products. In the
       model the rotated x elements stayed above -20,000 in the
       decompositions of runs ``decomposition``, ``latency``, ``weak_user``
       and ``core_reset``, and above -27,871 in the first sweep of 1,038
       random single-vector lane covariances of one to sixteen beams, about
       half of them with a scale low enough for entries to saturate. No
       top-level case was found.
     - Eigen unit as it was, case 9 (random Hermitian entries): fails in 3 of
       the 5 runs. Still a survivor of the top bench.
   * - so-eigen-r6b 94, 95, 98
     - ``spe_eigen_rotator``: ``busy`` held high (95 from stage 14, 98 from
       stage 20) or its OR inverted after stage 10 (94)
     - ``busy`` only opens the pipelines' clock gate. With 95 and 98 the gate
       stays open. With 94 it is open whenever no pair is in stages 0 to 10,
       and it would close on pairs in flight only after a feed of fewer than
       12 pairs, while every angle feeds at least two slots of eight pairs
       back to back (argued from the issue logic, not proved). The cost is
       clock power while idle.
     - Eigen unit: new assertion that the rotation pipelines' clock has no
       edge outside state ``RUN`` except in reset. Fails in all five runs for
       each of the three changes, with no other error, and passes on the RTL.

The unit benches are not benches of the sign-off configurations, and the top
bench can neither see the lanes' own ports nor reach into a partition. A new
sign-off run will therefore still count 14, 16, 20 and 108 of the lane and
15, 94, 95 and 98 of the eigen partition as survivors, and 22 and 3 unless
its own proof decides them. Only 96 and 106 are caught by the bench that
sign-off runs. The proofs run with ``python3 tests/formal/prove_mutants.py``,
which writes into ``build/formal``, and are not part of ``make`` or CI.

Limits of the bench
-------------------

The bench sees only the ports, so some cases are checked by their outcome
and not by their timing. These are the known gaps.

* The pairing write during an interferer burst cannot be aimed at a burst,
  because the bursts are not visible. The writes are placed while the
  write-back of the job runs, and ``STATUS`` printed between them shows
  whether the job was still running when they landed. Whether one landed
  inside the burst of its own user is not shown.
* One void job is cleared while the eigen partition is busy and one right
  after ``STATUS`` shows the job running, which is around the readout. The
  exact cycle is not seen. A clear that lands during the write-back of a job
  is reached only through the pairing case above.
* The outputs of the workload are checked for order, user and count, not
  bit for bit, because the model does not know when each decomposition ends
  relative to the traffic. The random phases of ``reset_min`` check only
  the handshake rules.
* A vector that a lane has already taken when its slot is cleared may
  update the slot either way, so no run sends one at that moment.
* The reset sweeps step by one ``hclk`` period with the ``clk`` phase
  turning through four values. They do not hit every ``clk`` cycle of the
  core side of the bridge.
* ``scan_en`` is held at 0, so no run covers the shift mode, and every run
  uses one ratio of the two clocks.
* The bench prints the latency, interval and decomposition figures but
  does not hold them to their limits. Sign-off judges them as goals.
* A stream across a write-back stalls the burst only if a projection of the
  slot is in flight when the first word arrives, which happens about two
  times in three, and the bench does not check that it did. In the run
  above, each of the four streamed jobs read a ``DECOMP_CYCLES`` 56 to 82
  cycles longer than the same job without its stream in the bench run
  before the streams were added, so all four were stalled. A change of
  timing in the design can move that.
* The equal ``DECOMP_CYCLES`` rule compares lane 0 with lane 3 only. A
  readout fault in lane 1 or 2 that changes only its rate is not seen.
* The weak-user property is a real test only for user 12, whose scale is
  fixed by a full-scale first vector. User 4 is weak from its first vector,
  gets scale 7 and would not stall even with a truncating average, so it is
  compared with the model but does not exercise the dither.

Late change
-----------

The coefficient gains of lane version 2 (interface specification, section
Coefficient gains) are tested on a patched copy of the sources, so the frozen
design and the runs above stay as they are. ``make eco-test`` runs the targets
below in this order and stops at the first one that fails.

======================= =======================================================
Target                  What it runs
======================= =======================================================
``eco-rtl``             copies the sources to ``build/eco``, applies
                        ``eco/lane.patch`` and ``eco/bench.patch`` there, and
                        writes every top script and lane unit case from the
                        version 2 lane model
``eco-cases-check``     compares the committed scripts of the new runs
                        (``tests/cases/eco/top/gain.hex``,
                        ``tests/cases/eco/top/gain_workload.hex`` and
                        ``tests/cases/eco/lane/gain.txt``) with what the
                        patched generators have just written
``eco-unit``            the lane unit bench on the copy: the model self-test,
                        the vector count bench and 11 runs, among them case
                        ``gain`` with seeds 10 and 11
``eco-xcheck``          the four-state check (``make xcheck``) with the
                        changed ``spe_lane.sv``, ``spe_lane_project.sv`` and
                        ``spe_lane_registers.sv`` in place of the frozen files
``eco-bench``           the sign-off command on the copy, with design, bench,
                        coverage and mutants for ``spe_top`` (reports in
                        ``build/signoff/eco-top``), then design, bench and
                        mutants for ``spe_lane`` (``build/signoff/eco-lane``)
======================= =======================================================

In the copy the top bench has twelve runs, the ten above and two new ones.
The ten old runs are generated from the version 2 model as well, so they run
with every gain at its reset value of 0x400. Their scripts differ from the
committed ones only in the header line and in the ``LANE_INFO`` reads, which
return 0x0802. Passing them shows that unity gains give the outputs of
version 1. The generator also asserts, for every vector of the ``gain`` run
whose slot has unity gains, that the model gives version 1's output.

.. list-table::
   :header-rows: 1
   :widths: 14 30 32 24

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``gain`` (top)
     - Reads of every gain of every lane after reset, and a write and read
       of all 32 gains of lane 3 with ones in the ignored bits, and of the
       reserved words 0x3F and 0x60 of lane 2. Users 0, 1 (lane 0) and 9
       (lane 1) are decomposed, with user 1's updates running while user
       0's covariance is read out of the same SRAM. Then, in phases: unity gains, zero gains
       on user 0, 0x7FF on user 1 and 0x800 on user 9 with vectors aligned
       to each eigenvector at full scale, distinct gains for every
       coefficient, gain writes 30 to 120 cycles after a vector of the slot
       (six times for user 0, twice for user 9), single vectors into an idle
       design, an AHB reset and a core reset swept across a gain write, and
       a core reset while a job loads the eigen partition.
     - Register values and ignored bits; outputs bit for bit with gains,
       including zero outputs for user 0 next to nonzero ones for user 1 and
       saturated coefficients (the generator asserts that a scaled ``c`` of
       user 1 saturates and that ``c`` of user 9 reaches -131072); the
       vector before a gain write uses the old gains and the one after it
       the new; every gain of lanes 0 and 1 reads 0x400 after
       the core reset, and a new decomposition gives version 1's outputs.
       Prints ``latency_cycles`` over the single vectors.
     - coefficient gains, their write order against projections, reset
       values and resets during gain writes
   * - ``gain_workload`` (top)
     - Random gains in all 128 gain registers, then the sustained workload
       of run ``workload`` with the same pairing, until one decomposition
       has finished instead of three.
     - As ``workload``: per-lane order, user and count, and the handshake
       rules. Prints ``vector_interval_cycles``.
     - the rate of one vector per lane per 256 cycles with gains
   * - case ``gain`` (lane unit bench)
     - Reads and writes of every gain, random gains on every slot and
       coefficient, the largest, most negative, zero and -1.0 gains on
       extreme vectors, 16 rounds in which three gains of a slot are written
       at a random point of a stream of that slot's vectors, and a reset
       while the gains load.
     - Every output against the lane model. A vector in a race round must
       match the model with the gains before the writes, or after the first,
       second or third, in the order of the writes. After the reset every
       gain reads 0x400.
     - gain registers and their write order at the lane's ports

The figures below come from one ``make eco-test ECO_JOBS=3 NUM_THREADS=3``
(run eco-test-1), which took 31 minutes on a machine shared with other runs.
Every step passed.

=========================================== ===================================
Item                                        Result
=========================================== ===================================
committed scripts of the new runs           equal to the generated ones
lane unit bench, 11 runs and vector count   all pass, latency 114 cycles
                                            (case ``basic``, both phases)
four-state check                            pass, 20 vectors in and 20 out
top bench, 12 runs (eco-top)                all pass, 46 s of simulation
``latency_cycles``, run ``latency``         135
``latency_cycles``, run ``gain``            126
``vector_interval_cycles``                  147 in ``workload`` and
                                            ``gain_workload``
``decomposition_cycles``                    44,438
line coverage (eco-top)                     99.7% (1,741 of 1,747)
branch coverage (eco-top)                   99.0% (776 of 784)
mutants, general draw (eco-top)             28 of 30
mutants, control draw (eco-top)             20 of 20
top bench through the lane (eco-lane)       all 12 runs pass, 48 s of
                                            simulation
mutants, general draw (eco-lane)            26 of 30
mutants, control draw (eco-lane)            19 of 20
=========================================== ===================================

Both mutant checks pass their bars (at least 85% of the general draw and 70%
of the control draw), the lane's general draw by one mutant. Every mutant
drawn in the gain logic was caught, and every survivor lies in logic that
version 1 already had. The reasons below are argued from the RTL and were not
proved.

=========================================== =================================================
Mutant (report)                             Why it survives
=========================================== =================================================
``spe_lane_output``: ``read_beat == 2'd0``  as in the table of the frozen bench above
stuck at 1 in ``store_empty`` (eco-top)
``spe_top_readout``: the core reset lost    as in the table of the frozen bench above
on ``east_valid`` (eco-top)
``spe_lane_update``: ``start`` stuck at 1   The update engine's clock gate stays open. Its
in the gate enable (eco-lane)               registers then also load while the engine is
                                            idle, and every update overwrites them before
                                            use.
``spe_lane_readout``: queue entry 1         A second queued word needs a low
written on every queue write (eco-lane)     ``cov_rsp_ready``, which the top never applies,
                                            because the eigen partition takes a word in
                                            every cycle.
``spe_lane_writeback``: ``evw_ready`` high  The top's write-back is in reset at the same
during reset (eco-lane)                     time, so no word is offered.
``spe_lane_output``: ``element_valid``      A beat's full flag is set early within a
inverted in ``beat_full`` (eco-lane)        projection, which changes nothing that leaves
                                            the lane.
``spe_lane_registers``: bit 22 of           The upper half of the count steps only after
``VECTOR_COUNT`` stuck at 0 (eco-lane,      65,536 vectors of one lane, which no run
control draw)                               reaches.
=========================================== =================================================

Limits of the late change's tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The outputs of ``gain_workload`` are checked for order, user and count
  only, as in ``workload``. Gains other than unity are compared bit for bit
  only in run ``gain`` and in the lane unit bench.
* ``eco-bench`` runs no coverage check for the lane, whose sign-off bench
  is the top bench reaching it through the four lane instances. The lane unit
  bench, which stalls ``cov_rsp_ready``, is not among the benches of either
  configuration, so it counts for no mutant.
* In eco-test-1 the twelve runs took 46 s (eco-top) and 48 s (eco-lane)
  together, over the 40 s that the sign-off command asks of them. The check
  passed with a note. The cause was not looked into, and the machine was
  shared with other runs at the time.
* Version 2 has had no synthesis, flow, gate-level simulation, scan shift
  simulation, equivalence or timing run, and ``make eco-test`` runs no
  sign-off check other than design, bench, coverage and mutants.
