Interface specification
=======================

The estimator is seen from outside through four groups of ports: a vector
ingress and a vector egress on the core clock, an AHB-Lite slave on the fabric
clock, and the clock, reset and test pins. This document gives every port,
register and rule that a user or a testbench can observe. The partition ports
at the end are internal to the block but fixed, because the partitions are
hardened separately.

Clocks and resets
-----------------

=========== ============================================ ==========
Name        Function                                     Period
=========== ============================================ ==========
``clk``     core clock, 983.04 MHz                       1017 ps
``hclk``    AHB clock, 245.76 MHz, asynchronous to clk   4069 ps
``rst_n``   core reset, active low, asynchronous
``hresetn`` AHB reset, active low, asynchronous
=========== ============================================ ==========

In scan shift mode (``scan_en`` = 1) both clocks run at 100 MHz from the
tester.

Each reset is synchronized in its own domain (asynchronous assertion,
synchronous release) and then passed through two more plain flops, so the
logic sees a reset that both asserts and releases on a clock edge. Both
clocks must run while either reset is asserted. While neither reset is
asserted, ``hclk`` may stop between AHB transfers.

=========== ============================ =====================================
Reset       Minimum assertion            Cleared
=========== ============================ =====================================
``rst_n``   32 ``clk`` cycles            all core logic, both partitions
                                         kinds, the core side of the bridge,
                                         every table and register
``hresetn`` 8 ``hclk`` cycles            the AHB slave and the AHB side of
                                         the bridge only
=========== ============================ =====================================

The 32 cycles of ``rst_n`` cover the synchronizer and its two extra stages
(4 cycles), the registered reset into the partitions (2 cycles), the clock
gate cycle (1 cycle), and the AHB side's view of the core reset (two
``hclk`` synchronizer stages and one ``hclk`` cycle to drop a pending bridge
request, 12 ``clk`` cycles) with margin; the logic needs 18. The 8 cycles of
``hresetn`` are a margin over what the logic needs (one cycle, because the
asynchronously cleared first stage of its synchronizer holds the AHB side in
reset until release, and the core side finishes a dropped request on its own
without acknowledging it).

A core reset alone clears the core logic. The AHB side keeps running and
answers every access with an ERROR response from the time it sees the core
reset (at most three ``hclk`` cycles after ``rst_n`` falls) until the core
logic has left reset, which the AHB side sees at most four ``hclk`` cycles
after ``rst_n`` rises. An access pending in the bridge when the core reset
arrives ends with ERROR, and is either performed completely or not at all.

An AHB reset alone clears the AHB side. The core keeps running on its last
configuration, and traffic on the vector ports is not disturbed. A bridged
write that the core side had already taken is completed in the core; one that
it had not taken is never performed.

No port accepts a transfer while the logic behind it is in reset:
``ing_ready`` is low and ``egr_valid`` is low from the assertion of ``rst_n``
until the lanes have left reset (at most 8 ``clk`` cycles after ``rst_n``
rises). On the AHB side, ``hreadyout`` is high and ``hresp`` low while
``hresetn`` is low, as AHB-Lite requires, whatever is on the bus and from any
power-up state. A transfer whose address phase ends at an ``hclk`` edge while
``hresetn`` is low is ignored. A write whose data phase is under way when
``hresetn`` falls is either performed with the data that the master drove or
not performed. A transfer whose address phase falls in the first cycle after
``hresetn`` rises, or in a later one, is taken, and its data phase is
extended (``hreadyout`` low from its first cycle) until the AHB side has left
reset; it then completes normally.


Vector ingress
--------------

=================== ===== ========================================================
Port                Dir   Function
=================== ===== ========================================================
``ing_valid``       in    beat valid
``ing_ready``       out   beat accepted when both are high
``ing_data[127:0]`` in    four beams of the vector
``ing_user[4:0]``   in    user of the vector, constant over its four beats
``ing_last``        in    set on the fourth beat
=================== ===== ========================================================

