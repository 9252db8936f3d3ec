Top level
=========

The top level (``spe_top``) holds everything outside the partitions: the
ingress with its framing and steering lookup, the broadcast buses to the
lanes, the egress merge, the refresh scheduler with the covariance readout
and the eigenvector write-back, the register file with the steering and
pairing tables, the AHB-Lite slave and its bridge into the core domain, and
the resets. It instantiates the four lanes (``u_lane0`` to ``u_lane3``) and
the eigen partition (``u_eigen``) with their default parameters. The
interface specification fixes what the ports and registers do. This chapter
describes how the top implements that behaviour: its pipeline stages,
latencies and reset lengths.

Units
-----

=============================== =================================================
Module                          Function
=============================== =================================================
``spe_top``                     partition instances, scan wiring, unit wiring
``spe_top_resets``              reset synchronizers, registered partition resets,
                                port release chains
``spe_top_ingress``             port register, framing, vector store, steering
                                lookup
``spe_top_broadcast``           two-stage bus to the lanes (ingress and
                                write-back)
``spe_top_buffer``              two-entry buffer at the end of every bus
``spe_top_egress``              merge chain, vector arbiter
``spe_top_egress_port``         egress port buffer with registered valid and last
``spe_top_readout``             covariance readout chain to the eigen partition
``spe_top_scheduler``           refresh scheduler, write-back bursts,
                                decomposition length
``spe_top_registers``           core side of the bridge, register file, tables,
                                clear generation
``spe_top_lane_config``         configuration arbiter of one lane
``spe_top_ahb``                 AHB-Lite slave and the ``hclk`` side of the bridge
=============================== =================================================

Every bus that crosses the die uses the same scheme. A bus is a chain of
registers that all advance together under one enable, and it ends in a
two-entry buffer. The enable is a flop that is set when the buffer holds at
most one entry after the current edge, so the beat that is already on its way
always finds room. This keeps every ready path short, because a lane's ready
only reaches the buffer next to it and the long wires carry registered
signals.

Wide data registers have no reset and load through a clock gate
(``spe_clock_gate``, ``test_enable`` from ``scan_en``) rather than through a
hold multiplexer, because the kit has no enable flop. This applies to the port
registers, the vector store, the bus stages, the write-back buffer, the bridge
registers, the configuration requests and the counters. The two-entry buffers
at the end of each bus are the exception. Their load enables depend on the
consumer's ready, which at the egress port arrives 560 ps into the cycle, and
a clock gate's own clock arrives a few hundred picoseconds ahead of its
registers once the tree is built, so a gate there missed setup by 150 ps
(run top-cts-1). Their data registers therefore sit on the free clock with a
hold multiplexer.
The table entries and the counters have reset values, so their gates also
open on the core reset. Control state (valid bits, state machines, flags) is
on the plain clock with a synchronous reset.

Reset
-----

``rst_n`` passes through ``spe_reset_sync`` on ``clk`` and gives
``core_reset``, which asserts two ``clk`` edges after ``rst_n`` falls and
releases four edges after it rises. Each partition gets its own flop that
registers ``~core_reset`` (``lane_rst_n`` for each lane, ``eigen_rst_n``), and
the partition registers it once more, so a partition leaves reset two edges
after the top. ``hresetn`` passes through its own ``spe_reset_sync`` on
``hclk`` and gives ``ahb_reset``.

The ports must not take a transfer while the logic behind them is in reset,
and this includes the two edges before ``core_reset`` asserts. Each domain
therefore has a release chain of two flops of its own (``core_closed`` and
``ahb_closed``). The reset pin sets both flops at once, and after the pin
rises they clear one edge after the other, so ``core_released`` and
``ahb_released`` rise two edges after their reset pins. The chains are set
where the synchronizers' first stages are cleared. In run so-top-1 each
domain had a single release flop, which synthesis merged with the
synchronizer's first stage, and the crossing check failed because that stage
then fed the port logic. Flops of opposite polarity cannot be merged, and in
the synthesized netlist (``make synth-spe_top``) each release chain keeps its
own two flops, of which the first feeds only the second.

