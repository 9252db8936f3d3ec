Eigen partition
===============

The eigen partition ``spe_eigen`` takes one 16x16 Hermitian covariance ``R``
at a time, diagonalizes it with a cyclic complex Jacobi method and returns the
four eigenvectors of the largest eigenvalues. It holds the working matrix
``A`` and ``W = V^T`` (the transposed product of all rotations) in two
fakeram7_64x256 macros, rotates them in ``ROT_PIPES`` CORDIC pipelines and
computes the angles of the next round in a separate angle unit while the
current round is still writing. Everything in this chapter is integer
arithmetic, and ``model/spe/jacobi.py`` computes exactly the same words.

Operation
---------

A job starts with a handshake on ``job_valid`` and ``job_ready``, which is
high only while the partition is idle and out of reset. The partition then
takes exactly 64 covariance beats, runs 90 rounds, picks the four largest
diagonal entries of the final ``A`` and sends the matching rows of ``W`` as 16
eigenvector beats. The next job is accepted after the 16th beat has been
taken. All handshakes are valid/ready: a beat moves on a rising edge where
both are high, ``valid`` never waits for ``ready``, and data is held while
``valid`` is high and ``ready`` low.

======================================= ====== ====================================================
Port                                    Dir    Function
======================================= ====== ====================================================
``clk``                                 in     core clock
``rst_n``                               in     synchronous reset, active low, already synchronized
``scan_en``, ``scan_in[3:0]``           in     scan, ``scan_en`` also opens every clock gate
``scan_out[3:0]``                       out    scan, 0 in the RTL
``job_valid``, ``job_ready``            in/out job handshake
``job_user[4:0]``                       in     user of the job, returned with every result beat
``cov_valid``, ``cov_ready``            in/out covariance beat handshake
``cov_data[127:0]``, ``cov_last``       in     covariance beat, ``cov_last`` on the 64th
``evo_valid``, ``evo_ready``            out/in eigenvector beat handshake
``evo_data[127:0]``                     out    eigenvector beat
``evo_user[4:0]``, ``evo_last``         out    the job's user, ``evo_last`` on the 16th beat
======================================= ====== ====================================================

Every output comes from a register. Every input goes straight into
registers, except that ``job_valid`` and ``cov_valid`` pass one gate with the
partition's own ready, and ``evo_ready`` one gate into the next
``evo_valid``. ``cov_ready`` rises in the cycle after the job handshake and falls
after the 64th beat. The partition counts beats and does not check
``cov_last``. ``evo_valid`` is raised at most every other cycle, so a beat
takes two cycles even when ``evo_ready`` stays high. ``job_ready`` rises two
cycles after the cycle in which the 16th eigenvector beat is taken.

Formats
-------

Covariance beat ``w = 4i + c`` (row ``i``, ``c = 0..3``) holds ``R[i][4c+j]``
in bits ``32j+31:32j``, real part (I) in the upper and imaginary part (Q) in
the lower 16 bits, both two's complement. Eigenvector beat ``4m + c`` holds
element ``4c+j`` of eigenvector ``m`` in the same packing, in Q2.14 (16384 is
1.0). The eigenvectors are rows of ``W``, so element ``j`` of eigenvector
``m`` is the ``j``-th entry of a column of ``V`` with ``R V = V diag(lambda)``.
Their phase is not normalized.

Both SRAMs use the same word layout. A word holds 8 elements of one row in the
covariance packing, element ``e`` in bits ``32e+31:32e``. The address of half
``h`` of row ``r`` is ``{m, r[3:0], h}``, with ``m = 0`` for ``A`` and ``m = 1``
for ``W``, so each matrix fills half a macro.

Load
----

The load writes ``R`` unscaled into the ``A`` half of SRAM 0 and an identity
``W`` (16384 on the diagonal) into its ``W`` half, one word for every beat:
the even beats of a row half write the ``W`` word and the odd beats the ``A``
word. As the beats stream in, the partition adds up the real parts of the
diagonal into the trace ``t`` and captures the diagonal blocks of the first
round (see Captures). The load shift is the smallest ``e`` in 0 to 4 with
``t < 2^(15+e)``, and 4 if there is none. It scales ``A`` by ``2^-e`` inside
the first round's row operations, which keeps every eigenvalue of a positive
semidefinite ``R`` below 2^15. The first round's angles are computed from the
unscaled entries, which only changes their rounding.