A vector is the 16-beam SRS channel estimate of one user. It arrives as four
beats. Beam ``4k+j`` of beat ``k`` sits in bits ``32j+31:32j``, with I (the
real part) in the upper 16 bits and Q (the imaginary part) in the lower 16,
both signed two's complement. The same packing is used on every 128-bit path
of the design (vectors, covariance words and eigenvector words).

A beat moves in a cycle where valid and ready are both high. Valid never
waits for ready, and data, user and last are held while valid is high and
ready is low. This holds for every valid/ready pair in this document.

A vector is framed by counting beats. It ends at the beat with ``ing_last``
set or at the fourth beat, whichever comes first. It is good when it has
exactly four beats, ``ing_last`` only on the fourth, and the same
``ing_user`` on all four. Every beat of a bad vector is dropped, the next beat
starts a new vector, and ``FRAME_ERRORS`` counts one. A good vector of a user
whose bit in ``USER_ENABLE`` is clear is dropped and counted in
``DISABLED_DROPS``. Every other vector is sent to the lane and slot that the
user's ``STEER`` entry names, and gives exactly one output vector.

Vectors are taken in arrival order. A vector waits at the ingress while its
lane cannot take it, and so do the vectors behind it.

Vector egress
-------------

=================== ===== ========================================================
Port                Dir   Function
=================== ===== ========================================================
``egr_valid``       out   beat valid
``egr_ready``       in    beat accepted when both are high
``egr_data[127:0]`` out   projected vector, same packing as the ingress
``egr_user[4:0]``   out   user of the vector
``egr_last``        out   set on the fourth beat
=================== ===== ========================================================

``egr_valid``, ``egr_data``, ``egr_user`` and ``egr_last`` come straight
from registers, and ``egr_last`` is low whenever ``egr_valid`` is low.

Each accepted ingress vector gives one output vector of four beats with the
same user. The four beats of a vector leave back to back when ``egr_ready``
allows, and are never interleaved with another vector's. Output vectors of
one lane leave in the order their inputs arrived. The four lanes' outputs are
merged round-robin, a whole vector at a time, so the order between vectors of
different lanes is free.