On the core side, ``core_released`` gates ``ing_ready`` and clears the egress
port flags (see Egress merge). On the AHB side, ``ahb_released`` holds back
the bridge request and forces ``ahb_hreadyout`` high and ``ahb_hresp`` low,
except in the data phase of a transfer sampled while ``ahb_released`` is
still low (see AHB slave and bridge). The release chains, the
synchronizers, the egress port flags and the AHB side's ``release_seen`` and
``early_transfer`` are not on the scan chains, because the kit has no scan flop with an
asynchronous reset.

``ing_ready`` rises only after the lanes have left reset. A flop copies the
register that each partition puts on its ``rst_n``, and the ingress enables
its ready one edge after that copy falls. With ``rst_n`` rising between edges
0 and 1, ``core_reset`` falls at edge 4, the partitions' own reset at edge 6,
and ``ing_ready`` is high from edge 7.

Ingress
-------

The ingress port register takes ``ing_data``, ``ing_user`` and ``ing_last``
straight from the pins. Behind it is a vector store of four 128-bit beat
registers. Beat *k* of a vector always goes to register *k*, because a kept
vector has exactly four beats and a dropped one gives its registers back.
Framing counts beats and compares each beat's user with the first beat's.

A vector is judged when its last beat leaves the port register. The user's
``USER_ENABLE`` bit and ``STEER`` entry are read at that moment. A good
vector of an enabled user is committed with that lane and slot. A good
vector of a disabled user is dropped and counted in ``DISABLED_DROPS``, and a
bad vector is dropped and counted in ``FRAME_ERRORS``. Committed beats are
read out in order, one per cycle while the broadcast enable is high. The
beats of the next vector fill the registers behind them, so a vector can be
arriving while the previous one is sent.

``ing_ready`` comes from a flop. It is set only when the store, the port
register and one more beat fit into four registers, counting a beat in the
port register for every cycle in which the ready was high, so that no input
pin reaches the ready flop. A continuous stream is taken as four beats, two
idle cycles, four beats and so on. That is six cycles for each vector, and
four lanes need only one vector every 64 cycles.

While the register file holds commits (see Clear ordering), the ingress takes
no new beat, and a vector that ends in the port register stays there.

Broadcast buses
---------------

The ingress bus and the write-back bus reach the lanes through two stages:
stage A, a register next to the source, and the end buffer in the logic band
below the lanes. The end buffer's head drives the data, slot and user (or
word) pins of all four lanes. Its valid goes to the lane that the beat's lane
field names, and that lane's ready pops the buffer.

When the head of the ingress buffer is a fourth beat and its lane takes it,
the user is returned to the register file, which sets the user's has-data
flag in the next cycle. When the head of the write-back buffer is the last
word of a burst and its lane takes it, the burst is over.

Egress merge
------------

Lanes 0 to 2 each feed a merge stage next to them in the logic band, and the
egress port buffer at the east edge is the stage of lane 3. Stage *k* loads
lane *k*'s beat while lane *k* holds the grant and the beat of stage *k-1*
otherwise. All stages advance together while the port buffer has space. The
port buffer's head registers drive the egress pins.

One lane at a time owns the chain. An arbiter keeps a grant and moves it only
between vectors, round-robin from the lane served last, so a vector's beats
are never interleaved with another's. Only the granted lane sees
``vout_ready``. A grant that moves east, from lane *a* to lane *b* > *a*,
waits until the last beat of lane *a* has advanced *b - a* stages, so that it
is past stage *b* before lane *b*'s first beat enters. A grant that moves west
never waits. The arbiter takes one cycle to choose the next vector, which
delays only that vector's first beat.

The top adds no gap inside a vector. If a lane presents its four beats in
consecutive cycles, they leave the egress in consecutive cycles unless
``egr_ready`` is low. Gaps between a lane's beats pass through unchanged.

