First routing of the partitions: SRAM pins off the M4 grid
==========================================================

Runs lane-r1 and eigen-r1 took both partitions from the placed databases
(lane-6, eigen-6) through the clock tree, global routing with repair, and
detailed routing at 7 threads each. Both stopped in the router's first pass:

::

  [ERROR DRT-0255] Maze Route cannot find path of net u_sram0.write_data\[252\] in worker
  of routeBox ( 127680 31920 ) ( 131670 35910 ).
  [ERROR DRT-0255] Maze Route cannot find path of net u_eigen_sram.macro_data\[64\] in worker
  of routeBox ( 99750 111720 ) ( 103740 115710 ).

Every box lay on the pin edge of an SRAM. The floorplan placed the SRAMs at
y = 1.080 um (eigen) and 96.120 um (lane), which are 22.5 and 2,002.5 M4
pitches of 0.048 um. The SRAM pins are 24 nm tall and centred on the macro's
own M4 grid, so every pin fell exactly between two of the block's M4 tracks.
In the fakeram7_64x256 the pins stand on every M4 track, so no pin had an
access point. The global router does not model pin access and reported no
overflow.

The floorplan now puts each SRAM on the 0.048 um M4 grid (eigen y = 1.104 um,
lane y rounded down to the grid), and both partitions run again from the
floorplan.

================ =========== =========== =========== ===========
Figure           lane CTS    lane GRT    eigen CTS   eigen GRT
================ =========== =========== =========== ===========
setup WNS        -23.0 ps    -28.7 ps    -27.5 ps    -25.1 ps
setup TNS        -0.024 ns   -0.076 ns   -0.421 ns   -0.114 ns
hold WNS (fast)  +9.9 ps     +9.9 ps     +9.5 ps     +10.0 ps
hold buffers     3,933                   3,506
GRT overflow                 0                       0
instances        62,861      63,547      51,912      52,098
================ =========== =========== =========== ===========

Before hold repair, the worst hold endpoint in the eigen partition was a scan
input (``g_pipe[0].u_rotator.x_re[0][355]`` SI, -50.7 ps). How many of the
buffers sit on scan paths was not counted.
