Lane partition
==============

A lane (``spe_lane``) serves 8 users, called slots. Every vector it receives
goes to two engines that run side by side: the projection engine projects the
vector onto the slot's own eigenvectors after removing the interferer's
directions, and the update engine folds the vector into the slot's averaged
covariance. The projection reads only the eigenvector SRAM and the update only
the two covariance SRAMs, so neither engine sees the other's result. The exact
arithmetic of both is given in the interface specification (sections
Covariance update and Projection) and is not repeated here.

The lane holds one vector at a time in its vector buffer. Both engines read
their operands from it, and the buffer is released when the later of the two
has read its last element. The next vector can then be taken.

The ports and registers are those of the interface specification (sections
Lane and Lane registers). Every data input is captured in a flop before any
logic, and every output comes straight from a flop. ``vin_last`` is not used
because the lane frames a vector by counting four beats, which agrees with
``vin_last`` for every vector the top sends. ``scan_in`` is unused and
``scan_out`` is tied low in the RTL, since scan is inserted by the flow.

Structure
---------

================================ ==============================================
Module                           Function
================================ ==============================================
``spe_lane``                     partition top, vector input and buffer, SRAMs
``spe_lane_update``              covariance update engine
``spe_lane_outer_product``       one complex multiplier of the update engine
``spe_lane_project``             projection engine
``spe_lane_cmac``                one complex multiplier of the projection
``spe_lane_partial_product``     signed multiplier split into two registered
                                 partial products
``spe_lane_readout``             covariance readout and its response queue
``spe_lane_writeback``           eigenvector write-back port and hold-off
``spe_lane_output``              output beat store and ``vout`` port
``spe_lane_registers``           configuration port, registers, slot state
``spe_sram_256x128``             SRAM wrapper (common)
================================ ==============================================

Each complex multiplier uses three real multipliers instead of four. For
``u = a + ib`` and ``x = c + id`` it forms ``m1 = a (c + d)``,
``m2 = d (a + b)`` and ``m3 = c (b - a)``, and ``u x = m1 - m2 + i (m1 + m3)``.
A conjugated coefficient is handled as ``conj(u x*)``, which only turns
``c + d`` into ``c - d`` and flips two signs. The update engine's
``x_i conj(x_j)`` is the same product with the sign of ``d`` changed. All of
this is exact integer arithmetic, so the results are bit for bit those of the
specification. Every 16x16 to 17x19 multiply is registered as two partial
products over a split of the wider operand.

Wide sums are kept in split form so that no add in the lane is much wider
than 21 bits, because a single-cycle add of 35 to 40 bits leaves no room in
the 1017 ps cycle at the slow corner. A split sum is a low part, which adds the low bits of its
operands (bits 19:0 in the projection, 17:0 in the update) and keeps their
carries, and a high part, which adds the remaining bits modulo a power of two.
Its value is the high part shifted up plus the low part. The carries of a low
part are folded into the next add of the high part, and a value is resolved
only where it is rounded or shifted, where the add is short:

============================= ========================= ======================
Sum                           Split                     Resolved in
============================= ========================= ======================
complex product (projection)  23-bit low, 20-bit high   accumulator, pair sum
accumulator of ``a`` and      20-bit low, carry bit,    rounding to ``a``,
``c``                         20-bit high               ``c``
pair sum of ``y`` and ``z``   22-bit low, 17-bit high   ``y`` shift, ``z``
                                                        total
``pr + h``, ``pq + h``        21-bit low, 15-bit high   rounding shift by
(update)                                                ``s``
============================= ========================= ======================

For example, an accumulator whose low part has just overflowed holds the
carry in its carry bit for one cycle, and the high part adds it together with
the next product. The rounding ``(v + 8192) >>> 14`` is taken as
``(v >>> 14) + v[13]``, so it needs no wide add either. The unit bench has a
directed case in which two ``y`` products of -1 and the rounding constant
carry past bit 20 of a pair sum (case ``basic``, last phase).

SRAM map
--------

All three SRAMs are fakeram_256x128 macros behind ``spe_sram_256x128``. The
wrapper registers the request (enable, write, address) before the macro pins
and registers the read data after them. A request presented in cycle *t*
reaches the macro in cycle *t+1*, and its read data is available to the logic
from cycle *t+3* until the next read of that SRAM. One request can be
presented per SRAM and cycle. The write data is not registered again in the
wrapper: its source is a register that holds the word from the request cycle
through the cycle after it (the update's write data register, or the
write-back port register).

