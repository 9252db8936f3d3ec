Scan shift simulation and four-state check
==========================================

Two of our own checks are run by make: ``make scan-sim-LEVEL`` (or
``make scan-sim`` for all three levels) shifts through every scan chain of a
level's netlist, and ``make xcheck`` runs a short four-state simulation of the
``spe_top`` RTL. Both fail on the design as it stands. The scan simulation
fails at every level because the written netlists drive every ``scan_out``
bit twice. The four-state check fails on four registers without reset, one
of which stalls the run. Edited copies in ``build/`` show that both checks
pass once these are fixed, and both were seen to fail on deliberately broken
inputs.

Scan shift simulation
---------------------

The script (``tests/scan/scan_sim.py``) writes functional models of the
standard cells from the platform's SS Liberty files with Yosys
(``read_liberty``), adds its own model for the ICG cells, from which Yosys
makes nothing, and empty modules for taps and fillers. It then simulates the
netlist in Icarus with ``scan_en`` at 1, both clocks at 10 ns and both resets
released. Each chain gets 256 bits in runs of 1 to 32 equal bits, followed by
a constant fill that pushes them out. The output must equal the input delayed
by the chain length from the flow's chain report and inverted once per stage,
because SDFH has only QN. Every clock gate must also pass every clock edge
after the first. At the top the partition netlists are simulated inside the
top netlist, so chains 0 to 19 run through them.

We use Icarus because its four-state resolution shows a net with two
drivers. Verilator (two-state) built the lane in 80 to 90 s and passed the
lane netlist with the fault described below, because it keeps one of the two
drivers.

Placed netlists
~~~~~~~~~~~~~~~

``make scan-sim-LEVEL SCAN_VIEW=placed`` writes each netlist from the level's
``placed.odb``. Every chain fails::

  chain 0: 1634 flops, 256 bits compared, FAIL, output carries 0/x; scan_out[0] has 2 drivers: BUFx2_ASAP7_75t_L _96292_ (Y), assign
  clock gates: 29 of 29 passed every edge
  SCAN SHIFT FAIL: 4 of 4 chains and 0 of 29 clock gates of spe_lane wrong

The RTL ties ``scan_out`` to zero at every level, and synthesis turns each tie
into a TIELO cell with a BUFx2 in front of the port. When the stitching in
``flow/scripts/scan.tcl`` moves the port to the end of its chain
(``release_port``), it deletes the tie only if the tie drives the old net
directly. Here the tie drives it through the buffer, and the buffer counts as
a load, so the TIELO and the four BUFx2 stay behind, driving a net that is
still named ``scan_out[k]``. In the database that net has no port, so nothing
is wrong electrically apart from five cells that serve no function. But
``write_verilog`` writes it under its name, which is the port bit, and writes
the chain's own net as ``scan_out[0]6374`` with an ``assign`` to the port. In
the Verilog netlist every ``scan_out`` bit therefore has two drivers, and the
simulation resolves it to X whenever the chain shifts a 1. Any tool that reads
this netlist sees the same conflict. The fix belongs in ``release_port``,
which should follow the old net back through buffers to the tie and delete
every cell that drives only that net. Until then the target fails at every
level. At the top, chains 0 to 19 fail through the partition netlists, whose
own ports carry the fault, so the top's driver count only names chains 20 to
23.

To check the chains themselves, we deleted the TIELO and its four BUFx2 from
copies of the three netlists (``build/scan-sim/diag/``) and ran them with
``SCAN_NETLIST_LEVEL``:

========= ======================= ==================== =============== ========
Level     Netlist                 Chains               Clock gates     Time
========= ======================= ==================== =============== ========
lane      placed                  0 of 4 pass          29 of 29 pass   31 s
eigen     placed                  0 of 4 pass          62 of 62 pass   25 s
top       placed                  0 of 24 pass         267 of 267 pass 170 s
lane      placed, ties removed    4 of 4 pass          29 of 29 pass   36 s
eigen     placed, ties removed    4 of 4 pass          62 of 62 pass   25 s
top       placed, ties removed    24 of 24 pass        275 of 275 pass 152 s
========= ======================= ==================== =============== ========

