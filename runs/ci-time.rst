CI time
=======

CI (``make ci``, which ``.ci/run`` calls) runs the bench with coverage and
mutants through signoff, the case and unit benches, the lane through global
placement with the flow's checks and the floorplan check, and
``signoff run --early`` on every level. Our aim is 20 minutes. Every run
below started from a clean checkout with an empty ``HOME``, on the build
machine while other flow runs shared it (load 7 to 18 on 15 cores), and kept
to 4 cores of its own.

Run ci-serial-1 ran the targets of ``make ci`` one after another, as CI did,
and took 35.3 minutes (2,120 s). The bench check ran at ``-j 4`` in place of
the Makefile's 6, to stay within 4 cores. Only the lane's early run depends
on another target (its global placement), yet every target waited for the
one before it. Most of the wall time is two chains:

- the mutants, 707 s and 2,633 s of CPU, 60% of all the CPU that CI uses;
- the lane's synthesis (274 s, 200 s of it one ABC call), floorplan, power
  grid, global placement and early run, 630 s in a row.

Three stages also did work that nothing needed:

- ORFS exports ``VERILOG_FILES`` into every recipe. It was a deferred
  variable, so ``flow/design_files.py`` ran 310 times in each synthesis
  (about 30 s of wall time and 14 s of CPU each).
- ``clock_root`` found a clock net's driver by walking all of the net's pins
  in Tcl, once for every flop. On the gated clock nets that took 14.9 s of
  the floorplan stage and 13.1 s of global placement.
- The pdn stage traced the grid with ``check_power_grid -floorplanning``
  while no cell was placed yet. That took 49 s of its 60 s. Global placement
  traces the same grid again, where it takes 1.1 s.

Fixes
-----

``.ci/run`` calls ``make -j`` (``CI_JOBS``), the unit benches are three
targets, and ``ci`` names the lane's chain first so that its synthesis
starts first. The cores of the signoff runs are variables: ``BENCH_JOBS``,
``EARLY_LANE_JOBS`` (4) and ``EARLY_JOBS`` (2). ``UNIT_THREADS`` (2) also
reaches the top's unit bench build now. The flow stages keep
``NUM_THREADS`` = 4. The defaults are 6 make jobs and 6 mutant jobs, so that
the runs that overlap stay within about 15 cores and the mutants' time-outs
are not tested by an oversubscribed machine.

The three stage fixes were written and measured as well: ``VERILOG_FILES``
expanded once, ``clock_root`` taking the driver from ``getFirstOutput``
(every one of the lane's 6,536 flops got the same root), and the pdn stage
checking only that every supply pin has its net while global placement
traces the grid as before. All three netlists and the lane's scan chains,
floorplan report and global placement report came out byte-identical to
those of run ci-par-1, and the changed checks were run on bad inputs. They
are not in the flow yet, because they change an input of every stage of
every level, so the next ``make`` would rebuild the routed partitions. They
go in with the next full rebuild. Run ci-par-2 below includes them.

Results
-------

Runs ci-par-1 (make -j only) and ci-par-2 (all fixes) ran ``.ci/run`` with
``CI_JOBS=4 BENCH_JOBS=4 EARLY_LANE_JOBS=4 EARLY_JOBS=2``, pinned to 4 cores
by ``taskset``. A recipe shell wrapper timed every target.

======================== ================ ==================== ====================
Target                   ci-serial-1      ci-par-2             ci-par-2
                         wall (s)         wall (s)             CPU (s)
======================== ================ ==================== ====================
cases-check              18               26                   48
unit benches             260 (lane 54,    lane 120, eigen 226, 72, 109, 180
                         eigen 78,        top 369
                         top 128)
bench-check (mutants)    707              1,267                2,638
synth-spe_lane           274              607                  330
floorplan-spe_lane       39               41                   23
pdn-spe_lane             59               14                   5
gplace-spe_lane          104              294                  288
check_floorplan.py       16               29                   17
early-spe_lane           156 (-j 2)       210 (-j 4)           314
synth-spe_eigen          181              381                  214
early-spe_eigen          138              297                  200
synth-spe_top            70               102                  57
early-spe_top            96               261                  170
whole CI                 2,120 (35.3 min) 1,268 (21.1 min)     4,665
======================== ================ ==================== ====================

In ci-par-2 the targets share 4 cores, so each one's wall time grows, and
the whole is bound by the CPU that CI needs (4,665 s, or 1,166 s on 4
cores) rather than by its longest chain. Both the mutants and the lane's chain
ended within two minutes of the end. The CPU of global placement and of the
early runs grows under contention (288 s against 160 s alone), since their
worker threads spin while they wait. ci-par-1 took 1,138 s (19.0 min, 4,386 s
of CPU) at a lower machine load. Every check passed in all three runs, with
the same three mutant survivors (0, 9, 23), coverage passing and the same
bench figures. The summed resident memory of CI's processes peaked at
5.9 GB in ci-par-2 (5.8 GB in ci-par-1), against 1.8 GB for the largest
single process in ci-serial-1.

On the 15-core CI machine the longest chain should bind. Run alone on 4
cores of the shared machine, its stages took 234 s (lane synthesis, run
synth-lane-alone), 14 s, 4 s, 103 s and 117 s (the early run at ``-j 4``,
run early-lane-alone), 472 s in all. The bench check needs about 2,600 s
of CPU, or 330 s on its 8 cores, after about 100 s of reading and model
builds. So we expect CI at about 8 minutes there. That is an estimate: no run
here used more than 4 cores.

Not checked
-----------

- No whole CI run on the idle CI machine or with the default job counts.
- Whether signoff's mutant and proof time-outs still hold when more jobs
  than cores run, as they can for a minute or two at the defaults (the
  mutants' 8 beside the lane's 4 and the two early runs' 2 each).
- The profiling shell ran each recipe line under ``/usr/bin/time``, which
  adds a few seconds over a run.