Rounds
------

A sweep is 15 rounds of 8 disjoint rotations in round-robin order, and six
sweeps make 90 rounds. Round after round the rotations act on the index pairs
``(2k, 2k+1)`` of the stored order, and the stored order moves every index to
a new position at the end of each round. The move is the round-robin seating:
position 0 stays, and the other 15 positions form one ring.

=========== == == == == == == == == == == == == == == == ==
position     0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15
moves to     0  2  4  1  6  3  8  5 10  7 12  9 14 11 15 13
=========== == == == == == == == == == == == == == == == ==

Every pair of indices meets exactly once in a sweep, and the move is the
identity again after 90 rounds, so row ``i`` of the final ``W`` belongs to
diagonal entry ``i`` of the final ``A``. The rows of ``A`` and ``W`` take the
move on the write address, and the columns of ``A`` take it by wiring when a
full row is written.

Rotation ``k`` of a round is ``U = P G`` on indices ``p = 2k`` and
``q = 2k+1``, with ``P = diag(1, e^(-i phi))``, ``phi`` the phase of ``a_pq``,
and ``G = [[c, s], [-s, c]]``, ``c = cos(theta)``, ``s = sin(theta)``. The
round computes ``A' = U^H A U`` and ``W' = U^T W``. Every element pair takes
the same operation: ``y`` is turned by a phase and then ``(x, y)`` becomes
``(c x - s y, s x + c y)``. The phase is ``e^(+i phi)`` for the row operation
on ``A`` and ``e^(-i phi)`` for the column operation on ``A`` and the row
operation on ``W``.

=========================== ====================================== =======================
operation                   element pair (x, y)                    phase
=========================== ====================================== =======================
row operation on A, pair k  ``(a[2k][j], a[2k+1][j])``, j = 0..15  ``e^(+i phi_k)``
row operation on W, pair k  ``(w[2k][j], w[2k+1][j])``, j = 0..15  ``e^(-i phi_k)``
column operation on A       ``(b[r][2l], b[r][2l+1])``, pair l     ``e^(-i phi_l)``
=========================== ====================================== =======================

Each round is two passes. The row pass computes ``B = U^H A`` from SRAM 0 into
SRAM 1 and writes row ``i`` of ``B`` at the row address of the moved index.
The column pass computes ``B U`` from SRAM 1 back into SRAM 0 and writes every
row with its columns moved. ``W`` takes its row operation in the row pass of
even rounds (SRAM 0 to 1) and in the column pass of odd rounds (SRAM 1 to 0),
so every pass reads only one SRAM and writes only the other, and ``W`` is back
in SRAM 0 after each odd round. The rounding of the row pass is kept, and the
column pass works on the rounded ``B``.

A pass is a sequence of slots. A slot reads two words, rotates 8 element pairs
and writes two words.

========================= ============================== ===========================
pass                      slots in order                 slot
========================= ============================== ===========================
row pass, even round      for k: A h0, A h1, W h0, W h1  row slot of pair k, half h
row pass, odd round       for k: A h0, A h1              row slot of pair k, half h
column pass, even round   rows 0 to 15                   column slot of row r
column pass, odd round    for k: row 2k, row 2k+1,       column slots, then row
                          W h0, W h1                     slots of W
========================= ============================== ===========================

A row slot of pair ``k`` and half ``h`` reads ``(2k, h)`` and ``(2k+1, h)``,
rotates element ``j`` of the first word with element ``j`` of the second
(``j = 0..7``) and writes the results to ``(move(2k), h)`` and
``(move(2k+1), h)``. A column slot of row ``r`` reads both halves of row
``r``, rotates element pairs ``(2l, 2l+1)`` with rotation ``l``
(``l = 0..7``) and writes both halves of row ``r`` after moving element ``j``
to position ``move(j)``.

Rotation pipelines
------------------

All rotations use the following steps, on integers that carry 4 fraction bits
(``G = 4``) in 21 bits. ``rsh(v, i)`` is the arithmetic right shift by ``i``
with the last bit shifted out added back (``rsh(v, 0) = v``), which is how a
single adder rounds with its carry input.

