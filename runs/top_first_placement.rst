===============================
Top first placement (T1)
===============================

The top was placed with abstract views of the first placed partitions. In
func mode it missed setup by 222.2 ps, with a TNS of -18.8 ns:

.. code-block:: text

   res_ready (400 ps input budget) -> u_result -> u_rob -> u_result/room[1]
   17 cells, 1,102.9 ps arrival, -222.2 slack (VIOLATED)
   next: room[0] -215.1, room[2] -200.3, u_intake.rob_count[1] -192.7

``res_ready`` was used without a register in the reorder buffer's pop, which
sits at the die centre about 100 um from the west pins. The fix registers the
input at the port and gives the result spill FIFO enough entries that the
head is issued from registered credits only.

The first timing in the flow's merged mode, with the test inputs free, showed
-546.6 ps from ``scan_en`` to 9,790 scan-enable pins timed at the func period.
The SDC now gives the test inputs a multicycle path over the scan period in
that merged mode only; sign-off reads each mode by itself.

``floorplan_check.py`` failed the outline: ``u_bank1`` and ``u_bank3`` lay
24 nm outside the core, because the track snap of the mirrored east column
moved them past the edge. The floorplan script now keeps that column 108 nm
inside the core.

Run T2 placed the top again with both ready inputs registered, on the outline
of 243.81 um by 487.62 um that follows from the six-way banks. Post-placement
repair found no setup or hold violation, and no path from ``res_ready`` or
``ntf_ready`` is among the worst:

.. code-block:: text

   judge: cells 33470  cell_area_um2 5925.7  flops 9884  clock_gates 163
   judge: setup_wns_ps 15.7  setup_tns_ps 0  hold_wns_ps 1.1  hold_tns_ps 0
   u_dispatch/avail[4] -> u_intake.word[36]   +15.7 slack (MET), 20 cells

The worst path now runs from the dispatch stage's bank availability into the
intake's load select, which steers all 176 bits of the intake word; about
230 ps of it is the select's fanout. ``check_setup`` lists ``scan_out[0]`` to
``scan_out[9]`` as unconstrained, because the partitions' chains are not
stitched yet.

================  ==========  ==========
Figure            T1          T2
================  ==========  ==========
setup WNS (ps)    -222.2      +15.7
setup TNS (ps)    -18,826     0
hold WNS (ps)     +0.6        +1.1
placed cells      33,736      33,470
================  ==========  ==========
