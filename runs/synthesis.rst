Cell counts at synthesis
========================

Each level is synthesized with ORFS at the slow corner (``CORNER = WC``),
LVT first and RVT and SLVT allowed, no adder map, ``SYNTH_ARGS = -noabc``
and ABC's speed script, with DFFHQx4 barred. The top is synthesized with the
partitions as black boxes. Counts are instances in the netlist (ties and
buffers included), flops before the scan swap.

Six RTL snapshots were synthesized while the RTL was still being written.
The latest placements are of snapshot 5 (lane) and 6 (eigen partition,
where the RTL now sets ``ROT_PIPES`` = 1). The top RTL has not changed
since snapshot 2.

============ ============ ========= ======= ====== ====== ====== ===================
Run          Level        Cells     Flops   LVT    RVT    SLVT   Area incl. macros
============ ============ ========= ======= ====== ====== ====== ===================
synth-1      spe_lane     65,401    6,572   12.7%  70.7%  16.6%  12,215 um2
synth-1      spe_eigen    80,159    8,907   13.7%  65.7%  20.6%  13,037 um2
synth-2      spe_lane     53,115    6,670   14.8%  69.7%  15.5%  10,929 um2
synth-2      spe_eigen    72,750    8,929   14.7%  67.0%  18.3%  12,224 um2
synth-2      spe_top      17,391    4,910   29.4%  63.8%  6.7%   2,455 um2
synth-3      spe_lane     53,509    6,682   15.0%  68.0%  17.0%  10,963 um2
synth-5      spe_lane     52,892    6,536   15.3%  65.7%  19.0%  10,910 um2
synth-6      spe_eigen    46,420    6,245   15.8%  66.3%  17.9%  8,927 um2
synth-r1     spe_eigen    46,823    6,245   15.4%  67.8%  16.8%  8,962 um2
============ ============ ========= ======= ====== ====== ====== ===================

``synth-r1`` is the eigen partition with ``ROT_PIPES`` = 1, set on the
command line of a scratch synthesis only (``VERILOG_TOP_PARAMS``), to size
the knob while the RTL still had 2. From snapshot 6 the RTL itself sets 1. No run was made with
``ROT_PIPES`` = 3. By the step from 1 to 2 it would add about 26,000 cells
to the eigen partition.

SLVT stays under the 32% that the specification allows at every level.

Size against the plan
---------------------

================================= =========== ============ ==========================
Sum                               Plan        Synthesis    Placed, taps out
================================= =========== ============ ==========================
4 lanes (snapshot 5)              92,000      211,568      220,380 (lane-6)
eigen, ``ROT_PIPES`` = 1          19,000      46,420       45,577 (eigen-6)
eigen, ``ROT_PIPES`` = 2                      72,750       not placeable (eigen-fp-2)
top                               11,000      17,391       19,175 (top-r2)
whole design, ``ROT_PIPES`` = 1   122,000     275,379      285,132
whole design, ``ROT_PIPES`` = 2               301,709
================================= =========== ============ ==========================

No setting of ``ROT_PIPES`` brings the design near 122,000 cells. The
setting nearest it is 1. The lane is 2.3 times its plan, and its 16 partial
product multipliers (8 in the update's outer products, 8 in the projection's
complex MACs) make about 56% of its generic cells in a hierarchical Yosys
count. The two rotation pipelines make about 75% of the eigen partition.
With two pipelines the eigen partition's 8,929 flops do not fit in four
chains of 1,800. The lane of snapshot 3 (6,682 flops) left room for only 518
more flops on its chains, under the 600 needed, and snapshot 5 (6,536) leaves 664.

The hierarchical counts come from ``synth -top`` in plain Yosys on the first
snapshot, with generic cells, and are shares rather than cell counts.