1. Gain and load shift. With ``L = 7 - e`` (``e`` only in the first round's
   row pass on ``A``, otherwise 0), each part of ``x`` becomes
   ``(sum(s_t * floor((x << L) / 2^n_t)) + 4) >> 3`` over the digits of
   ``1/K14``, and each part of ``y`` the same over the digits of
   ``1/(K12 K14)``. For ``y`` the sum is negated before the rounding when
   the rotation's half-turn bit is set.
2. Phase, 12 steps ``i = 0..11`` with direction ``d_i`` (negated for the row
   operation on ``A``): ``y_re += d_i rsh(y_im, i)`` and
   ``y_im -= d_i rsh(y_re, i)``, both from the old values.
3. Theta, 14 steps ``i = 0..13`` with direction ``s_i``, on the real parts
   and on the imaginary parts alike: ``x -= s_i rsh(y, i)`` and
   ``y += s_i rsh(x, i)``, both from the old values.
4. Output: ``(v + 8) >> 4`` of every part, saturated to 16 bits.

The gains are sums of signed powers of two, ``s * 2^-n``.

=================== ========================================================== ==============
constant            digits (sign, n)                                           relative error
=================== ========================================================== ==============
1/K14 (0.607253)    +1, +3, -6, -9, -13, -14                                   2^-15.4
1/(K12 K14)         +2, +3, -7, +9, -11, +13, -16                              2^-16.9
K12 (1.646760)      +0, +1, +3, +6, +7, -9, +12, +15                           2^-20.4
=================== ========================================================== ==============

``Kn`` is the CORDIC gain of ``n`` steps. The first gain step scales both
parts so that the pair leaves the theta steps at its own scale, so 17 integer
bits hold every intermediate value for any 16-bit input and no step can
overflow. Saturation in step 4 covers the rounding growth of the stored
matrix and inputs that are not positive semidefinite.

Angle unit
----------

The angle of pair ``k`` comes from ``a_pp`` and ``a_qq`` (real parts of the
diagonal) and ``u = a_pq + conj(a_qp)``, twice the Hermitian part of
``a_pq``. Rounding makes the stored ``A`` drift away from Hermitian, and
angles from the Hermitian part keep that drift from steering the rotations.
Three CORDIC engines work on one pair each, in series.

1. Phase of ``u``, 12 vectoring steps on ``X = u_re << 3``, ``Y = u_im << 3``
   (22 bits). If ``u_re < 0`` both are negated and the half-turn bit is set.
   Step ``i``: ``d_i = +1`` if ``Y >= 0``, else -1, then
   ``X += d_i rsh(Y, i)`` and ``Y -= d_i rsh(X, i)``. ``M`` is the final ``X``.
2. Double angle, 15 vectoring steps on ``X2 = (sum of the K12 digits of
   |a_pp - a_qq| << 6, + 4) >> 3`` and ``Y2 = M`` (23 bits), with the same
   step as above and ``Z += e_i atan_i`` in units of 2^-18 rad. ``Z`` stays 0
   when ``M`` is 0.
3. Recoding, 14 steps on ``z = Z`` if ``a_pp <= a_qq``, else ``-Z``
   (21 bits): ``s_i = +1`` if ``z >= 0``, else -1, then
   ``z -= 2 s_i atan_i``.

``atan_i = round(atan(2^-i) * 2^18)``: 205887, 121542, 64220, 32599, 16363,
8189, 4096, 2048, 1024, 512, 256, 128, 64, 32, 16 for ``i = 0..14``.

This gives ``tan(2 theta) = 2 |a_pq| / (a_qq - a_pp)`` with
``|theta| <= 45 deg``, the inner rotation, which never swaps a converged pair
(``a_pp = 100``, ``a_qq = 1000``, ``|a_pq| = 1`` gives ``theta = 0.00105``
rad). Step 3 exists because half of each micro-angle of step 2 is not a
micro-angle, so ``theta`` has to be expressed again in the CORDIC's own
angles. The 27 direction bits of a rotation are stored as bit 0 the half
turn, bits 1 to 12 ``d_0..d_11`` and bits 13 to 26 ``s_0..s_13``, with 1 for
+1. A zero ``u`` leaves every ``d_i`` at +1 and ``theta`` at the smallest
angle the steps can form, which is a harmless unitary rotation.