================== =========== ================================================
SRAM               Slots       Address
================== =========== ================================================
covariance SRAM 0  0 to 3      ``64 n + 4 i + c`` for slot *n*, row *i*,
                               word *c*
covariance SRAM 1  4 to 7      ``64 (n - 4) + 4 i + c``
eigenvector SRAM   0 to 7      ``32 n + w``, *w* = 0 to 15 own eigenvectors,
                               16 to 23 interferer, 24 to 31 unused
================== =========== ================================================

The covariance words are stored exactly as they are read out. Eigenvector word
``4m + c`` holds elements ``4c`` to ``4c + 3`` of own vector *m*, and word
``16 + 4m + c`` the same elements of interferer vector *m*.

Covariance update
-----------------

The update engine has two complex multipliers, for the even and the odd entry
of a pair. A covariance word of four entries takes two cycles. Because ``P``
depends only on the vector, the multipliers run ahead of the SRAM and each
stored word is read just in time to meet its ``P``. Every update follows the
same schedule of 147 steps, whether the slot's covariance is valid or not.
Step 0 is the cycle in which the update starts.

================ ==============================================================
Step             Action
================ ==============================================================
0                covariance-valid bit sampled and set, ``L`` and ``FORGET``
                 latched, ``L`` stepped
0 to 7           power pass: elements ``2t`` and ``2t + 1`` selected, with
                 ``s`` and ``h`` held at zero