Lane 3's stage is a pair of plain assignments in front of the port buffer
(``port_push`` and ``port_beat``). It used to be an ``always_comb`` that
wrote one element of ``stage_beat`` and one bit of ``stage_valid`` while the
stage registers drove the others. Verilator evaluated it ahead of the stage
registers once the unit bench had grown by the ``ahb_release`` run, and 9 of
its 12 runs failed on ``egr_last`` out of place.

Besides its two-bit grant, the arbiter keeps a one-hot copy of it
(``stage_grant``) that is loaded at the same edge. Bit *k* drives only the
select and valid of stage *k* and lane *k*'s ``vout_ready``, so each bit can
be placed beside its own stage. In run so-top-1 the single grant register drove the
selects of about 400 stage bits along the band, and the path from
``u_egress.grant[0]`` to ``u_egress.g_stage[1].beat[60]`` missed setup by
163.5 ps. The bits are different functions, so synthesis cannot merge them.
In the synthesized netlist every register of stage *k* has ``stage_grant[k]``
and no other grant register in its fan-in.

The port buffer (``spe_top_egress_port``) works like the other end buffers,
but keeps the last flag out of its data registers, so ``egr_valid`` and
``egr_last`` each come straight from a flop, as ``egr_data`` and ``egr_user``
do. Both flags are cleared asynchronously by ``core_released``, so they fall
with ``rst_n``. The rest of the egress is cleared by ``core_reset`` two edges
later, and no beat leaves in between because ``egr_valid`` stays low. Gating
the flags at their inputs instead would keep ``egr_valid`` high up to the
first edge after ``rst_n`` falls, so a beat could still leave at that edge,
which the interface specification does not allow. In run so-top-1 both flags were gated after their registers by the
release flag, whose 277 loads (it also gated ``egr_ready`` into the buffer)
left ``egr_valid`` 10.1 ps short of its output budget. ``core_released`` now
has four loads in the synthesized netlist.

Covariance readout
------------------

The readout has two stages in the logic band. The west stage lies between
lanes 0 and 1 and the east stage between lanes 2 and 3. Each stage takes the
job's lane when it is one of its two, and the east stage passes the west
stage otherwise. An end buffer at the eigen partition holds the words while
``cov_ready`` is low. Only the job's lane sees ``cov_rsp_ready``. A lane
serves one readout at a time, and the next job starts only after the eigen
partition has taken all 64 words, so two readouts never meet in the chain.

Scheduler
---------

The scheduler runs one job at a time. While ``SCHED_ENABLE`` is set, it looks
at one user each cycle, starting after the user served last, and takes the
first user that is enabled and has data.

============= ====================================================================
State         Action
============= ====================================================================
``IDLE``      look at the next user; a user that is enabled and has data starts a
              job
``JOB``       read the user's ``STEER`` entry, offer the job to the eigen
              partition until ``job_ready``
``REQUEST``   offer the readout request to the job's lane until
              ``cov_req_ready``
``OWN``       take the 16 eigenvector words and send them to the user's slot as
              words 0 to 15, keeping words 0 to 7 in the write-back buffer
``LOOK``      read ``PAIR``, ``USER_ENABLE`` and ``STEER`` of user *v*
``CHECK``     if *v* is enabled, is not the job's user and is paired with it,
              send an interferer burst, else go on to the next *v*
``BURST``     send the eight buffered words to *v*'s slot as words 16 to 23, or
              look at the same *v* again when a clear meets the burst before
              its first word
``DONE``      count the job in ``DECOMP_COUNT`` or ``VOID_COUNT``, back to
              ``IDLE``
============= ====================================================================

The interferer bursts go out in increasing order of *v*, and each pairing is
read when the walk reaches it. The own burst streams from the eigen partition
through stage A while its first eight words shift into the write-back buffer.
The buffer rotates once for every interferer word it sends, so after eight
words it holds word 0 again.

A burst starts only when no other burst is in progress and no clear for its
lane is being gathered or waits. A burst is in progress from its first word
in stage A until its lane takes its last word.

