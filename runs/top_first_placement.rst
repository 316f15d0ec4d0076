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