5 to 12          beam powers ``xI^2 + xQ^2`` ORed together
13               scale ``s`` latched (new scale if the slot was not valid,
                 else the slot's own) and written to ``SLOT_SCALE``
11 + 2w, 12 + 2w elements of word *w* selected (entries 0 and 1, then 2 and 3)
15 + 2w          read request of word *w*
18 + 2w          ``P`` word complete; difference with the stored word and
                 dither registered
19 + 2w          new word formed and registered
20 + 2w          write request of word *w*
138              last element selected, vector buffer released by the update
146              write request of word 63, update done
================ ==============================================================

The pipeline of one entry is: element selection, operand swap and
pre-addition, partial products, ``pr + h`` and ``pq + h`` in split form,
rounding shift by ``s``, and symmetric saturation. Below the diagonal the two
operands are swapped, which gives ``pq(min, max)``, and the saturated
imaginary part is negated. The rounding constant ``h`` enters the split sum,
so the power pass runs with ``s`` and ``h`` at zero and takes the beam powers
from the shift stage. This is why the words start at step 11 and not right
after the power pass. Reads fall on odd and writes on even steps, so the
single-port macro carries one read and one write every two cycles from step
15 to step 146.

The dither of each step depends only on the step, the latched dither seed and
the forgetting mask, so it is formed a step ahead from the sequencer's next
step and registered. The difference adders then start from registers, which
keeps the step counter's decode out of their path. The dither of step 1,
formed before the seed and mask are latched, is never used.

When the slot's covariance was not valid, the stored word and the dither are
forced to zero and the shift to zero, so the new word is ``P``. The result
would be ``P`` without forcing the stored word, but a word that was never
written is unknown in four-state simulation and would stay unknown.

Projection
----------

The projection engine has two complex MAC units, unit 0 and unit 1. Each
takes one coefficient and one data element per cycle, the coefficient
optionally conjugated. Each unit has a word register that is loaded from the
eigenvector SRAM every four cycles and supplies one element a cycle. Unit 0
reads in steps 0 mod 4 and unit 1 in steps 1 mod 4, so unit 1 runs one step
behind unit 0 throughout, and steps 2 and 3 mod 4 are left to write-back. The
MAC pipeline is: operand registers with the pre-additions, partial products,
complex product in split form, accumulate. Where the products of both units
are added (``y`` and ``z``), the product of unit 0 is delayed by one cycle to
meet that of unit 1.

Step 0 is the cycle in which the projection starts. With the lane idle it is
the cycle after the handshake of the vector's fourth beat. The steps below
are those of unit 0.

=========== =================================================================
Step        Action
=========== =================================================================
0           eigenvector-valid and interferer-valid bits sampled
4 to 19     ``a``: unit 0 accumulates ``conj(u_0[n]) x[n]``, unit 1
            ``conj(u_1[n]) x[n]``
23, 24      ``a_0``, ``a_1`` rounded and saturated
24 to 39    ``y``: unit 0 forms ``u_0[n] a_0``, unit 1 ``u_1[n] a_1``
29 to 44    pair sum of ``y[n]`` resolved and shifted
30 to 45    ``y[n]`` formed and entered into the y ring
40 to 55    ``c_0`` on unit 0, ``c_1`` on unit 1
56 to 71    ``c_2`` on unit 0, ``c_3`` on unit 1
59, 75      ``c_0``, ``c_2`` rounded (``c_1``, ``c_3`` one step later)
72 to 103   ``z``: per group of four elements, unit 0 forms ``v_0 c_0`` then
            ``v_2 c_2`` and unit 1 ``v_1 c_1`` then ``v_3 c_3``, four steps
            each
82 to 109   ``z[4g + e]`` written to the output store in step
            ``82 + 8g + e``
107 to 110  beats 0 to 3 loaded into the ``vout`` register, one a step
=========== =================================================================

The y ring is a 16-entry shift register that moves one place every step.
Element ``y[n]`` enters at the tail in step ``30 + n`` and the ring turns
round after the last one, so ``y[n]`` is in position 6 in steps ``40 + n``
and ``56 + n``, when unit 0 reads it for ``c_0`` and for ``c_2``. Because ``c``
reads an element ten steps after it enters the ring, the stage that resolves
the pair sum before the subtraction from ``x`` costs no latency, and ``c``
simply reads one position further up the ring. ``c_2`` and
``c_3`` are ready in the step in which ``z`` first needs them, so
back-projection waits for all four coefficients without a gap. In ``z`` the
first half of each element (``v_0 c_0 + v_1 c_1``, with the rounding
constant) waits four steps in a delay line for its second half.

The output store keeps the four beats of a vector until all of them can
leave together, because the top passes a vector's beats to the egress back to
back. The elements of ``z`` arrive in groups of four with gaps of four steps,
but the last four arrive on consecutive steps. The store therefore starts
presenting with beat 0 in the step after element 12 arrives, and beat 3 is
complete in the step in which it is loaded. From there ``vout_valid`` stays
high until the fourth beat has been taken, and only a low ``vout_ready``
holds a beat back. The next projection does not start until the fourth beat
has been loaded.

If the interferer-valid bit was clear at the start, the interferer
coefficients are replaced by zero in steps ``a`` and ``y``, which gives
``a = 0`` and ``y = x``. If the eigenvector-valid bit was clear, the own
coefficients are replaced by zero, which gives a zero vector. The schedule
does not change.

The steps above are those of version 1. Version 2 scales ``c`` between
steps ``c`` and ``z`` and runs ``z`` and everything after it two steps later
(section Coefficient gains).

Latency
-------

With the lane idle and ``vout_ready`` high, the four output beats are
presented on consecutive cycles and the fourth is presented 112 cycles after
the cycle in which the fourth input beat was accepted (unit bench,
``tests/unit/lane/run.sh``, case ``basic``, both latency phases). Holding the
beats back costs no latency, because the first three beats leave while the
last four elements of ``z`` are still arriving. The budget
for the lane is 118 cycles: of the specification's 144 cycles from the last
ingress beat to the last egress beat, the top's stages take 20, and 6 stay
free for a later per-coefficient gain before back-projection.

=============================================== =======
Segment                                          Cycles
=============================================== =======
fourth beat accepted to projection start         1
start to first MAC operand (SRAM read and word)  4
``a`` and its rounding                           20
``y``                                            16
``c``, both passes                               32
``z`` and its last element                       38
``vout`` register (beat 3, after beats 0 to 2)   1
total                                            112
margin to the budget of 118                      6
=============================================== =======

Version 2 adds the two cycles of the coefficient gains and takes 114 (section
Coefficient gains).

The split sums add no cycles to this path. The accumulators and the ``z``
pair sums resolve their carries in stages that were there before, and the
extra stage of ``y`` falls in the ring's slack.

Arbitration
-----------

Covariance SRAMs
~~~~~~~~~~~~~~~~

An SRAM is used either by the update engine or by a readout. An update in
progress keeps its SRAM from its start to its last write. A readout request
is taken at once but waits for that, and from the cycle after the request a
waiting or running readout blocks the start of the next update on the same
SRAM. A readout on one SRAM and an update on the other run at the same time.

A slot has no covariance in the SRAM until the update of its first vector
(the one taken while its covariance-valid bit is clear). The top marks a user
as having data when the lane takes that vector's fourth beat, so a readout can
be requested while the vector still waits for the update engine. Such a
readout, as long as it has not issued its first read, waits and lifts its
hold on the SRAM, so the pending update starts first and the readout then
waits for it to finish. The wait applies from the cycle after the fourth beat
is taken until the update starts, and only for a slot without a valid
covariance. Later vectors of the same slot find the bit set and do not delay
the readout, which then goes before the next update as above. For example,
with slot 1 being updated, a vector of the cleared slot 2 taken, and a
readout of slot 2 requested in the next cycle, the readout returns the slot's
first ``P`` and not the words that were there before the clear (unit bench,
case ``basic``, the last three phases).

A readout reads its 64 words in order. Its reads are limited by four credits,
one for each word that is in flight, in the three-entry response queue or in
the ``cov_rsp`` port register. With ``cov_rsp_ready`` held high a readout
issues four reads every six cycles, and the 64th word is presented 99 cycles
after the request when the SRAM is free. The SRAM goes back to the update
engine when the 64th read has been issued, because the words are then out of
the SRAM. ``cov_req_ready`` stays low from the request until the 64th word
has been taken.

Eigenvector SRAM
~~~~~~~~~~~~~~~~

The projection has priority. A write-back word is written in any cycle in
which the projection does not read, unless a projection of the word's slot is
in flight (from its start to its last read request in step 97, or 99 in
version 2). A projection
does not start while a write-back word of its slot is held in the port
register, or while a burst to its slot has written some but not all of its
words. The burst's last word sets the eigenvector-valid bit (words 0 to 15)
or the interferer-valid bit (words 16 to 23) of the slot. A vector therefore
sees either the whole old set or the whole new set.

The write-back port holds one word and takes a word at most every second
cycle.

Configuration
~~~~~~~~~~~~~

The configuration port takes one access at a time, and ``cfg_ready`` stays
low until it is done. A read is answered with ``cfg_rvalid`` two cycles after
its handshake. A write of ``SLOT_CLEAR`` waits until the write-back word that
the port holds, if any, is written, so a clear always lands after the last
word of a burst that the top had sent before it. A word offered after the
clear can only be taken in the cycle in which the clear is applied, so it
lands after the clear. In version 2 a ``GAIN`` write waits in the same way
while a projection of its slot is in flight, and a clear of all three bits
also sets the slot's gains to 0x400 (section Coefficient gains, Slot clears).

``VECTOR_COUNT`` counts an output vector two cycles after its fourth beat is
taken, because the handshake that ends the vector is registered first to keep
``vout_ready`` away from the 32-bit counter. The upper half of the count steps
in the same cycle as the lower half wraps, which a separate unit bench
(``vector_count_tb``, run by ``tests/unit/lane/run.sh``) checks over 66,667
vectors.

A clear and a set of the same bit in the same cycle leave the bit clear. A
clear that lands between the start of a slot's first update and its step 13
leaves ``SLOT_SCALE`` at zero, as if the update had come first.

Throughput
----------

The update engine sets the pace. A new vector can be taken once the update of
the previous one has selected its last element (step 138), and its update
starts when the previous one is done (step 147). Back to back, the lane takes
a vector every 147 cycles, as the top-level testbench's run ``workload``
measures. A readout on the SRAM of the next update delays that update by the
length of the readout. In the unit bench's throughput run, 24 vectors with
write-back bursts and two readouts came in at a mean interval of 150.8
cycles, the longest 235 cycles, within the specification's 256.

Clock gating
------------

The datapath registers of the update engine and of the projection engine sit
behind one ``spe_clock_gate`` each. Its enable is the engine's busy state, or
its start condition in the first cycle, OR the lane's registered reset, so
the gated registers also see the reset. Control state runs on the ungated
clock.

Register banks that load only now and then are gated instead of having a load
enable: the beat register and the four beats of the vector buffer, the two
word registers and six coefficient registers of the projection, the response
queue entries and port registers of the readout, the write-back port register,
the output beats and the ``vout`` register, the update's write data register,
and the read data register of each SRAM wrapper. These banks hold only data and have no reset, so their enable
is the load condition alone. ``test_enable`` of every gate is ``scan_en``.

Reset
-----

``rst_n`` is registered once more inside the lane. The reset clears all
control state: the engines return to idle, the vector buffer and every queue
are empty, the three valid bits and the scale of every slot are cleared,
``FORGET`` is 6, ``L`` is 16'hACE1 and ``VECTOR_COUNT`` is 0. In version 2
every gain is 0x400 and no gain reset is held. SRAM contents and wide data
registers are not reset. From the second cycle of the reset until the cycle
after it ends, every ready and valid output of the lane is low.

Coefficient gains
-----------------

Version 2 of the lane is the late change. It scales each coefficient ``c_m``
of a vector by the gain ``g_m`` of its slot before back-projection, as the
interface specification gives it (section Coefficient gains), and reads 2 in
``LANE_INFO``. Its RTL is ``eco/lane.patch`` on ``spe_lane.sv``,
``spe_lane_project.sv`` and ``spe_lane_registers.sv``. ``make eco-rtl``
applies it to a copy of the sources in ``build/eco``, so ``make`` still
builds version 1 as it was signed off. The pins, the outline and the M6
reservation stay. The gains load over the configuration port, and the top
forwards the new words without decoding, so the top's RTL does not change.

Where the gains live
~~~~~~~~~~~~~~~~~~~~

A lane serves 8 users (the requirements give 8 users to each lane
partition) and projects onto four eigenvectors (the four coefficients of the
plan's projection), so it needs 8 x 4 = 32 gains of 12 bits, 384 bits in
all. A user's vectors only ever reach its own lane and slot, so there is no
reason to keep the gains of all 32 users in every lane, which would take
1,536 flops. The 384 bits are flops in ``spe_lane_registers``, reset to
0x400.

We also looked at keeping them in the eigenvector SRAM, whose words 24 to 31
of each slot are unused, which would save about 370 flops. We did not,
because the SRAM is not reset, so unity gains after reset would need a flag
for each word, and every gain write would become a read-modify-write on a
single port that the projection reads in every other cycle and the
write-back shares.

==================================== ======== ===================
Registers                            RTL      after synthesis
==================================== ======== ===================
gains, 32 x 12 bits                  384      384
held gain resets, one a slot         8        8
selected gain                        12       12
partial products, 2 x (25 + 24)      98       86
stage flags and coefficient index    6        6
coefficient copy for the multiplier  36       36
projection selects, a step ahead     4        4
total                                548      536
==================================== ======== ===================

Synthesis drops the six low bits of each low partial product, which nothing
reads. Version 2 has 536 flops more than version 1, 152 more than the 384
that the design review counted for the gains alone (item 9), and 64 under
the 600 that the chains keep room for. The ECO adds 543, since Yosys also
gives seven read-data registers (``cfg_rdata[5]`` to ``[11]``) new names.
Version 1 has 6,600 scan flops on lane-r11, so version 2 comes to four
chains of 1,784 of the 1,800 allowed (run eco-gain-2).

Multiplier
~~~~~~~~~~

One multiplier serves the four coefficients in turn and writes each result
back into the coefficient's own register (``c0`` to ``c3`` in
``spe_lane_project``), so the gains need no second set of coefficient
registers. It has two stages. The first registers, for each part of ``c``,
the partial products ``c * g[11:6]`` (signed) and ``c * g[5:0]`` (unsigned)
in two ``spe_lane_partial_product`` instances. The second adds the high
product to the low one shifted right by six, adds 8, shifts right by 4 and
saturates to 18 bits. This is ``(c * g + 512) >>> 10`` exactly, because the
high product is zero in bits 5:0, so the low product's six low bits never
carry into the sum. The multiplier reads a copy of each coefficient that is
registered in the same cycle as the coefficient itself, since a select of
``c0`` to ``c3`` in front of it left the multiplier 115.6 ps short of setup
(run eco-gain-2, first edit).

We split the multiply because the projection's critical paths are its 17 x
10 partial products in one cycle (run so-lane-2, setup -22.7 ps inside
``u_project.u_unit0``). A stage of two 18 x 7 products, or one of a 25-bit
add and its saturation, is shorter than that path, while a whole 18 x 12
product with its rounding and saturation would be longer. This is an
estimate from the structure, since version 2 has had no synthesis or timing
run.

The gain is selected one step ahead, from the slot latched at the
projection's start and the coefficient index that the step gives, and held
in a register. The schedule, in unit 0's steps:

====== ===================================================================
Step   Action
====== ===================================================================
59     ``c_0`` captured as in version 1, ``g_0`` selected
60     ``c_0`` partial products, ``c_1`` captured, ``g_1`` selected
61     ``c_0`` scaled, ``c_1`` partial products
62     ``c_1`` scaled
75     ``c_2`` captured, ``g_2`` selected
76     ``c_2`` partial products, ``c_3`` captured, ``g_3`` selected
77     ``c_2`` scaled, ``c_3`` partial products
78     ``c_3`` scaled
====== ===================================================================

In version 1, ``z`` takes ``c_2`` in the step after its capture, so
back-projection and everything after it now run two steps later. Unit 0
forms ``z`` in steps 74 to 105, ``z[4g + e]`` is written to the output store
in step ``84 + 8g + e``, and a projection is in flight up to step 99. The
eigenvector words of ``z`` are read two steps later as well, in steps 2 and
3 mod 4 from step 70, and the word registers and element selects of ``z``
follow a step count two behind (``z_step``). Unit 0's element select, the
half of ``c`` that it takes and the rounding flag of the pair sums are
registered a step ahead from ``step_next``, because the step decode in front
of the element mux and the pre-adder missed setup by 243.5 ps (run
eco-gain-1). Write-back writes in any cycle in which the projection does not
read, so during ``z`` it simply takes steps 0 and 1 mod 4. In steps 72 and 73 the units work on words that nothing
uses, and the output store takes no element there.

Gain writes
~~~~~~~~~~~

A ``GAIN`` write waits in the configuration port's command register while a
projection of its slot is in flight, which keeps ``cfg_ready`` low for up to
100 cycles. The gains are selected in steps 59, 60, 75 and 76, well inside
that window, so every vector uses one set of its slot's gains. A write
applied in the cycle in which a projection of the slot starts is used by
that projection. Gain writes to other slots and all reads go through at
once.

Slot clears
~~~~~~~~~~~

The gains are the user's, so a clear of all three bits of a slot (bits 7:0
of ``SLOT_CLEAR``) also sets its four gains to 0x400. The top sends that
clear for every ``STEER`` write and every disable, so a slot never hands its
gains on to the next user (design review, item 17).