An interferer burst that has not sent its first word goes back to ``LOOK``
for the same *v* while a clear is being gathered or waits for its lane,
because the table write behind the clear may have voided the job or changed
*v*'s entries. Each table write raises the gathering flag in the cycle that
ends with the table update. A ``STEER`` write, or a ``USER_ENABLE`` write
with a falling bit, keeps it raised through the 33 cycles of its walk, and a
``PAIR[v]`` write leaves its clear for *v*'s lane waiting for at least two
more cycles. A burst whose ``LOOK`` or
``CHECK`` cycle meets the write therefore still finds the clear in its first
``BURST`` cycle, and no burst starts after a write that changed the entries
it was looked up from. For example, when ``PAIR[6]`` is written in the
``LOOK`` cycle of user 6, the first ``BURST`` cycle finds the clear waiting
for lane 0, and the second lookup finds user 6 no longer paired.

A job of user *u* is void when ``USER_ENABLE`` bit *u* falls or ``STEER[u]``
is written while the job runs. The eigen partition still finishes, and its
words are taken and dropped. A burst that has started still ends, and no
further burst starts. ``DECOMP_COUNT`` counts the jobs that were not void.
``DECOMP_CYCLES`` counts the ``clk`` edges from the handshake of the job's
first covariance word at the eigen partition to the handshake of its last
eigenvector word. It is updated for void jobs as well and saturates at
``0x1FFFF``.

Register file and clears
------------------------

The core side of the bridge takes one access at a time. In the cycle after
it sees the request, it copies the address, the write flag and the write data
from the bridge registers into its own registers, and it uses only its own
copy from then on.

============ =====================================================================
State        Action
============ =====================================================================
``IDLE``     wait for the request, copy the access
``DECODE``   read a top register, write ``CTRL``, or start a lane access
``DRAIN``    hold ingress commits and wait until no committed beat is in the
             ingress store, on the bus or in the has-data return
``WRITE``    write ``USER_ENABLE``, ``STEER`` or ``PAIR``, clear has-data flags,
             void the job, set the direct clears
``WALK``     look at every user *v* for the clears that depend on ``PAIR[v]``
``CLEAR``    let every lane send its gathered ``SLOT_CLEAR``, wait until all
             are sent
``LANE``     a lane window access, until the lane's handshake (write) or
             ``cfg_rvalid`` (read)
``ACK``      acknowledge, until the request falls
============ =====================================================================

The clears of one register write are gathered per lane into one
``SLOT_CLEAR`` word, with bits [7:0] for full clears and [15:8] for
interferer-valid clears.

=================================== ======================================================
Write                               Clears
=================================== ======================================================
``USER_ENABLE``, bit *u* falls      full clear of ``STEER[u]``; interferer clear of
                                    ``STEER[v]`` for every *v* with ``PAIR[v]`` = *u*
``STEER[u]``                        full clear of the old and the new ``STEER[u]``;
                                    interferer clear of ``STEER[v]`` for every *v* with
                                    ``PAIR[v]`` = *u*
``PAIR[u]``                         interferer clear of ``STEER[u]``
=================================== ======================================================

A user paired with itself is one of the *v*. For example, disabling user 0
when users 8 and 9 are paired with it and user 0 is paired with itself sends
``0x0101`` to lane 0 and ``0x0300`` to lane 1. The walk takes 33 cycles and
is skipped when no user needs it. A lane sends its clear in ``CLEAR`` as soon
as no burst to it is in progress. Because the scheduler starts no burst while
clears are being gathered or wait, a clear lands after the last word of every
burst that started before it and before the first word of every burst that
starts after it. The acknowledge follows the last clear, so a later access
finds it done.

Commits stay held from ``DRAIN`` until ``CLEAR`` ends. Vectors committed before
the write reach their lanes and set their has-data flags under the old
tables, and the next vector of a re-steered user reaches its new slot only
after that slot has been cleared.

Each lane has one configuration arbiter with its own ``cfg`` output registers.
It serves the gathered clear before a forwarded window access. The two never
meet in practice, because both come from the one bridge access in progress,
but the order is fixed all the same.

AHB slave and bridge
--------------------

