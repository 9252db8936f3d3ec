Partition grid: one-track M6 straps
===================================

The first partition grid asked pdngen for M6 straps one track wide (0.032 um)
between the reserved tracks, joined to the 0.12 um M5 straps. pdngen made no
via at any crossing and then removed every M6 strap as floating::

  [WARNING PDN-0110] No via inserted between M5 and M6 at (1.3200, 1.2640) - (1.4400, 1.2960) on VSS
  [WARNING PDN-0200] Removing floating shape: VDD (1.0800, 35.8240) - (93.5280, 35.8560) on M6
  [ERROR PSM-0025] VDD does not contain any terminals

The same happened with M5 straps of minimum width (0.024 um) and with
``-fixed_vias VIA56``. VIA56 itself fits: its M6 enclosure is exactly one
track tall and its M5 enclosure lies on the M5 strap. With the M6
reservation obstructions present, pdngen also moved the straps off their
tracks (a VSS strap landed at y = 1.601 um, between tracks).

Fix: pdngen now builds only M1, M2, M5 and the SRAM connections, and
``pdn.tcl`` draws the M6 straps on tracks 3k+1 (VDD) and 3k+2 (VSS), a pair
every 2.88 um, places a VIA56 at every crossing with an M5 strap of the same
net, and makes each strap a pin of its supply port.

A second run then failed ``check_power_grid``::

  [ERROR PSM-0069] Check connectivity failed on VDD.

Its error file listed every M1 to M6 shape as unconnected except one M6
strap, the lowest, which lay below the end of the M5 straps and so had no
via. The check traces the grid from one pin shape, and that shape was the
lowest strap. The straps now keep 1 um from both ends of the core, inside
the M5 straps, and every strap has its vias.

=========================== ======================= ==========================
Item                        Before                  After
=========================== ======================= ==========================
M6 strap pairs (lane)       0 (all removed)         one every 2.88 um
VIA56 cuts on VDD           0                       823 on the first lane floorplan
check_power_grid            PSM-0025, then PSM-0069 all shapes connected, both nets
=========================== ======================= ==========================

Not checked yet: the spacing of these straps and vias against the router's
rules (no detailed route has run), and static drop through them.