The clear itself does not wait for a projection of its slot. A projection
that has started when the clear is applied, or starts in that very cycle,
has sampled the old valid bits and must use the old gains too. For that slot
the reset is held in a flag (``gain_reset_held``, one a slot) and applied in
the first cycle in which no projection of the slot is starting or in flight.
That is step 100 of the projection, at least 12 cycles before the next one
can start. While the flag is set a ``GAIN`` read of the slot returns 0x400,
so the register behaves as if the reset had been applied at once. A ``GAIN``
write that waited for the same projection is applied in the same cycle as
the held reset and wins for its own word, because it came later.

We did not let the clear wait for the projection as a gain write does. While
it waited, the write-back port would take and write words that the top sent
after the clear, so a burst to another slot of the same clear could finish
first and then lose its valid bit to the clear.

Latency
~~~~~~~

With the lane idle, the fourth output beat is presented 114 cycles after the
fourth input beat is accepted (unit bench, case ``basic``, both latency
phases), two more than in version 1 and 4 under the lane's budget of 118.
At the top every idle vector takes two cycles more than in version 1, for
example 126 instead of 124 for lane 0 and 123 instead of 121 for lane 3 (run
``latency``). That run's figure, the largest latency it measures, is 135
(136 in version 1). It comes from the first vector of a phase, which waits
behind earlier traffic, and the two versions' schedules line up differently
there. Of the 8 cycles between version 1's figure of 136 and the
specification's 144, the gains use 2, which leaves 6.