The AHB side samples the address phase into registers without reset whenever
``ahb_hready`` is high, and starts the data phase from them. A transfer with
``ahb_hsize`` other than 2 or an unaligned address, or any transfer while the
core is in reset, gets the two-cycle ERROR response without wait states. IDLE
and BUSY transfers get a zero-wait OKAY. Every other transfer loads the
bridge's address, write flag and write data (registers without reset) and
raises the request. A read raises it at the end of its address phase. A write
raises it one cycle later, when the write data is on the bus.

The bridge is a four-phase handshake. The request passes through
``spe_sync_bit`` on ``clk``, and the acknowledge through ``spe_sync_bit`` on
``hclk``. The AHB side raises a request only while it sees the acknowledge
low, and drops it when it sees the acknowledge high, at the same edge that
copies the read data and ends the data phase in the next cycle. The core side
raises the acknowledge only for a request that is still high when its access
is done, and drops it when it sees the request low. The core's read data
register changes at the same edge as the acknowledge rises and then stays
unchanged until the next request.

================================================ ==========================
Access                                           Data phase (``hclk``)
================================================ ==========================
top register read                                4 to 5
top register write                               5
lane register read                               5 to 6
lane register write                              6
``PAIR`` write (no walk)                         7
``STEER`` write (drain, walk and clears)         15
================================================ ==========================

These figures come from the unit bench run ``registers``, with idle lanes and
an idle ingress. A read has the lower figure when an idle ``hclk`` cycle
precedes its address phase, and waits for the previous acknowledge to fall
when it follows the previous transfer more closely. The lane register read
comes from run lane-read-1, the run ``registers`` with the lane's RTL in
place of the bench's stand-in lane (``runs/rebuild-1.rst``). The stand-in
answers a read one cycle later than the lane (``cfg_rvalid`` 2 cycles after
the handshake instead of 1) and gives 6 to 7. A table write takes longer while committed vectors wait for
their lanes or a clear waits for a burst.

``core_reset`` reaches the AHB side through ``spe_sync_bit``. When the AHB
side sees it, it ends a pending access with ERROR and drops the request, and
it answers every later transfer with ERROR until the flag falls.

When ``hresetn`` falls, ``ahb_released`` falls at once. It forces
``ahb_hreadyout`` high and ``ahb_hresp`` low, and it holds back a new request
and the loading of the bridge registers. ``ahb_reset`` asserts at the second
``hclk`` edge after the fall and clears the AHB side's control state at the
third, so a transfer on the bus at the first two edges starts nothing, and a
request raised before the fall falls at the third. An access that the core
had already copied is completed there. The
core records that the request fell before the access was done and returns to
``IDLE`` without an acknowledge. A request raised after the AHB reset
therefore never receives the old access's acknowledge, even when the core
side is still busy with the old access.

A transfer whose address phase falls in the first cycles after ``hresetn``
rises is captured by the address registers, which have no reset. Once
``ahb_released`` is high and while ``ahb_reset`` is still asserted, a
captured transfer holds ``ahb_hreadyout`` low with an OKAY response. The data
phase starts normally at the first edge after ``ahb_reset`` has fallen.

A transfer whose address phase ends at an edge while ``ahb_released`` is low
needs one more rule, because it is sampled while ``ahb_hreadyout`` is still
forced high. The flop ``early_transfer`` marks such a transfer and holds
``ahb_hreadyout`` low in its data phase. From the edge at which
``ahb_released`` rises, the captured transfer holds it low as above.
``early_transfer`` is the second stage of a reset synchronizer of its own,
whose first stage ``release_seen`` follows ``ahb_released`` one edge late, so
the mark takes its timing from the release chain itself: a transfer sampled
at any edge at which ``ahb_released`` is still low sets it, whichever edge each
flop on ``hresetn`` leaves reset at. ``hresetn`` clears both at once, so
``ahb_hreadyout`` is high whenever ``hresetn`` is low, from any power-up state
and also when ``hresetn`` falls again while such a transfer waits. ``ahb_reset`` falls three edges after the first stage of ``u_ahb_sync``
leaves reset and ``ahb_released`` rises one edge after ``ahb_closed[0]`` does,
so ``ahb_reset`` falls after ``ahb_released`` has risen also when the two
leave reset one edge apart. In the
unit bench a read in the first cycle after ``hresetn`` rises ends after 8
``hclk`` cycles (run ``ahb_reset``), reads and writes in the first four
cycles after it end after 5 to 10 cycles (run ``ahb_release``), and with the
release chain, the mark's two flops or ``u_ahb_sync``'s first stages leaving
reset one edge late they end after 5 to 10 cycles (run ``ahb_release_skew``).

