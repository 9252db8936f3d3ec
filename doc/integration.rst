Integration notes
=================

These notes are for the team that places the estimator in the radio unit's
digital die. The ports, registers and timing of the block are in the
interface specification, and the floorplan, budgets and power grid in the
physical design chapter.

Placement in the die
--------------------

The block is a rectangle of about 1.6:1 with its ingress pins on the west
edge, facing the beamformer that forms the 16 fixed beams, and its egress
pins on the east edge, towards the weight calculator. The AHB, clock, reset
and test pins are on the south edge. The ingress budget of 410 ps assumes
that the beamformer's output registers sit next to the west edge. The egress
budget of 560 ps leaves the rest of the cycle for the route across the die to
the weight calculator.

The block routes up to M7. Straps on M8 and M9 belong to the die's grid and
are fed from the bumps above the block. The static drop inside the block is
held to 1.5% at the top level and 0.5% in each partition, which leaves the
die's own share of the 2% per rail outside.

Clocks and resets
-----------------

``clk`` (983.04 MHz) must be the radio unit's sample clock multiplied by
eight, and ``hclk`` (245.76 MHz) the fabric clock of the AHB interconnect.
Nothing in the block assumes a phase relation between them. Both resets may
be asserted asynchronously. They are released inside the block in their own
domains, and each must stay asserted for its minimum length (32 ``clk`` and
8 ``hclk`` cycles) with both clocks running. A core reset alone leaves the
AHB slave answering with ERROR until the core is back, and an AHB reset alone
leaves the core running on its last configuration.

Bring-up sequence
-----------------

After both resets every user is steered to lane ``u[4:3]``, slot ``u[2:0]``,
paired with itself, and disabled, and the scheduler is stopped. Software then:

1. writes ``STEER`` and ``PAIR`` for each user that will be served,
2. writes ``FORGET`` in each lane if the default forgetting shift of 6 does
   not suit the SRS period,
3. sets the users' bits in ``USER_ENABLE``,
4. sets ``CTRL.SCHED_ENABLE``.

Vectors of a user give zero output vectors until the user's first
decomposition has written its eigenvectors, which takes one refresh round
(at most 1.45 ms with 32 users). A later change of ``STEER`` or ``PAIR``
clears the slots it concerns and takes effect on the next refresh of the
users involved.

Hand-off views
--------------

``make`` builds every view from the repository and the installed tools. The
views are written under ``build/``; none of them is committed.

============================ ====================================================
View                         Content
============================ ====================================================
RTL                          ``rtl/`` (SystemVerilog, one module per file)
reference model              ``model/spe`` (Python, bit-accurate)
constraints                  ``constraints/``: one SDC per level and mode
                             (``func``, ``shift``)
netlists                     synthesized and placed netlists per level
abstracts                    LEF and Liberty (slow and fast corner) of each
                             partition, for the top
GDS, SPEF                    after routing (not built yet, see the README)
============================ ====================================================

Test
----

The block has 24 scan chains, shifted at 100 MHz with ``scan_en`` high. Chains
0 to 19 run through the partitions and 20 to 23 through the top level
(chain 23 on ``hclk``). The reset synchronizers, the port release chains and
the two egress port flags are left off the chains. The
die's test controller must hold ``scan_en`` low in functional mode, because
it also opens every clock gate.