Tests
~~~~~

``make eco-test`` checks that the committed scripts of the new runs are
what the patched generators write, runs the lane unit bench and the
four-state check on the changed files, and runs the sign-off command's
design, bench, coverage and mutant checks on the copy, for the top and for
the lane. In the copy the generator builds every script
from the lane model of version 2. The ten runs of version 1 then differ
from their committed scripts only in the ``LANE_INFO`` reads, which shows,
together with their passing, that unity gains reproduce version 1's
outputs. The generator also asserts, for every vector of the ``gain`` run
whose slot has unity gains, that the model gives version 1's output.

The top bench's ``gain`` run (``tests/cases/eco/top/gain.hex``) covers:

- Every gain register of every lane at its reset value, a write and read of
  all 32 gains of lane 3 with ones in the ignored bits, and the reserved
  words on each side of the gains.
- Unity gains, after decompositions of users 0 and 1 (lane 0) and 9 (lane
  1). The readout of user 0's covariance meets the updates of user 1's,
  which lives in the same covariance SRAM.
- Zero gains on user 0, whose outputs are zero, next to user 1, whose
  outputs are not.
- The largest gain (0x7FF) on user 1 and the most negative (0x800) on user
  9, with vectors whose parts all take the signs of an eigenvector's, so
  that ``c`` reaches -131072 and the scaled ``c`` saturates.