``hresetn`` releases the clears asynchronously, so a flop on it can leave
reset at the edge after ``hresetn`` rises or at the one after that, and no
transfer may be on the bus at an edge within the recovery time after
``hresetn`` rises. Both hold when the master starts its first transfer after
an ``hclk`` edge at which it saw ``hresetn`` high, as an AHB-Lite master
does: its address phase then ends at the second edge after the rise at the
earliest, when every flop on ``hresetn`` has left reset.

Reset lengths
-------------

The interface specification requires ``rst_n`` to be low for at least 32
``clk`` cycles and ``hresetn`` for at least 8 ``hclk`` cycles. The logic
needs less.

For ``rst_n``, ``core_reset`` asserts two edges after ``rst_n`` falls, and the
top's logic is cleared at the next edge. The AHB side must then see the flag
and drop a pending request before the core's bridge leaves reset. Otherwise
the core would perform that request after the reset, and the AHB side would
end it with OKAY instead of ERROR. The flag takes up to three ``hclk`` edges
through ``spe_sync_bit`` (one to align, and two stages), and the request
falls at the fourth edge. That is at most 16.3 ns, or 16 ``clk`` cycles. The
core sees the request low three ``clk`` edges later, about 20 ``clk`` edges
after ``core_reset`` rose. ``core_reset`` stays asserted for the length of
``rst_n`` plus two edges, so ``rst_n`` must be low for at least 18 ``clk``
cycles. The partitions need their two registered stages and one clock-gate
cycle on top of the top's own reset edge, which is well within this.

For ``hresetn``, the release chain and the synchronizer act as soon as
``hresetn`` falls. ``ahb_reset`` asserts two edges later and stays asserted
for four edges after the release, so one ``hclk`` cycle low is enough for the
AHB side itself. The request falls two edges after ``hresetn`` falls. An
acknowledge that the core had already raised falls within four ``clk`` cycles
after the core sees the request low, and the acknowledge synchronizer has
flushed it two ``hclk`` edges later, while ``ahb_reset`` is still asserted.
The core side does not need to be idle when the AHB side leaves reset,
because a new request waits for the acknowledge to be low and the core
answers it only after it has finished the old access.

Latency
-------

================================================= ============= ========
Path                                              Cycles        Limit
================================================= ============= ========
last ingress beat to the lane's fourth ``vin``    7             10
beat
lane's last ``vout`` beat to the last egress      4 (lane 0)    6
beat                                              to 1 (lane 3)
================================================= ============= ========

Each figure counts ``clk`` edges between the two handshakes, with the lane
idle and ``egr_ready`` high (unit bench run ``latency``). With the lanes of
version 2 (114 cycles), an idle vector of lane 0 takes 126 cycles from the
last ingress beat to the last egress beat, down to 123 for lane 3, against
the specification's 144 (top-level testbench, run ``latency``).

Clock domain crossings
----------------------

============================================ ================= =====================
Signal                                       From, to          Held by
============================================ ================= =====================
bridge request                               ``hclk``, ``clk`` ``spe_sync_bit``
bridge acknowledge                           ``clk``, ``hclk`` ``spe_sync_bit``
core reset flag                              ``clk``, ``hclk`` ``spe_sync_bit``
bridge address, write flag, write data       ``hclk``, ``clk`` request
core read data                               ``clk``, ``hclk`` acknowledge
============================================ ================= =====================