The lane and eigen netlists came from the placed databases that the flow had
then written to ``build/`` (chains of 1,634 and 1,562 flops). The top's diagnostic copy was written
from its first placement of the day and the top's failing run from a later
one, whose port buffers have plain enables instead of clock gates (267
gates). Both runs of the top used the same partition netlists. The top takes
about 35 s to build and 115 s to simulate, because the simulation carries the
four lanes and the eigen partition as gates. It is over our one-minute aim,
and we kept it, because a top with the partitions as black boxes would not
exercise chains 0 to 19.

Broken inputs
~~~~~~~~~~~~~

Each was made from the copies without ties, so that only the edit fails:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Edit
     - Result
   * - lane: SI of ``g_covariance[1].u_sram.read_data[59]`` (stage 800 of
       chain 1) left open
     - chain 1: ``output carries x``
   * - lane: SI nets of ``u_project.y_ring[377]`` (stage 100 of chain 2) and
       ``u_eigen_sram.read_data[88]`` (stage 900 of chain 3) swapped
     - chain 2: ``output carries x``, chain 3: ``output follows scan_in[2]
       after 834 stages``
   * - lane: SE of ``g_covariance[0].u_sram.u_gate_read.u_icg`` tied to 0
     - gate ``passed 62 of 1889 edges``, chain 0: ``output follows no scan
       input``
   * - top: ``scan_in`` bits 3 and 2 of ``u_lane1`` swapped
     - chain 6: ``output follows scan_in[7] after 1634 stages``, chain 7 the
       reverse

Chain 2 of the second edit is 2,434 stages long after the swap, longer than
the run, so its output still holds the unknown start state.

Not covered
~~~~~~~~~~~

The routed ``final.v`` does not exist yet, so no run used it. The simulation
has no delays, so it says nothing about hold on the chains, and capture mode
is not run. A shift test cannot see the order of flops inside a chain. The
script takes the lengths from the flow's chain report and does not compare
the first and last flop names that the report gives. The cell models come
from the same Liberty functions that timing uses, so an error in those would
not show.

Four-state simulation
---------------------

The bench (``tests/xprop/spe_top_xcheck_tb.sv``) drives every input of
``spe_top`` to a known value from time 0, with ``clk`` at 1.0172 ns and
``hclk`` at 4.069 ns. Both resets start asserted and are held for 40 ``clk``
cycles, above the minimum of 32 ``clk`` and 8 ``hclk`` cycles. Then come 300
idle cycles and light traffic: register reads and writes (top registers, lane
windows, a halfword read that gets ERROR), 12 vectors spread over the four
lanes with random ``egr_ready`` and a two-beat bad vector, then the scheduler
on with 8 more vectors, then each reset alone and 200 idle cycles. That is
about 2,700 ``clk`` cycles. The bench counts the good vectors it sends and the
vectors that leave and fails when they differ. The count shows that the
simulator ran the design as written.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Outputs checked for 0 or 1
     - When
   * - ``ing_ready``, ``egr_valid``, ``egr_last``, ``scan_out[23:0]``
     - every ``clk`` cycle from the second edge, resets included
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - every ``hclk`` cycle from the second edge
   * - ``egr_data``, ``egr_user``
     - while ``egr_valid`` is high
   * - ``ahb_hrdata``
     - at the end of each read that completes with OKAY
   * - lane pins ``vin_ready``, ``vout_valid``, ``vout_last``,
       ``cov_req_ready``, ``cov_rsp_valid``, ``cov_rsp_last``, ``evw_ready``,
       ``cfg_ready``, ``cfg_rvalid``
     - every ``clk`` cycle from 12 cycles after ``rst_n`` rises, except during
       the core reset alone
   * - eigen pins ``job_ready``, ``cov_ready``, ``evo_valid``, ``evo_last``
     - as the lane pins
   * - lane ``vout_data``, ``vout_user``, ``cov_rsp_data``, ``cfg_rdata``,
       eigen ``evo_data``, ``evo_user``
     - while their valid is high

Data outputs are not checked while their valid is low, and ``scan_en`` stays
at 0.