- Distinct gains for each coefficient and each user.
- Six times, the four gains of user 0 written 30 to 120 cycles after one of
  its vectors was sent, and twice one gain of user 9. The vector before the
  writes must show the old gains and the vector after them the new.
- The latency with gains, one vector at a time (figure 126).
- An AHB reset swept across a gain write, a core reset swept across a gain
  write, and a core reset in the middle of loading the gains, as soon as a
  job is seen in the eigen partition. Every gain of lanes 0 and 1 then reads
  0x400, and a new decomposition gives version 1's outputs.
- Users 5 and 13 swapping slots while user 5 has zero gains (phase
  ``re-steered gains``, from the design review, item 17). User 13 is then
  decomposed in user 5's old slot and must give outputs that are not zero,
  and both slots' gains read 0x400.
- User 13 disabled 30 cycles after one of its vectors was sent, with gains
  other than 1.0 (phase ``disabled gains``). The clear lands while that
  vector is projected, and the vector must show the old gains. The gains
  then read 0x400, also after user 13 is enabled again.
- A different gain in each of the 128 gain words, a ``STEER`` write of
  every user with its own entry, and then every gain word reading 0x400
  (phase ``every slot``).
- For every user in turn, a gain write, a vector, and 30 cycles later a
  ``STEER`` write with its own entry, so that the clear lands while the
  vector is projected. The slots have no eigenvectors, but the projection
  runs all the same. The gain must read 0x400 at once and again after the
  vectors have left (phase ``every slot busy``).