Captures
--------

The angles of the next round need the diagonal blocks that the current round
has just written, so they are captured from the write stream and never read
back. For row ``r`` of the stored order the partition captures the real part
of ``a[r][r]`` and the element ``a[r][r xor 1]``. An even row starts
``u_k`` with its element and the odd row adds the conjugate of its own
(``k = r >> 1``). The load captures from the covariance beats, the column
pass from the words it writes. Pair ``k`` goes to the angle unit as soon as
row ``2k+1`` is captured. The diagonal captured in the last round is also
the input of the selection.

Selection and unload
--------------------

The selection scans the 16 diagonal values four times. In each scan an entry
that is not chosen yet replaces the running best only when it is strictly
larger, so equal values rank by lower index. The unload then reads both
halves of ``W`` row ``order[m]`` for ``m = 0..3`` and sends each word as two
beats, the lower 128 bits first.

Timing
------

The partition is pipelined for 1017 ps in the slow corner by keeping one
adder in each pipeline stage. A rotation pipeline has 30 register stages: the load-shifted
pair, two partial sums of the gain digits, 12 phase and 14 theta stages, and
the rounded output. Each phase or theta stage is one 21-bit adder with its
operand shifted by wiring, and its direction bit is looked up in the angle
table one stage earlier, so only a register sits in front of the adder. In
the angle unit the shift amount changes every step, so engines 1 and 2 take
two cycles a step, one for the shifter and one for the adder.

Every SRAM input (enable, write, address and data) comes from a register.
Read data goes straight into the operand registers, whose only input logic is
the choice between the two macros, which is fixed for a whole pass.

Slot timing, with ``T = ceil(8 / ROT_PIPES)`` cycles a slot:

============================ =============================================
cycle (from the first read)  event
============================ =============================================
0, 1                         the two words are read
2, 3                         they land in the even and odd operand registers
3 + t, t = 0..T-1            operations ``t * ROT_PIPES + p`` enter pipeline ``p``
T + 32                       the last results leave the pipelines
T + 34, T + 35               the two words are written
============================ =============================================

A slot issues every ``T`` cycles. In a row slot the ``y`` results are written
into the odd word one cycle late, so the odd word stays complete for one more
cycle while the next slot starts filling the even one. A row slot waits until
its rotation's angle is in the table. A pass ends when its last word is
written, so a pass of ``S`` slots takes ``S T + 37`` cycles.

The angle table has two banks, one for even and one for odd rounds. The angle
unit writes the next round's bank while the pipelines read the current one,
and a bank is cleared when its round ends.

Cycle budget
------------

A round is 48 slots and two pass ends, ``48 T + 74`` cycles, and the load,
the selection and the unload add about 200 cycles to a decomposition. The
angle unit gives one angle every 31 cycles, 8 a round, and the first angle of
a round can start only after rows 0 and 1 of the previous column pass are
written. With two or three pipelines it sets the pace. The measured figure is
the longest decomposition (first covariance beat to last eigenvector beat) of
the unit bench's ``test=basic`` run over its ten cases.

========== ===== ======================= ================
ROT_PIPES  T     slots and pass ends     measured
========== ===== ======================= ================
1          8     41,220                  44,608
2          4     23,940                  35,252
3          3     19,620                  34,772
========== ===== ======================= ================

All three stay below the specification's limit of 65,536 cycles. The RTL's
default is ``ROT_PIPES`` = 1, the setting that brings the whole design
nearest its planned cell count (see the size table below and the synthesis
record in ``runs/``). A decomposition then takes 44,608 cycles, and all 32
users are refreshed in 1.45 ms, within the 2.7 ms allowed for one pipeline. Cases whose
blocks have ``a_pq = 0`` in most rounds (the zero matrix, a diagonal) skip
the double-angle steps and finish about 6,000 cycles sooner with two
pipelines.

Size
----

A quick synthesis with Yosys 0.69 against the ASAP7 RVT slow-corner
libraries, with the flow platform's full-adder mapping and no placement, gives
the figures below. Placement adds buffers and the SRAM hold fixes on top.

