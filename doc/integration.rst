==================================
Cotopaxi-EVPN integration notes
==================================

1. Hand-off
===========

The block is delivered as the top level ``evpn_top`` with its two hardened
partitions merged into its layout. ``make signoff`` rebuilds every view from
the checkout. The views of each level are listed below.

===========  ==========================================  =======================================
View         File                                        Written by
===========  ==========================================  =======================================
Layout       ``build/LEVEL/final.gds``                   flow, GDS step (KLayout)
Netlist      ``build/LEVEL/final.v``                     flow, final report step
Parasitics   ``build/LEVEL/final.spef``                  flow, final report step (OpenRCX)
Constraints  ``constraints/LEVEL.sdc``                   committed
Abstract     ``build/LEVEL/views/LEVEL.lef``             ``flow/lib/views.tcl`` (partitions)
Timing       ``build/LEVEL/views/LEVEL_CORNER.lib``      ``flow/lib/views.tcl``, one corner a run
===========  ==========================================  =======================================

Each level's constraints file holds the modes ``func``, ``shift`` and
``capture``. Read with no variable set, it constrains ``func``. Another mode
is selected by setting the Tcl variable ``SIGNOFF_MODE`` (or the environment
variable of that name) to its name before the file is read, which is how the
sign-off configurations read each mode. The flow reads the file with the
environment variable ``EVPN_SDC_MODE`` set to ``all``, a merged mode of its
own that times every mode at once for placement and repair. It is not a
hand-off mode.

The partitions' timing views are written from their routed databases with
extracted parasitics and propagated clocks, from constraints without input
drivers, each corner in a session of its own.

A partition's abstract has obstructions over its whole outline on every
layer that it uses, so that a new layout with the same pins leaves the LEF
unchanged. Each rectangle of its supply pins also carries a 1 um tap every
4 um inside the strap. Static IR analysis draws an instance's current at
the middle of each pin rectangle, and the taps let it draw a partition's
current along its straps, as the partition's rows do.

2. Supplies and bumps
=====================

The top is fed at its package bumps over M9, never at all its straps. VDD
and VSS each have a bump array of 50 um pitch in both directions. The VDD
array starts at (8, 25) um from the die's lower left corner, and the VSS
array is shifted by 25 um in both directions, so that the rails alternate
on a 25 um diagonal. Each bump has a 16 um pad over the M9 strap of its own
rail. The die of 359.64 x 719.28 um carries 98 VDD and 98 VSS bumps.

The sign-off configuration feeds each bump's strap at its centre and 6 um
above and below it. ``scripts/bumps.py`` writes those points from the top's
M9 straps into ``signoff/evpn_top.toml``.

=======  =============  ============  ========  =======
Rail     First bump     Pitch (x, y)  Columns   Rows
=======  =============  ============  ========  =======
VDD      (8, 25) um     50, 50 um     7         14
VSS      (33, 50) um    50, 50 um     7         14
=======  =============  ============  ========  =======

The static drop is shared out as 2 % of the supply for the top's grid and
1 % for each partition's own grid. The partitions take their supply from
their M5 straps, which the top's M6 straps cross. Inside a partition, M4
links through the gaps between stacked SRAMs join the straps over the SRAM
columns to those over the logic.