The latency from the last ingress beat of a vector to the last egress beat of
its output is at most 144 ``clk`` cycles when the lane is idle and the egress
is free (the specification's limit).

Processing
----------

The arithmetic below is exact: the reference model (``model/spe``) follows it
bit for bit, and the testbench compares bits.

Covariance update
~~~~~~~~~~~~~~~~~

Each lane holds, for each of its 8 slots, a 16x16 Hermitian covariance ``R``
of 16-bit I/Q entries, a scale ``s`` (0 to 18) and three valid bits
(covariance, eigenvector and interferer valid). A vector ``x`` of slot ``n``
updates ``R`` as follows. ``xI`` and ``xQ`` are the 16-bit parts.

1. If the slot's covariance-valid bit is clear, the scale is set from the
   vector's largest beam power: with ``m = max_i (xI_i^2 + xQ_i^2)`` and
   ``b`` the bit length of ``m`` (0 for ``m = 0``), ``s = max(0, b - 14)``.
   The largest diagonal product then lies below 2^14, which leaves a factor
   of four of headroom for later vectors. The scale is kept until the slot is
   cleared.
2. The products, with ``h = 2^(s-1)`` (0 when ``s = 0``), ``a = min(i,j)`` and
   ``b = max(i,j)``::

     pr(i,j) = xI_i*xI_j + xQ_i*xQ_j
     pq(a,b) = xQ_a*xI_b - xI_a*xQ_b
     P_re(i,j) = satsym((pr(i,j) + h) >>> s)
     P_im(a,b) = satsym((pq(a,b) + h) >>> s)       for a = i < j
     P_im(i,j) = -P_im(j,i)                       for i > j
     P_im(i,i) = 0

   ``satsym`` saturates to -32767..32767, and ``>>>`` is an arithmetic shift
   (rounding towards minus infinity). The lower triangle's imaginary part is
   the negated upper one, so ``P`` is exactly Hermitian.
3. If the covariance-valid bit is clear, ``R = P`` and the bit is set (at the
   start of the update). Otherwise each part is averaged with forgetting
   shift ``k`` (lane register ``FORGET``) and a dither ``r``::

     d = P - R                                   (17 bits)
     R_re(i,j) += (d_re(i,j) + r(a,b)) >>> k
     R_im(i,j) += (d_im(i,j) + r(a,b)) >>> k                 for i <= j
     R_im(i,j) += (d_im(i,j) + 2^k - 1 - r(a,b)) >>> k       for i > j
     r(a,b) = (L ^ {a[3:0], b[3:0], a[3:0], b[3:0]}) & (2^k - 1)

   The dither makes the expected update exactly ``(P - R) / 2^k``, so weak
   users keep averaging instead of stalling on a fixed rounding offset, and
   the complementary offset below the diagonal keeps ``R`` Hermitian.
4. ``L`` is the lane's 16-bit dither register. It is 16'hACE1 after reset and
   steps once after every update of any slot of the lane (in the order the
   lane takes its vectors) as a Galois LFSR:
   ``L = (L >> 1) ^ (L[0] ? 16'hB400 : 16'h0000)``.

The covariance of a slot is stored as 64 words, row major: word ``4i+c``
holds ``R[i][4c+j]`` for ``j = 0..3`` in the common packing.

Projection
~~~~~~~~~~

Eigenvectors are stored in Q2.14 (16384 is 1.0). ``v_0..v_3`` are the slot's
own four dominant eigenvectors and ``u_0, u_1`` its interferer's two. Every
sum is formed exactly and rounded once::

  rnd14(t) = (t + 8192) >>> 14
  a_m  = sat18(rnd14(sum_n conj(u_m[n]) * x[n]))          m = 0, 1
  y[n] = sat18(x[n] - rnd14(sum_m u_m[n] * a_m))
  c_m  = sat18(rnd14(sum_n conj(v_m[n]) * y[n]))          m = 0..3
  z[n] = sat16(rnd14(sum_m v_m[n] * c_m))

Real and imaginary parts are rounded and saturated separately. ``sat18`` and
``sat16`` saturate to the two's complement range of 18 and 16 bits. With
``conj(u) * x = (uI*xI + uQ*xQ) + i(uI*xQ - uQ*xI)`` and
``u * a = (uI*aI - uQ*aQ) + i(uI*aQ + uQ*aI)``.

If the slot's interferer-valid bit is clear, ``a = 0`` and ``y = x``, with
the same schedule and latency. If its eigenvector-valid bit is clear, the
output vector is zero. The bits are sampled when the projection of the vector
starts.

Coefficient gains
~~~~~~~~~~~~~~~~~

The late change gives each of the four coefficients of a user its own real
gain, applied before back-projection. Lanes that have it are version 2
(``LANE_INFO`` reads 0x0802). In such a lane ``z`` is formed from the scaled
coefficients ``c'_m`` instead of ``c_m``::

  c'_m = sat18((c_m * g_m + 512) >>> 10)                  m = 0..3
  z[n] = sat16(rnd14(sum_m v_m[n] * c'_m))

``g_m`` is register ``GAIN[n][m]`` of the vector's slot ``n``, read as a
12-bit signed two's complement number with 10 fraction bits (Q2.10). It
spans -2.0 (0x800) to 2047/1024 (0x7FF) in steps of 1/1024, and 0x400 is
1.0. The product is exact, and the real and imaginary parts are each rounded
once (half up, as in ``rnd14``) and saturated to 18 bits. Every gain is
0x400 after a core reset, and with ``g_m`` = 0x400 the scaled coefficient is
``c_m`` exactly, so a system that never writes the gains sees the outputs of
a version 1 lane bit for bit. Some examples for ``c = 100000 - 3i``:

======= ========== ==========================
``g``   Value      ``c'``
======= ========== ==========================
0x400   1.0        ``100000 - 3i``
0x200   0.5        ``50000 - 1i``
0x001   1/1024     ``98 + 0i``
0x000   0          ``0``
0xC00   -1.0       ``-100000 + 3i``
0x7FF   2047/1024  ``131071 - 6i`` (saturated)
0x800   -2.0       ``-131072 + 6i`` (saturated)
======= ========== ==========================

Note that -1.0 and -2.0 turn ``c = -131072`` into 131071, because the
positive result saturates. A gain of 0 on all four coefficients gives a zero
output vector.

The gains are the user's, like the slot's covariance and eigenvectors. The
full clear of a slot that the top sends for a ``STEER`` write or for a
disable (see Clears and races) therefore also sets the slot's four gains to
0x400, so a user that is steered into the slot, or enabled again, starts at
unity gain and never inherits the gains of the slot's previous user. The
gains do not move with the user. Software writes a user's gains after its
``STEER`` write or after enabling it. Gains written before the user's first
decomposition has finished apply to every output that is not zero, because
the slot gives zero outputs until its eigenvectors arrive. A ``PAIR`` write
only clears the interferer-valid bit and leaves the gains as they are, and so
does an AHB reset alone. For example, after users 5 and 13 swap slots, the
gains of both slots read 0x400, and software writes user 5's gains again at
their new address.

A gain write and the projections of its slot are ordered as follows. The
lane applies the write in the first cycle in which no projection of that
slot is in flight, so every vector is projected with one set of its slot's
gains. A vector whose projection started before the write was applied uses
the old value, and every vector whose projection starts later uses the new
one. The AHB write ends when the lane has taken it, which can be up to 100
``clk`` cycles before it is applied, but the lane takes no other
configuration access in between, so a later register access to that lane
sees it applied. A vector whose first beat reaches the ingress after the
write's data phase has ended always uses the new value. For a vector that
was already in the estimator when the write was issued, the outcome is free.
Each write carries one gain, so a vector between two writes to one slot can
see the first new and the second old. Software that needs the four gains of
a user to change together writes them while no vector of the user is in
flight.

A full clear is ordered against the projections of its slot in the same way
as the valid bits, which a projection samples when it starts. A vector whose
projection started before the clear was applied, including one that starts
in the cycle in which it is applied, is projected with the old gains. Every
later vector of the slot sees the cleared slot. A ``GAIN`` read that follows
the clear returns 0x400 even while such a vector is still in flight.

The gains add 2 ``clk`` cycles to the latency of every vector, within the
specification's 144 (the lane chapter, Latency).

Eigen decomposition
~~~~~~~~~~~~~~~~~~~

The eigen partition takes one covariance at a time and returns its four
dominant eigenvectors in rank order (largest eigenvalue first), as 16 words:
word ``4m+c`` holds element ``4c+j`` of eigenvector ``m`` in Q2.14. The
exact algorithm (scaling, Jacobi rounds, CORDIC widths and the selection)
is in the eigen partition's chapter of the specification.

Refresh scheduling
------------------

With ``CTRL.SCHED_ENABLE`` set, the scheduler walks the users round-robin
(after the last one served, and from user 0 after a core reset) and takes the
next user that is enabled and has data. A user has data once one of its
vectors has been sent to its lane since the user was last enabled or steered
(the flag is set when the lane takes the vector's fourth beat). For that user
it:

1. asks the owning lane for the slot's 64 covariance words and streams them
   into the eigen partition,
2. writes the four returned eigenvectors (16 words) into the user's slot,
   which sets the slot's eigenvector-valid bit at the last word,
3. writes the leading two (8 words) as interferer words into the slot of
   every other enabled user whose ``PAIR`` entry names this user, one burst
   each, which sets that slot's interferer-valid bit at the last word.

A user paired with itself or with a disabled user gets no interferer words
and skips the removal. Clearing ``SCHED_ENABLE`` lets the running job finish
and starts no new one. ``DECOMP_COUNT`` counts finished jobs that were not
void. ``DECOMP_CYCLES`` holds the length of the last decomposition, void or
not, as the number of clock edges from the handshake of the first covariance
beat taken by the eigen partition to the handshake of the last eigenvector
beat returned by it (at most 65,536 cycles, the specification's limit). It
saturates at 0x1FFFF.

Clears and races
~~~~~~~~~~~~~~~~

These register writes clear slot state in the lanes (through each lane's
``SLOT_CLEAR`` register):

=============================== ==============================================
Write                           Effect
=============================== ==============================================
``USER_ENABLE`` bit u 1 to 0    clears all three bits of u's slot (and sets
                                its gains to 0x400 in version 2), clears the
                                interferer-valid bit of every slot whose user
                                has ``PAIR`` = u, clears u's has-data flag,
                                voids a running job of u
``STEER[u]`` (any value)        clears all three bits of u's old and new
                                slots (and sets their gains to 0x400 in
                                version 2), clears the interferer-valid bit of
                                every slot whose user has ``PAIR`` = u, clears
                                u's has-data flag, voids a running job of u
``PAIR[u]`` (any value)         clears the interferer-valid bit of u's slot
=============================== ==============================================

A void job finishes in the eigen partition, but its results are dropped:
no burst that has not started is sent, and ``VOID_COUNT`` counts it.

The walk reads a user's ``PAIR``, ``USER_ENABLE`` and ``STEER`` entries when
it reaches the user. An interferer burst that has not started when a table
write is applied is sent only if the tables after the write still call for
it, to the slot that they give, and after the write's clears. A user that
is enabled, or paired with the job's user, during the walk gets a burst from
that job only if the walk reaches it after the write (the order is free).

Every clear sent to a lane waits for a write-back burst already started to
that lane to finish, so the clear always lands after the burst's last word.
A clear therefore never loses to a burst that was in flight when the register
was written. The bridge acknowledges the register write only after its clears
have been sent to the lanes, so a later access sees them done.

A vector that the lane had already taken when its slot was cleared may still
update the cleared slot (as the slot's first vector). The ingress never sends
a vector of a disabled user, so this concerns only vectors in flight at the
moment of the write.

Software must keep the steering table one to one among enabled users. Two
enabled users steered to one slot share its covariance and eigenvectors, and
each output still carries its own user.

Resource conflicts inside a lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ==========================================
Meeting                             Outcome
=================================== ==========================================
covariance readout and update on    an update in progress finishes first; a
one covariance SRAM                 readout that is waiting goes before the
                                    next update on that SRAM
update of a slot and its readout    the readout of 64 words is atomic: no
                                    update of the slot runs in between
readout of a slot whose first       the readout waits until that vector's
vector has been taken but not yet   update has finished, so a readout never
updated                             returns a slot that has never been written
write-back burst and projection of  the burst waits until no projection of
one slot                            the slot is in flight; a projection of the
                                    slot waits until a started burst has
                                    written its last word
write-back and projection of        order is free; each keeps its own words
different slots
``SLOT_CLEAR`` and a burst to the   the top sends the clear only after the
same lane                           burst's last word
``GAIN`` write and projection of    the write waits until no projection of
its slot (version 2)                the slot is in flight, so each vector
                                    uses one set of the slot's gains
full ``SLOT_CLEAR`` and projection  the clear is applied at once; a projection
of its slot (version 2)             that has started keeps the old gains, and
                                    the gains return to 0x400 when it is no
                                    longer in flight
=================================== ==========================================

AHB-Lite slave
--------------

==================== ===== ====================================================
Port                 Dir   Function
==================== ===== ====================================================
``ahb_hsel``         in    slave select
``ahb_haddr[12:0]``  in    byte address
``ahb_htrans[1:0]``  in    transfer type (IDLE, BUSY, NONSEQ, SEQ)
``ahb_hwrite``       in    write
``ahb_hsize[2:0]``   in    transfer size
``ahb_hwdata[31:0]`` in    write data
``ahb_hready``       in    bus ready (the previous data phase has ended)
``ahb_hreadyout``    out   this slave's data phase ends
``ahb_hrdata[31:0]`` out   read data
``ahb_hresp``        out   0 OKAY, 1 ERROR
==================== ===== ====================================================

Only 32-bit transfers to word-aligned addresses are supported. A NONSEQ or
SEQ transfer with ``ahb_hsize`` other than 2, or with ``ahb_haddr[1:0]`` not
zero, gets an ERROR response. IDLE and BUSY transfers get a zero-wait OKAY.
ERROR is the usual two-cycle response (``hresp`` high with ``hreadyout`` low,
then high with ``hreadyout`` high).

Every register lives in the core domain and is reached through a
request/acknowledge bridge, so every access has wait states (about 4 ``hclk``
cycles for a top register, a few more for a lane register). The bridge takes
one access at a time. While the core is in reset, every NONSEQ or SEQ
transfer gets ERROR.

Register map
~~~~~~~~~~~~

Addresses are byte addresses. Bits outside a register's fields read as zero
and ignore writes, in the lane registers as well. Reserved addresses below
0x1400 read as zero and ignore writes, with OKAY. Addresses from 0x1400 up
read as zero and ignore writes as well.

====================== ================== ======== =========== =======================================
Address                Name               Access   Reset       Fields
====================== ================== ======== =========== =======================================
0x000                  ``ID``             RO       0x53504501  identification
0x004                  ``CTRL``           RW       0           [0] ``SCHED_ENABLE``
0x008                  ``STATUS``         RO                   [0] job running, [1] eigen partition
                                                               busy
0x00C                  ``USER_ENABLE``    RW       0           [31:0] one bit a user
0x010                  ``FRAME_ERRORS``   RO       0           [31:0] bad ingress vectors, wraps
0x014                  ``DISABLED_DROPS`` RO       0           [31:0] vectors of disabled users, wraps
0x018                  ``DECOMP_COUNT``   RO       0           [31:0] finished jobs, wraps
0x01C                  ``DECOMP_CYCLES``  RO       0           [16:0] cycles of the last decomposition
0x020                  ``VOID_COUNT``     RO       0           [31:0] voided jobs, wraps
0x100 + 4u             ``STEER[u]``       RW       u           [4:3] lane, [2:0] slot
0x200 + 4u             ``PAIR[u]``        RW       u           [4:0] paired user
0x400 + 0x400L + 4a    lane L word a      per lane             forwarded to lane L (L = 0..3)
====================== ================== ======== =========== =======================================

After reset user ``u`` is steered to lane ``u[4:3]``, slot ``u[2:0]``, and
paired with itself. A lane's window of 256 words is forwarded without
decoding, so new lane registers need no change at the top. The gain of
coefficient ``m`` of slot ``n`` in lane ``L`` is therefore at byte address
``0x500 + 0x400 L + 0x10 n + 4 m`` (for example 0x92C for lane 1, slot 2,
coefficient 3), and the top's address map is the same in both versions.

Lane registers
~~~~~~~~~~~~~~

========== ================== ====== ======= ============================================
Word       Name               Access Reset   Fields
========== ================== ====== ======= ============================================
0x00       ``LANE_INFO``      RO     0x0801  [7:0] version (1, or 2 with the gains,
                                     0x0802  which reads 0x0802), [15:8] slots (8)
0x01       ``FORGET``         RW     6       [3:0] forgetting shift k
0x02       ``SLOT_CLEAR``     WO             [7:0] clear all three bits of slot n
                                             (version 2: and set its gains to 0x400),
                                             [15:8] clear the interferer-valid bit of
                                             slot n
0x03       ``SLOT_STATUS``    RO     0       [7:0] covariance valid, [15:8] eigenvector
                                             valid, [23:16] interferer valid
0x04       ``VECTOR_COUNT``   RO     0       [31:0] output vectors, wraps
0x08+n     ``SLOT_SCALE[n]``  RO     0       [4:0] scale s of slot n
0x40+4n+m  ``GAIN[n][m]``     RW     0x400   [11:0] gain of coefficient m of slot n,
                                             Q2.10 (version 2 only)
others     reserved           RO     0       read as zero, writes ignored
========== ================== ====== ======= ============================================

``SLOT_CLEAR`` reads as zero. In a version 1 lane the ``GAIN`` words are
reserved. Words 0x10 to 0x3F and 0x60 to 0xFF are kept free for later lane
registers.

Test
----

============================ ===== ============================================
Port                         Dir   Function
============================ ===== ============================================
``scan_en``                  in    shift enable, 0 in functional mode
``scan_in[23:0]``            in    chain inputs
``scan_out[23:0]``           out   chain outputs
============================ ===== ============================================

Chains 0 to 3 belong to ``u_lane0``, 4 to 7 to ``u_lane1``, 8 to 11 to
``u_lane2``, 12 to 15 to ``u_lane3``, 16 to 19 to ``u_eigen``, 20 to 22 to
the top's ``clk`` logic and 23 to its ``hclk`` logic. The top has three
``clk`` chains, one more than the plan's two, because its 4,801 ``clk`` flops
do not fit two chains of at most 1,800. ``scan_en`` also opens
every clock gate.

Partition ports
---------------

Both partitions see only ``clk``. Their ``rst_n`` is a synchronous reset,
active low, that the top has synchronized and registered, and that each
partition registers once more before use. Every data pin is registered inside
its partition. Every valid/ready pair follows the rule given for the
ingress.

Lane
~~~~

==================================== ====== =====================================================
Port                                 Dir    Function
==================================== ====== =====================================================
``vin_valid``, ``vin_ready``         in/out vector beat handshake
``vin_data[127:0]``                  in     vector beat
``vin_slot[2:0]``, ``vin_user[4:0]`` in     slot and user, constant over the vector
``vin_last``                         in     fourth beat
``vout_valid``, ``vout_ready``       out/in output beat handshake
``vout_data[127:0]``                 out    projected beat
``vout_user[4:0]``, ``vout_last``    out    user, fourth beat
``cov_req_valid``, ``cov_req_ready`` in/out readout request handshake
``cov_req_slot[2:0]``                in     slot to read
``cov_rsp_valid``, ``cov_rsp_ready`` out/in covariance word handshake
``cov_rsp_data[127:0]``              out    covariance word (64 a readout, in word order)
``cov_rsp_last``                     out    64th word
``evw_valid``, ``evw_ready``         in/out eigenvector word handshake
``evw_data[127:0]``                  in     eigenvector word
``evw_slot[2:0]``, ``evw_word[4:0]`` in     slot, word 0..23 (constant slot in a burst)
``evw_last``                         in     last word of a burst
``cfg_valid``, ``cfg_ready``         in/out configuration access handshake
``cfg_write``, ``cfg_addr[7:0]``     in     write, word address
``cfg_wdata[31:0]``                  in     write data
``cfg_rvalid``, ``cfg_rdata[31:0]``  out    read data, one cycle, no back-pressure
==================================== ====== =====================================================

A lane takes a new readout request only after the 64th word of the previous
one has been taken. It presents the four beats of an output vector on
consecutive cycles while ``vout_ready`` is high, and the top's merge keeps
them together, so the egress beats of a vector are back to back. An own burst writes words 0 to 15 with ``evw_last`` on
word 15, which sets the eigenvector-valid bit. An interferer burst writes
words 16 to 23 with ``evw_last`` on word 23, which sets the interferer-valid
bit. Word ``w`` of slot ``n`` sits at address ``32n + w`` of the eigenvector
SRAM. A configuration read returns ``cfg_rvalid`` for one cycle within 8
cycles of its handshake. The top keeps at most one read outstanding. After
a ``GAIN`` write, ``cfg_ready`` can stay low for up to 100 cycles while a
projection of the gain's slot finishes.

Eigen partition
~~~~~~~~~~~~~~~

==================================== ====== =====================================================
Port                                 Dir    Function
==================================== ====== =====================================================
``job_valid``, ``job_ready``         in/out job handshake, ready only when idle
``job_user[4:0]``                    in     user of the job
``cov_valid``, ``cov_ready``         in/out covariance word handshake
``cov_data[127:0]``, ``cov_last``    in     64 covariance words, last on the 64th
``evo_valid``, ``evo_ready``         out/in eigenvector word handshake
``evo_data[127:0]``                  out    16 words, four eigenvectors in rank order
``evo_user[4:0]``, ``evo_last``      out    the job's user, 16th word
==================================== ====== =====================================================

Both partitions also have ``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``
and ``scan_out[3:0]``.