=============================== ========= ======== ============
block                           cells     flops    clock gates
=============================== ========= ======== ============
one rotation pipeline           14,080    2,818    0
angle unit                      2,836     411      0
``spe_eigen``, ``ROT_PIPES`` 1  29,352    6,194    62
``spe_eigen``, ``ROT_PIPES`` 2  45,155    8,827    62
=============================== ========= ======== ============

A pipeline is 6 adders of 21 bits in each of 26 CORDIC stages plus the gain
sums and 30 register stages, so one pipeline costs about as much as the rest
of the partition.

Clock gating and reset
----------------------

The rotation pipelines run on one gated clock (``spe_clock_gate``), enabled
while an operation is fed to them or in flight. The wide registers that load
only now and then (the two operand words, the 16 result elements, the write
data, the captures, the 16 angle table entries and the eigenvector output)
each sit behind their own gate instead of a hold multiplexer, because ASAP7
has no flip-flop with an enable. Every gate is also enabled while the
registered reset is high, and ``scan_en`` drives its test enable.

``rst_n`` is registered once inside the partition. The registered reset
clears all control state (job, load, round and slot counters, the write
sequence, valid bits of the pipelines, the angle engines, the table's ready
bits, selection and unload) but not the data registers or the SRAMs, which
every job writes before it reads them. ``rst_n`` must be low on at least one
rising edge. ``job_ready`` is high from the second rising edge at which
``rst_n`` is seen high, and a reset in any phase of a job drops the job
without a further eigenvector beat.

Accuracy
--------

The stored ``A`` is rounded to 16 bits twice in every round, which limits the
result more than the CORDIC steps do. A subspace is good to about
``40 / gap`` radians, ``gap`` being the distance in stored LSB from its last
eigenvalue to the next. Below rank 4 only the leading ``rank`` vectors are
defined, and only those are compared.

On 48 random covariances of rank 1 to 16 at full scale (``compare_eigh.py
--count 48``), the largest principal angle between the model's leading
vectors and those of ``numpy.linalg.eigh`` is 0.43 deg in the median, 0.85
deg at the 90th percentile and 1.31 deg at most.

The off-diagonal norm falls in every sweep until it reaches the rounding
floor, which the model checks take as 32 LSB^2 an entry (7,680 for the 240
entries). From there it creeps up slowly, because the skew part that rounding
adds is not removed by any rotation. The rank-16 case of the model checks goes 9.4e9,
7.9e6, 1.1e6, 1.5e5, 3.9e3, 2.4e3 and 2.8e3 from the load through the six
sweeps.

Verification
------------

``tests/unit/eigen/run.sh`` runs the model checks
(``tests/unit/eigen/test_jacobi.py``), regenerates the bench cases and
compares them with ``tests/cases/eigen``, builds the unit bench with
Verilator and runs it. The bench compares every eigenvector beat, its user
and ``evo_last`` with the model, bit for bit, and checks the handshake rules
on every cycle. ``tests/unit/eigen/compare_eigh.py`` compares the model with
``numpy.linalg.eigh`` on random covariances.

===================== =======================================================
run                   content
===================== =======================================================
``test=basic``        the ten cases back to back, no stalls
``test=stall``        four random cases, ``cov_valid`` low 40% and
                      ``evo_ready`` low 60% of the cycles
``test=reset``        resets in the load, in the rounds and in the unload
                      (one cycle long), then two jobs, the first presented
                      in the first cycle after reset
===================== =======================================================

The bench also builds with Icarus Verilog 13, and its ``test=reset`` run with
seed 3 passes there in four-state simulation, with no unknown value on
``job_ready``, ``cov_ready`` or ``evo_valid`` outside reset. With
``ROT_PIPES`` set to 1 and to 3 in a copy of the bench, ``test=basic``,
``test=stall`` (seed 5) and ``test=reset`` (seed 6) pass as well.

The cases are: rank 4, rank 1, rank 16 and rank 8 at full scale (largest
entry 32767), two equal beams (``R55 = R66 = |R56| = 20000``), the converged
pair, the zero matrix, a diagonal that needs the largest load shift, a small
rank-2 covariance and a matrix of random entries that is not positive
semidefinite.