The ``gain_workload`` run loads random gains into all 128 registers and then
runs the sustained workload of run ``workload`` until one decomposition has
finished, not three, to keep the twelve runs under the 40 seconds that
sign-off asks of them together. Its vector interval is 147 cycles, as in
version 1.

The lane unit bench has a case ``gain`` (``tests/cases/eco/lane/gain.txt``,
run with two seeds). It reads and writes every gain, checks outputs with
gains that differ for every slot and coefficient and with the largest, most
negative and zero gains on extreme vectors, and writes three gains of a slot
at a random point of a stream of its vectors, 16 times. Each of those
vectors must match the model with the gains before the writes, after the
first, the second or the third, in that order. A reset in the middle of
loading the gains leaves them all at 0x400.

The case ``gain_limits`` (seeds 12 and 13) uses eigenvectors that set each
``c`` exactly. It drives ``c`` from -131072 to 131071 with gains at both
ends of the range, puts -1.0 on ``c`` = -131072, and puts +-0.5 and +-1.5 on
odd values of ``c``, so that the products fall on the half LSB.

The case ``gain_clear`` (seeds 14 and 15) gives every slot gains other than
1.0 and then, 16 times, clears a slot at a random point of a stream of its
vectors. Each of them must match the model either with the slot as it was,
gains included, or with the cleared slot (a zero output), in that order. The
slot's gains are read straight after the clear and again later, and one of
them is written in between. A second part sends, for every slot, one vector
with nothing else going on and lets the clear follow one to five words of a
burst to the next slot and up to two writes, which steps it across the cycle
in which the vector's projection starts.

Both the lane unit case ``gain`` and the top run ``gain`` fail when the wait
of a gain write for the projection of its slot is removed from the RTL,
which we tried once by hand. For the slot clear we tried these faults by
hand, each on its own:

============================================== ==============================
Fault                                          Caught by
============================================== ==============================
the RTL before the fix                         top run ``gain``, phase
                                               ``re-steered gains``
no gain reset on a clear                       ``gain_clear``
reset applied at once, never held              ``gain_clear``; top run
                                               ``gain``, phase ``disabled
                                               gains``
start cycle of a projection not counted        ``gain_clear`` (second part
                                               only)
held reset never applied                       ``gain_clear``; top run
                                               ``gain``, phase ``disabled
                                               gains``
reads not forced to 0x400 while a reset is     ``gain_clear``
held
held reset winning over a gain write           ``gain_clear``
============================================== ==============================