The raw resets reach only the two reset synchronizers, the two release
chains and the AHB slave's ``release_seen`` and ``early_transfer``, each a
chain of asynchronously reset flops whose first stage feeds only the next. The release chains' outputs are ordinary ``clk`` and ``hclk``
signals from there on.

The bridge registers load at the ``hclk`` edge that raises the request, and the
core copies them at the third ``clk`` edge after that at the earliest. The
core's read data loads at the ``clk`` edge that raises the acknowledge, and
the AHB side copies it at the third ``hclk`` edge after that at the earliest.
Each data crossing is therefore stable for at least two periods of the
receiving clock before it is sampled, and one period of the receiving clock
is a safe maximum delay for it.

Size
----

The top holds about 4,900 flops, and most of them are required by the
function:

============================================ ======
Group                                        Flops
============================================ ======
write-back buffer (8 words)                  1,024
ingress port register and vector store       about 670
egress merge stages and port buffer          about 680
covariance readout stages and end buffer     about 520
ingress and write-back buses                 about 840
tables, enables, counters, bridge copies     about 720
lane configuration arbiters                  about 250
AHB slave, bridge and resets                 about 115
============================================ ======

A yosys synthesis of the top alone, with the partitions as black boxes
against the ASAP7 RVT SS libraries, gives 13,201 cells (4,910 flops and 97
clock gates). This is about 20% over the plan's 11,000. Placement will add
buffers to this count.

Unit bench
----------

``tests/unit/top/run.sh`` builds the top with behavioural stand-ins of the
lane and the eigen partition (bench files only, never part of the RTL) and
runs each test once. The stand-ins check the partition side of every port:
four beats with ``vin_last`` on the fourth, whole write-back bursts,
``evw_last`` on words 15 and 23, no ``SLOT_CLEAR`` inside a burst, and
exactly 64 covariance words for each job.

======================== =====================================================================
Run                      Contents
======================== =====================================================================
``registers``            every register, reset values, table write and read back, reserved
                         and out-of-range words, lane windows, ERROR for size and
                         alignment, IDLE and BUSY, data-phase lengths
``traffic``              96 vectors with random stalls on the lanes, the ingress and the
                         egress, three bad vectors (early last, no last, user change),
                         disabled drops, steering of every vector, order per lane
``latency``              ingress and egress latency, one vector at a time
``merge``                all four lanes at once with a slow egress, whole vectors, order
                         per lane, six vectors from each lane
``scheduler``            12 jobs with stalls, own and interferer bursts checked word by
                         word, a disabled partner, a self-paired user, round-robin order,
                         ``DECOMP_COUNT`` and ``DECOMP_CYCLES``
``void``                 a job voided by ``USER_ENABLE`` and one by ``STEER``, no write-back,
                         ``VOID_COUNT``, ``STATUS``
``clears``               a ``PAIR`` write during a slow burst to the same lane, and the
                         gathered clears of a ``USER_ENABLE`` and a ``STEER`` write
``walk_steer``           a job of user 15 with eight partners and a ``STEER[15]`` write
                         swept over every ``clk`` cycle of its interferer walk: no
                         partner's interferer-valid bit set afterwards, ``VOID_COUNT``
``walk_disable``         the same with bit 15 of ``USER_ENABLE`` cleared
``walk_pair``            the same with ``PAIR[v]`` = v for partner 6 and then partner 25
``walk_partner_steer``   the same with the partner's ``STEER`` moved to another slot
``walk_partner_disable`` the same with the partner's ``USER_ENABLE`` bit cleared
``core_reset``           ``rst_n`` in mid-traffic and during an access (ERROR), ERROR
                         without wait states until the core is out of reset, traffic after
``ahb_reset``            ``hresetn`` during a write, an access in the first cycle after it,
                         ``hresetn`` while the core drains for a ``STEER`` write, then a read
``ahb_release``          ``hresetn`` falling with a read on the bus, ``hreadyout`` high and
                         ``hresp`` low at both edges throughout the reset, then a read and
                         a write 0 to 3 cycles after ``hresetn`` rises, each with a wait
                         state in its first data-phase cycle, OKAY and its own data
