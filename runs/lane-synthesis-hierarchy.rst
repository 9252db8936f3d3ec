Lane synthesis: flat or with kept hierarchy
===========================================

The lane misses at placement had been partial products of its multipliers,
so we tried keeping the RTL hierarchy through synthesis
(``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``), which lets
ABC map each multiplier on its own. A first try (lane-4h) came out at
-3 ps, but on newer RTL than the flat run beside it, in which the
``vector_count`` path had been rebuilt, so it decided nothing. Runs lane-5f
and lane-5h then took the same RTL (snapshot 5, compared file by file)
through the same flow, one flat and one hierarchical.

=============================== ============== ==============
Figure                          lane-5f, flat  lane-5h, kept
                                               hierarchy
=============================== ============== ==============
cells at synthesis              52,892         59,086
scan flops                      6,536          6,539
setup WNS at global placement   -49.7 ps       -17.8 ps
setup WNS, func, placed         -13.4 ps       -1.2 ps
setup TNS, func, placed         -95 ps         -3.7 ps
hold WNS, func, placed          +0.5 ps        -1.6 ps
setup WNS, shift, placed        +6,186 ps      +6,182 ps
hold WNS, shift, placed         +4.5 ps        +3.8 ps
placed cells, taps out          55,095         59,313
cell area, placed               7,538 um2      7,924 um2
SLVT share, placed              14.1%          26.2%
hold buffers                    482            378
=============================== ============== ==============

Both meet the goal of -50 ps at placement. Kept hierarchy gains 12 ps of
setup but costs 4,200 placed cells a lane (about 17,000 for four), 5% of
area, and nearly doubles the SLVT share, which is held to 32%. The design
is already far over its planned 122,000 cells, so the flow stays flat.

The worst flat paths are the projection's multipliers
(``u_project.u_unit1.u_m1.high[20]``, -13.4 ps, ``u_unit1.u_m1.low[26]``,
-12.8 ps) and ``u_project.u_unit0.b_minus_a_q[16]`` (-11.7 ps). The worst
kept-hierarchy path was ``u_readout/read_count[0]`` at -1.2 ps.

Run lane-6 repeated lane-5f in the project's own checkout, from the
committed design file list, at the same thread count (4). Every figure
above came out the same, so the flat flow repeats exactly.