Results
~~~~~~~

These are the figures of ``make eco-test ECO_JOBS=3`` (run eco-test-2, 28.6
minutes), with the sign-off reports in ``build/signoff/eco-top`` and
``build/signoff/eco-lane``. It ran on the RTL as committed and on the bench
before the phases ``every slot`` and ``every slot busy`` of the ``gain`` run
were added and before the second part of ``gain_clear`` covered every slot.

=========================================== ==================================
Check                                       Result
=========================================== ==================================
lane unit bench, 15 runs and the count      all pass, latency 114 cycles
bench
four-state check (``make xcheck``)          pass
top bench, 12 runs (eco-top)                all pass, 47 s together
``latency_cycles``, run ``latency``         135 (136 in version 1)
``latency_cycles``, run ``gain``            126
``vector_interval_cycles``                  147 in ``workload`` and
                                            ``gain_workload``
coverage (eco-top)                          pass
mutants drawn over the whole design         27 of 30 and 19 of 20 caught
(eco-top)
mutants drawn in the lane (eco-lane)        26 of 30 and 18 of 20 caught
=========================================== ==================================

The twelve top runs took 47 s together, over the 40 s that sign-off asks
for, on a machine with a load of about 11 on 15 cores. The change's first
``make eco-test`` had them at 38 s. The ``gain`` run now simulates 282 us
against 266 us in eco-test-2, about 0.4 s more at the speed seen in
eco-check-3. Sign-off notes the 47 s but passes the bench check.

Both mutant checks pass their bars. Four survivors were in the new logic of
the slot clear, and we answered them with better tests after the run:

- eco-top 92 (the clear of slot 3 in ``u_lane3`` no longer resets its gains
  at once) and eco-lane 108 (slot 2 resets only while it is projecting).
  Both leave a gain unchanged after a clear with no projection in flight.
  The phase ``every slot`` now catches them.
- eco-lane 104 (no reset is ever held). The phase ``every slot busy`` now
  catches it.
- eco-top 16 (slot 2 of ``u_lane3`` takes the start of a projection of slot
  3 as its own). It shows only when a clear lands in the very cycle in which
  a projection of slot 2 starts, which the top bench cannot place. The
  second part of the lane unit case ``gain_clear`` fails on the same fault
  made by hand in the RTL.

For the three that are now caught we ran each survivor's own simulation
from eco-test-2 with the new ``gain`` script, and ``gain`` fails on each of
them. eco-top 16 passes it, as expected. After that, ``make eco-cases-check
eco-unit`` and the sign-off command's design and bench checks on the copy
passed with the final bench (run eco-check-3, 2.3 minutes, twelve top runs
in 43 s together). The mutant checks have not been run again as a whole.

The other survivors are in logic that version 1 already had:

- ``spe_lane_output`` with ``read_beat == 0`` stuck at 1 in
  ``store_empty`` (eco-top 0). The term is redundant, because beat 2 is
  never loaded before element 15 marks beat 3 full, so no store can be
  empty with the read pointer away from beat 0.
- ``spe_top_readout`` with the reset of its valid flags lost (eco-top 9).
  The stages keep advancing while the core is in reset, because the end
  buffer behind them is reset and has room, so they empty within a few
  cycles of the reset, which lasts at least 32.
- ``spe_lane_update`` with its clock gate always open (eco-lane 14), and
  ``spe_lane_output`` setting a beat's full flag when the element is not
  valid (eco-lane 27), which sets the flags early within a projection but
  changes nothing that leaves the lane.
- ``spe_lane_readout`` writing queue entry 1 on every write (eco-lane 18).
  This needs back-pressure on ``cov_rsp_ready``, which the top never
  applies, because the eigen partition takes a word in every cycle. The
  lane unit bench, which stalls that port, fails on it (tried by hand in an
  earlier draw), but it is not among the benches of the lane's sign-off
  configuration.
- ``spe_lane_writeback`` with ``evw_ready`` high during reset (eco-lane 25),
  which the top cannot see because its write-back is in reset at the same
  time.

None of these was proved equivalent by the sign-off command. The reasons
above are our own.

Version 2 has had no synthesis, flow, gate-level simulation, scan shift
simulation, equivalence or timing run, and no sign-off check other than
design, bench, coverage and mutants. The flop counts and the timing of the
multiplier stages are therefore estimates.