``ahb_fall_write``       a ``PAIR`` write with ``hresetn`` falling at three points of the
                         cycle before its address phase ends, and in its first data-phase
                         cycle, ``ahb_hwdata`` changed at the fall: no request, no lane
                         access, the old value or the master's data
``ahb_fall_read``        a lane register read with ``hresetn`` falling at three points of
                         the cycle before its address phase ends: no request, no lane
                         access
``ahb_refall``           ``hresetn`` falling again with a read on the bus one or two cycles
                         after it rose, and with a read waiting in its first data-phase
                         cycle: ``hreadyout`` high and ``hresp`` low at once and at both
                         edges throughout the reset
``ahb_release_skew``     ``hresetn`` rising with one group of its flops leaving reset an edge
                         late (the release chain ``ahb_closed``, ``release_seen`` and
                         ``early_transfer``, or the first stages of ``u_ahb_sync``), a read
                         of ``ID`` or a ``PAIR`` write started 0 to 2 cycles after the first
                         edge: a wait state, no end before the AHB side has left reset,
                         the transfer performed
``ahb_power_up``         ``early_transfer`` at 1 at power-up and ``hresetn`` asserted before
                         the first ``hclk`` edge: ``hreadyout`` high at once and at both
                         edges throughout the reset
``egress_release``       a last beat held at the egress while ``egr_ready`` pulses between
                         edges, with ``egr_valid``, ``egr_last``, ``egr_user`` and
                         ``egr_data`` unchanged, then ``rst_n`` at four points of the
                         cycle, with ``egr_valid`` and ``egr_last`` low at once and until
                         the core is out of reset, traffic after
``reset_lengths``        both resets together at the specification's minimum lengths,
                         ``ing_ready`` 7 cycles after ``rst_n`` rises
``reset_sweep``          each reset alone at its minimum length, started at every third
                         ``clk`` cycle of a ``STEER`` write (24 points each)
======================== =====================================================================

All twenty-three runs pass. Nineteen faults were put into copies of the RTL to
see the bench fail: a clear that does not wait for the burst, an acknowledge
for an abandoned request, no pass rule in the egress arbiter, an interferer
burst to the job's own user, no size check, no early ERROR during a core
reset, no user check in framing, no gating of ``ahb_hreadyout`` and of
``ing_ready`` by the release flops, a second release flop without
``early_transfer``, an ``early_transfer`` that is also set at the first edge
after ``hresetn`` falls, a request raised in the address phase and one raised
in the data phase, each without ``ahb_released``, a synchronous clear of
``early_transfer``, a ``release_seen`` that follows ``ahb_hready`` instead of
``ahb_released``, an interferer burst that waits through a table write's
clears without a new lookup (three forms: no lookup, a lookup only on
``clear_gathering``, the job dropped instead of looked up again), and egress
flags gated at their inputs instead of cleared at once. Each was
caught by at least one run. The
bench does not start a run from a random register state, does not drive
``scan_en``, and does not test a vector that is still in flight while its
user is re-steered (the top holds commits, but the lane's side of that race
is not modelled).

The walk runs have further limits. They read the scheduler's state, walk user
and word count by hierarchical name, and the state by its encoding. No run
holds ``advance`` low during the race, so a burst waits only for the one
before it. The lane stand-in sets a slot's interferer-valid bit when it takes
a burst's first word, and does not model the order of clear and burst inside
the lane. A steady stream of table writes holds a walk back for as long as it
lasts, which no run tests. A voiding write in the walk's last ``CHECK`` cycle
(user 31) or in ``DONE`` counts the job in ``DECOMP_COUNT`` rather than
``VOID_COUNT``, with no burst sent after it. The reset-entry runs exist in
this bench only, and the top-level testbench does not drive ``hresetn`` in
that window. ``hresetn`` releases ``early_transfer`` asynchronously, so a
transfer on the bus at the edge where ``hresetn`` rises could leave it
metastable. An AHB-Lite master in reset cannot start one.