Icarus 13 needs three rewrites of the RTL, which ``tests/xprop/xcheck.py``
makes on copies in ``build/xcheck/`` and lists in ``rewrites.txt``. Genvars
declared in the loop header are declared before the loop (20 loops). A
conditional between two enum constants gets a cast to the enum (4 places).
The ``always_comb`` at line 56 of ``spe_top_egress`` becomes ``always @*``,
because Icarus leaves ``stage_valid`` and ``stage_beat`` out of its
sensitivity when the block writes other bits of them. We found the third
through the vector count. Before the rewrite, a run of the edited copies
described below counted 510 vector ends at the egress for 20 vectors in,
because ``stage_valid[3]`` never followed ``stage_valid[2]``. Verilator,
running the same bench on the RTL, counted 80 beats, exactly 20 vectors.

Result on the RTL
~~~~~~~~~~~~~~~~~

The run was made on the RTL of the working tree in which this record was
written, where ``spe_top_buffer`` has plain enables::

  XCHECK UNKNOWN egr_last: 696 samples from 2.0 ns to 709.0 ns
  XCHECK UNKNOWN u_lane0.vout_last: 640 samples from 54.0 ns to 704.0 ns
  XCHECK UNKNOWN u_lane0.cov_rsp_valid: 8364 samples from 1492.0 ns to 9999.0 ns
  XCHECK UNKNOWN u_lane1.cov_rsp_last: 9778 samples from 54.0 ns to 9999.0 ns
  XCHECK UNKNOWN u_eigen.cov_ready: 8369 samples from 1487.0 ns to 9999.0 ns
  XCHECK VECTORS sent=16 out=15
  XCHECK FAIL: the run stalled and was stopped by the watchdog at 10000.0 ns

The same holds for ``vout_last`` and ``cov_rsp_last`` of every lane. There
are three causes:

* ``egr_last`` is a bit of the port buffer's data register in
  ``spe_top_buffer``, which has no reset. It is unknown until the first beat
  leaves.
* ``vout_last`` (``spe_lane_output``) and ``cov_rsp_last``
  (``spe_lane_readout``) are registered behind clock gates without reset.
  They are unknown until the lane's first output or readout.
* ``job_lane`` in ``spe_top_scheduler`` has no reset. Before the first job the
  readout chain selects ``rsp_valid[job_lane]`` with an unknown index, so
  ``cov_valid`` into ``u_eigen`` is unknown. When the first job starts,
  ``u_eigen.cov_ready`` and ``u_lane0.cov_rsp_valid`` follow, and the ingress
  stops. In silicon ``job_lane`` holds some lane number and every
  ``rsp_valid`` is low, so the chain would see 0, but a four-state or
  gate-level simulation from reset cannot know it.

We edited copies of four files (``build/xcheck/fixed/``): a reset of
``job_lane``, reset registers on the free clock for ``vout_last`` and
``cov_rsp_last``, and ``egr_last`` gated with ``egr_valid`` in ``spe_top``.
These edits were made only to test the check, and the RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 50 10

   * - Input
     - Result
     - Time
   * - RTL
     - fail, 11 outputs unknown, stalled
     - 30 s
   * - the four edited copies
     - pass, 20 vectors in and out
     - 12 s
   * - edited copies, ``beat_full`` reset removed in ``spe_top_ingress``
     - fail, ``ing_ready`` unknown from 49 to 393 ns, every ``vin_ready``
       unknown, stalled
     - 42 s
   * - edited copies, ``state`` reset removed in ``spe_top_ahb``
     - pass (a miss of the check)
     - 10 s

The last line is a weakness of any RTL four-state run. In the first edges
``ahb_reset`` is unknown, and ``if (ahb_reset)`` then takes the else branch,
whose ``case`` on the unknown state falls into its default and loads IDLE. The
state is known by 4 ns, so the missing reset is not seen.

Not covered
~~~~~~~~~~~

The bench uses one clock ratio and the reset lengths above, and starts from
the simulator's unknown state, not from a random one. The partition pins are
not checked during the core reset alone, and the netlists are not simulated
in four states.
