=====================================================================
Seventeenth pass: the partitions of the current design laid out again
=====================================================================

This pass began on a new machine with an empty build folder, so both
partitions were laid out again from synthesis with the RTL of HEAD
(``mac_bank`` equal to 2e7a35c, ``resolve`` equal to ee17de5).

Changes
=======

Ties parted only where the level asks (commit afb78ab)
------------------------------------------------------

``grt_pre.tcl`` gives each tie load a tie of its own before global
routing only where the level sets ``EVPN_TIE_PART = 1`` (``mac_bank``).
In F14R the 87 new ties of ``resolve`` were legalised around a scan-enable
pin in ``u_df``, which the router then could not reach (DRT-1231), and 7
routing violations stood to the end; F12, without the parting, routed
clean. ``resolve``'s routed ECO still parts its ties after detailed
routing, as in F12.

Setup repair by sizing alone in the hold ECO (commit afb78ab)
-------------------------------------------------------------

The hold ECO's setup repair no longer buffers, and ``mac_bank`` asks for a
margin of 5 ps instead of 15. A new net has no routed parasitics in that
session, and F15's repair of 13 buffers and 143 resizes read +6.4 ps on
the old routes and -45.3 ps once its 454 nets were routed again.

Endpoint cells in the Vt swaps (commits 406bf01, 89b8530, d873712)
------------------------------------------------------------------

``eco_vt.tcl`` swapped only the cells that drive a failing path. The cell
at a failing endpoint, register or clock gate, may now take its faster
twin as well, for its shorter setup time; a clock gate is judged by the
hold check after the pass, since its output's hold slack is that of every
path its registers launch. On F16's routed parasitics the worst miss
after the swaps was the enable of an RVT ``ICGx1`` in ``u_decide``
(``_14402_``, 54.6 ps of setup time), reached from
``u_compare/cmp_match[3]`` through a path already SLVT. Read by hand
(``openroad``, SS, the find step's parasitics), its SLVT twin took that
enable from -11.9 ps to +9.8 ps. The first two versions of the change
listed no endpoint cell: the path end has no ``pin`` property, and the
error was caught; d873712 reads its ``endpoint`` property.

Clock gates moved ahead of the top's tree (commits 41feaa9, 828f7c7)
--------------------------------------------------------------------

The trial ``gate_place.tcl`` of T25P is now ``flow/lib/gate_place.tcl``,
the top's ``PRE_CTS_TCL``: it sources ``cts_pre.tcl``, then moves each
clock gate more than ``EVPN_GATE_REACH`` um (20) from its registers'
centre to that centre. The partitions keep ``cts_pre.tcl`` alone, so their
tree stamps are unchanged. No top run has used it yet.

Documents
---------

Specification 6.9 said that a bank read in every cycle gets 12.2 free
cycles a tick at an ``AGE_PERIOD`` of 16 against 13 that its visits take,
and that its walker drops ticks below 20; the same section says that a
visit takes 12 free cycles. It now says that such a bank gets the 12 free
cycles that its visits take at 16, so its walker keeps its ticks and the
port gives way at the rates of its table. The sixteenth pass's record
keeps the old sentence as it was written then.

The README's rows for the top's outline, west pin order and hand-off
constraints now give the last finished top layout (T14C, configurations of
be60d2d), which misses all three; the current files meet them only on the
CI floorplan.

Runs
====

==========  ==========  ===================================================
Run         Level       Result
==========  ==========  ===================================================
F16         mac_bank    ``make final-mac_bank`` from synthesis, RTL of
                        2e7a35c (equal at HEAD), flow of afb78ab, 9
                        threads: the same figures as F15 up to the Vt
                        step (after the tree +39.5 / +10.0 ps; global
                        route 0 overflow, 47.4 %, +14.9 ps; detailed route
                        0 violations; -18.8 ps to -11.9 ps, hold -3.6 ps);
                        hold ECO: 7 clock leaf parts, the sizing-only
                        setup repair -11.9 to -2.2 ps (45 cells), 223 nets
                        routed again. Stopped in that route once F16V had
                        its cause
F16R        resolve     ``make final-resolve`` from synthesis, RTL of
                        ee17de5 (equal at HEAD), flow of afb78ab, 6
                        threads: after the tree +48.3 / +9.9 ps; global
                        route 0 overflow (33.3 %), +29.7 ps; detailed
                        route 0 violations; Vt step -4.2 to +2.9 ps (8
                        swaps); routed ECO (87 ties, 4 driver twins, 34
                        hold buffers, every net routed again) -12.9 ps,
                        then +18.3 ps after 4 swaps and 2 hold swaps;
                        hold ECO 1 buffer, one DRT-1231 retry, 0
                        violations; final report +18.3 ps, hold +7.6 ps,
                        20,645 cells, SLVT 24.9 %. **SIGNOFF PASS**
F16V        mac_bank    F16's routed database, final stage only, flow of
                        d873712 (endpoint cells in the swaps) and then
                        f962552 (second hold round): Vt step -18.8 to
                        -2.1 ps (31 swaps, the u_decide gate among them);
                        hold ECO: 7 clock leaf parts, setup repair by
                        sizing -2.1 to +5.4 ps (8 cells), 44 hold buffers,
                        123 nets routed again (566 violations after the
                        first pass, 0 at the end); the final report of
                        that database read +5.8 ps and -17.5 ps of hold at
                        FF. The second round (``find2``, ``edit2``; run as
                        the flow's commands on that database, after the
                        final stamp was brought to f962552) put 39
                        buffers at 31 endpoints and routed 70 nets (170
                        violations, then 0): final report setup +5.8 ps,
                        hold +5.4 ps, 54,238 cells, SLVT 22.8 %
F16Q        resolve     HEAD's flow (447ab91) on F16R's routed database,
                        to see that the endpoint swaps, set only for
                        mac_bank, leave resolve alone: its Vt step made
                        the same 8 swaps to +2.9 ps. Stopped in its routed
                        ECO to free the cores for mac_bank's sign-off
==========  ==========  ===================================================

In F16V's first hold round the three clock leaves over 60 ps were parted
in the edit step, and the new clock nets had no parasitics until routed,
so the round judged hold at -6.5 ps on a tree that was not yet the final
one. Once routed, the capture leaf of ``u_compare/cmp_data[126]``
(``clkbuf_leaf_32_u_compare/_05478_``, 60.8 ps at FF) put that register
86 ps after its launch register ``u_issue.read_data[126]``, and the final
report read -17.5 ps. The second round reads the routed tree.

``resolve``'s sign-off (``signoff run signoff/resolve.toml -j 6 --record``
on F16R, build/signoff/resolve):

.. code-block:: text

   SIGNOFF PASS resolve: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... setup_slack_ns=0.018257 hold_slack_ns=0.007141 timed_endpoints=23007 exceptions=6 ...

``signoff run signoff/mac_bank.toml -j 14 --only
slack,clocks,electrical,routing,parasitics`` on F16V (build/signoff/mb18):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       15 of 15 items passed
   figures: wire_length_um=6.3146e+05 period_ns=0.933 setup_slack_ns=0.005825 hold_slack_ns=0.00465
   SIGNOFF PARTIAL mac_bank (not signed off): 5 passed

Not run this pass: ``mac_bank``'s whole sign-off run, the top's layout
(views of F16R and F16V, synthesis, placement, tree and routing), flat
timing, ``scan-sim``, ``xcheck``, the own checks and the 1.116 GHz timing
ECO. The bench and CI were not run again: the RTL is that of ee5a4db, on
which ``.ci/run`` passed in the sixteenth pass.
