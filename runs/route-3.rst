Detailed routing of the top level (run top-r6)
==============================================

Run top-r6 (``runs/signoff-1.rst``) had reached global routing without
overflow on the partitions' clock-tree views. Its detailed routing was run
from that database, ``make -o grt-spe_top gds-spe_top BLOCK_VIEWS_READY=1
NUM_THREADS=12`` at 6e52e7f (``flow/scripts/route.tcl``: up to 64
iterations), and was stopped in its seventh iteration after 4 h 15 min,
since it could not end and leave time for the rest of the pass:

========= =========== ============ ========= ===========
Iteration violations  elapsed      CPU time  peak memory
========= =========== ============ ========= ===========
0         15,084      39 min       5 h 47    18.2 GB
1         5,824       60 min       8 h 47    22.4 GB
2         5,130       44 min       5 h 32    22.4 GB
3         1,221       36 min       3 h 09    22.4 GB
4         743         28 min       1 h 24    22.4 GB
5         545         28 min       0 h 51    22.4 GB
6         532 at 60%  stopped                 
========= =========== ============ ========= ===========

From the router's log (``DRT-0267`` after each iteration). From the fourth
iteration on, CPU time fell to under twice the elapsed time at 12
threads: a few routing windows held most of the violations and took the
whole iteration, while the count fell by a quarter or less an iteration.
The partitions' own routings had fallen from 8,567 to none in six
iterations (lane-r3). The router wrote no violation report, since it did
not end, so where those windows lie was not read, nor where the top's
9,150 hold buffers stand or how full its 10 um channels between the
partitions are at global route.

Setup at the top's global route, read again on the partitions' final views
(an OpenROAD session on the top-r6 global-route database, slow corner, 2
threads): -113.3 ps, the worst endpoints being the lanes' ``scan_in`` pins
(``u_lane0/scan_in[1]`` -113.3 ps, ``u_lane3/scan_in[1]`` -103.3 ps), which
the flow's SDC times at the core clock with ``scan_en`` free: the top's
``scan_in[1]`` port reaches the lane's pin over two buffers, with 239.5 ps of
slew there, after the 410 ps of input delay that the SDC gives the port. They
are followed by
``u_eigen/evo_ready`` (-100.6 ps), the configuration gathers of
``g_config[*].u_config`` (-81.1 ps) and the lanes' bus pins (-64.4 ps at
``u_lane0/evw_data[83]``); hold -31.5 ps at the fast corner.
