==================================================================
Seventh pass: the top's routed ECO (run T11) and its sign-off run
==================================================================

This pass mended what T10's whole sign-off run left open at the top by an
ECO on T10's routed and filled database (run T11), instead of a new tree:
a top run from the tree takes about five hours to routing on this machine
(T10: tree 1 h 25 min, global route 48 min, detailed route 2 h 34 min on
eight threads), more than a session leaves after its own sign-off run.
Figures are from the logs named; commits are those of the changes.

What T10 left open
==================

From T10's whole sign-off run (sixth pass): setup -18.1 ps at SS
(``u_notify/land_turn[0]`` into ``u_notify/g_array[16]``); hold -60.9 ps at
FF and -30.1 ps at TT from the control clock's install queue
(``u_install_fifo``, ``ctl_clk``) into ``u_intake.word[33]`` (``core_clk``),
and -26.1 ps at SS in the test modes at the AXI inputs; clock-pin slew
75.5 ps at TT against 60 at 10 pins of one reorder-buffer leaf; port skew
56.8 ps at TT and 68.6 ps at FF against 46.65; slew 396.3 ps against 320 at
two loads in the dispatch stage.

The register trunk (read, not mended)
=====================================

``runs/scripts/diag/trunk_survey.tcl`` groups the port registers of
``core_clk`` by their leaf buffer and prints each leaf's chain to the root.
On T10's final database and SPEF, one corner a session (logs
``diag_trunk_fast.log`` and ``diag_trunk_slow.log`` of variant t10): the
latest port registers, 192 of them under 16 leaves in the west strip
(x 6 to 36 um, y 229 to 250 um), all hang on ``wire12058``, a BUFx16f at
(61.5, 258.7) um driving those 16 leaves over one net (86 um of pin box,
152 um routed), itself fed by ``wire12059`` 111 um east. At FF they are
29 to 47 ps after the mean (the mean of 666 port registers 569.9 ps), at SS
21 to 38 ps. The earliest are three leaves behind the dispatch stage's taps
(``clkbuf_leaf_19``, ``80``, ``81``; 58 to 62 ps before the mean at FF) and
the result interface's gated tree (46 to 50 ps before).

A trunk split was tried on the estimate, not routed: ``flow/lib/eco_clock.tcl``
with ``EVPN_ECO_TRUNK_DRIVERS=wire12058`` puts the 16 leaves under new
buffers of the tree's master at the centres of groups of four (or eight),
driven from ``wire12058``. With the changed nets estimated from placement
and every other net's routed parasitics read over them, the 16 leaves moved
about 90 ps earlier at SS with four groups, and as much with two (run T11,
first try, and variant t11b). Hold from the install queue then passed at
FF, but a setup path from the dispatch stage into the same D pins
(``u_dispatch/u_stage.q[148]`` into ``u_intake.word[17]``) read -69.3 ps at
SS (-65.0 ps with two groups): those pins take both a core-clock path with
about 20 ps to spare at SS and the control clock's path that misses hold at
FF. The split alone is left out of T11.

The same estimate with four buffers in series beside ``wire12058`` ahead of
the four groups (``EVPN_ECO_TRUNK_DELAY=4``, variant t11c, logs
``diag_trunk_fast.log`` and ``diag_trunk_slow.log`` of variant t11b): cell
delay then stands in for the wire delay taken out, and cells gain more at
FF than wires do. The 16 leaves came 15 to 21 ps earlier at SS
(``clkbuf_leaf_24``: 900.5 to 879.7 ps) and 51 to 56 ps earlier at FF
(615.8 to 559.8 ps); the worst setup into ``u_intake.word`` read -10.6 ps
at SS, and the worst hold into it -16.7 ps at FF (against -60.9 ps), with
no hold buffer. Run T12 takes this with five buffers in series.

Run T11: the routed ECO
=======================

``runs/scripts/run_t11.sh`` on T10's filled database (variant t10 copied to
variant t11), same snapshot of the partitions' views as T10
(``/var/cache/evpn/snap_t10``), flow of commit ``989b1fa``:

1. ``flow/lib/eco_clock.tcl`` (four threads): the leaf
   ``clknet_1_1_0_u_rob/g_entry[27].u_da_info.gated_clk``, with seven clock
   pins over 66 ps at SS (up to 79.5 ps), split: 8 of its pins under a new
   buffer of the driver's master beside the driver, on its input net; the
   BUFx2 ``u_dispatch/place8145`` that drove ``place8144/A`` and
   ``_3941_/B`` (396.3 and 388.1 ps at SS) swapped for a BUFx12f. The other
   loads read over 290 ps at SS were all under 320 ps on standard cells;
   partition pins read up to 537.4 ps (``u_bank3/age_window[1]``), which
   sign-off's electrical check does not count, and are left.
2. ``flow/lib/eco_hold.tcl``: step ``slack`` at SS alone (the setup slack
   of 114,950 input pins), step ``count`` at FF alone, then at SS alone.
   Each hold miss under 6 ps gets a BUFx2 (RVT) at the pin of its path
   nearest the endpoint that has 100 ps of setup slack at SS, less 25 ps for
   each buffer placed there before, one more each round, up to 16 rounds.
   Two earlier choices of the site failed and were replaced before any
   routing: the pin with the most setup slack (one buffer a round mended
   one slot of the install queue's read multiplexer; after 16 rounds FF
   hold stood at -29.0 ps), and the nearest pin with 400 ps at FF (at SS
   those pins then missed setup by up to 69.8 ps).
   Counts (logs ``6_0_eco_hold_count_fast.log`` and ``_slow.log`` of
   variant t11): at FF alone hold went from -60.9 ps to +4.3 ps on the
   worst endpoint of each round until round 10, where the sites left with
   100 ps of setup at SS ran out; after 16 rounds 82 endpoints stayed under
   6 ps, the worst ``u_intake.word[14]`` at -37.6 ps, all between the
   install queue and ``u_intake.word``. At SS alone, with those buffers in,
   hold read +3.8 ps and setup -18.1 ps (as before); six sites lost one
   buffer for setup and one buffer was added: 1,574 buffers at 744 pins.
3. Step ``edit``: the counted buffers (744 sites), placed with every other
   cell locked, their 2,212 nets routed again (incremental global route,
   detailed route over the routing that stands, eight threads). This step
   ran from a copy of ``eco_hold.tcl`` with an error trace around its edit
   (``/var/cache/evpn/t11/eco_hold_dbg.tcl``, log ``dbg_edit.log`` of
   variant t11): the step's first run had stopped after listing its
   endpoints with ``can't read "mterm_name"``, which the copy did not
   repeat; the cause was not found, and the edit step now runs under a
   catch that prints the trace.

   The detailed route stopped after 61 minutes, in its second optimization
   iteration (319 violations left), with ``DRT-1231`` (no access point) at
   ``u_intake.word[135]$_DFFE_PP_/SE``, a pin beside its hold buffers and on
   no changed net, the trap that 'signoff help closing' names for ECOs on a
   routed block. Nothing was written: **T11 has no routed result.** The
   edit step now gives each new buffer a site of padding on each side, and
   where the router stops with DRT-1231 it destroys the wires of every net
   on the named pin's cell and routes again, up to four times (commit
   ``540e2ac``).

Run T12: trunk split with cell delay, hold counted on it
========================================================

``runs/scripts/run_t12.sh``: T11's steps on T10's filled database (variant
t12), with the trunk split (``EVPN_ECO_TRUNK_DRIVERS=wire12058``, four
groups, four BUFx16f in series beside ``wire12058``: 9 trunk buffers, the
same leaf split and driver swap as T11). Hold counted on that tree (logs
``6_0_eco_hold_count_fast.log`` and ``_slow.log`` of variant t12): at FF
alone hold went from -25.3 ps to -1.9 ps in seven rounds, six endpoints
left under 6 ps (``u_notify/array_count[2]`` the worst); at SS alone, with
those buffers in, hold +11.1 ps and setup -18.1 ps (as before); 443 buffers
at 276 pins. Its edit step (seven threads) ran on the hold ECO of commit
``989b1fa`` with the catch, before the padding and the DRT-1231 retry.

T12's detailed route stopped as T11's had, in its second optimization
iteration (135 violations left) after 49 minutes, with ``DRT-1231`` at the
same pin, ``u_intake.word[135]$_DFFE_PP_/SE``: the pin is T10's, not the
ECO's (T11 and T12 placed different buffers, and T12 has the trunk split
that T11 lacks). ``runs/scripts/run_t12r.sh`` (variant t12r, the same edit
on the hold ECO of commit ``540e2ac``, whose retry would have destroyed
that cell's nets and routed again from the start) was stopped in its first
optimization iteration in favour of T12S.

Run T12S
========

``runs/scripts/run_t12s.sh`` (variant t12s): T12's edit step from T12's
clock ECO database and counts, with the wires of every net on
``u_intake.word[135]`` destroyed before routing
(``EVPN_ECO_HOLD_REROUTE_CELLS``), a site of padding beside each new
buffer, and fourteen threads; then the swaps, the final report and GDS.

T12S's edit (log ``6_0_eco_hold_edit.log`` of variant t12s): with the
counted buffers in, setup -18.1 ps and hold -5.1 ps in the session of both
corners (which times no hold between the two clocks); the cell
``u_intake.word[135]`` had five nets' wires destroyed; 675 nets routed
again. Detailed route, 34 minutes on fourteen threads: 1,269 violations
after the first pass, then 162, 113, 5 and 0. The swaps
(``6_0_eco_vt.log``): setup from -18.1 ps (TNS -213.6 ps) to -10.3 ps (TNS
-145.5 ps) with 22 cells, one pass, SLVT 12.3 % of 46,892 cells; hold -5.2
ps at both corners in that session.

Read on T12S's final database and SPEF, one corner a session
(``runs/scripts/diag/routed_elec.tcl``, with the hold checks between the
two clocks; logs ``diag_elec_*.log`` of variant t12s):

======  ==========  =========  ===============================================
Corner  Setup WNS   Hold WNS   Slew over the SDC's 320 ps
======  ==========  =========  ===============================================
SS      -10.3 ps    +2.2 ps    2 pins: ``u_rob/_14725_/Y`` 330.8 ps,
                               ``u_dispatch/_3829_/Y`` 330.4 ps
TT      +117.7 ps   -3.9 ps    none
FF      +165.7 ps   -2.5 ps    none
======  ==========  =========  ===============================================

The port registers of ``core_clk`` by the project's survey
(``runs/scripts/diag/trunk_survey.tcl``, 666 registers with a path from or
to the intake, result and notification ports; not sign-off's list): the
intake leaves are no longer the latest at FF (the latest, three leaves of
the reorder buffer's north side, +27.4 ps from the mean); the earliest are
the three leaves behind the dispatch stage's taps, ``clkbuf_leaf_19``,
``80`` and ``81``, 48.7 ps (FF), 49.3 ps (TT) and 51.4 ps (SS) before the
mean, against the bound of 46.65 ps. The ECO did not touch them.

T12S's sign-off run, stopped
============================

``signoff run signoff/evpn_top.toml -j 14 --only`` with every layout and
timing check but DRC (log ``build/signoff_t12s.log``, out
``build/signoff/evpn_top_t12s``), started on T12S's files as copied by
``runs/scripts/t12_finish.sh t12s``. Checks finished before it was
stopped: design, size, placement, structure, grid, equiv, corners,
crossings and macros pass; electrical open (the two driver outputs above);
slack open on setup alone (-10.3 ps at SS, ``u_hash.slot_valid`` into
``u_intake.word[151]``; hold passed at every corner); **parasitics failed**:
nine loaded nets without parasitics at every corner, all nine made by the
clock ECO (``eco_trunk_delay_net_1`` to ``_7``, ``eco_trunk_net_9`` to
``_15``, ``eco_leaf_net_17``). A scan of T12S's database for nets of two
or more pins without a wire found those nine and no other: the edit step's
incremental global route had taken up only the nets changed in its own
session, so the detailed router never saw them, and the timing above read
them as ideal wires. The run was stopped, since the layout has opens.

The hold ECO's edit step now takes up every net that the clock ECO lists
(its pins taken off and put back, its wire destroyed). Run T12T
(``runs/scripts/run_t12t.sh``) routes the nine on T12S's database after the
swaps, with no other edit.

T12T and T12U
=============

T12T's edit step (log ``6_0_eco_hold_edit.log`` of variant t12t) took the
nine nets up (wires destroyed, pins taken off and put back after its
incremental global route had started) and its detailed route ended with 0
violations after 16 minutes on fourteen threads, yet the same scan of its
final database found the nine still without wires: the router was never
given them. They are clock nets (made so by the clock ECO); the nets of
T12S's own edit that did get wires are signal nets, and ``net12057``, an
old clock net with its routing rule, was routed. T12U
(``runs/scripts/run_t12u.sh``) takes them up before the incremental global
route starts, as signal nets, and makes them clock nets again after the
detailed route.

T12U's edit (log ``6_0_eco_hold_edit.log`` of variant t12u) took the nine
up before its incremental global route started, as signal nets; its
detailed route ended with 0 violations after 13 minutes on fourteen
threads, and the scan again found the nine without wires. The cause is not
found: the hold buffers' nets, made in the edit's own session, were routed
in every run, and the nine, made in the clock ECO's session, in none. A
full global route (not incremental) ahead of the detailed route, or the
clock ECO's edits made in the edit's session, are the next things to try.

Outcome
=======

**The top has no new complete layout in this pass.** T12S (and T12T, T12U,
which differ from it in nothing routed) has nine clock nets without wires:
the split trunk under ``wire12058`` and the split reorder-buffer leaf. The
top's last complete layout stays T10 with its whole sign-off run of the
sixth pass. What T12S shows, with those nine read as ideal wires:
sign-off's hold met at every corner (T10: -60.9 ps at FF), setup -10.3 ps at
SS (T10: -18.1 ps), and flat hold met in every mode and corner (T10: -60.9
ps at FF). The nine nets' real delay is not in those figures.

Own checks on T12S's netlist, which T12T and T12U share: ``make scan-sim``
PASS at every level (12 chains through the top, 9,884 shift cycles),
``make xcheck`` PASS, SLVT 12.26 % of 46,896 cells (``make check-slvt``;
the base plan's 20 % missed in both partitions, as before). Flat timing
(``runs/scripts/flat_t12.sh``, 577 s): func SS setup -77.4 ps, TNS -0.72 ns
(``u_rob/hd_data`` into ``resolve``'s aliasing-group SRAM), hold +20.1 ps;
func FF setup +156.0 ps, hold +1.2 ps; shift and capture hold +1.7 ps at SS
and +1.2 ps at FF, setup +3,559 and +4,001 ps.

``make test`` passed in a fresh clone with an empty HOME at commit
``46a2e73`` (10 steps).

T12V: a plain global route
==========================

``runs/scripts/diag/full_route_test.tcl`` on T12U's filled database
(variant t12v, fourteen threads; log ``full_route_test.log`` of variant
t12v): a plain ``global_route`` (not incremental) routed exactly the nine
nets and no other (GRT-0014: 9 nets, 239 um, 10 s), and the detailed router
then worked on them: 50 violations after its first pass, in the nets'
neighbourhood, and its second pass was still running when this pass
landed (23:36): T12V's result is not known, and it has no final report,
GDS or sign-off run. The incremental global route of the edit step had never
taken them up. The hold ECO's edit step now runs a plain global route
after the incremental one when it has taken up the clock ECO's nets; that
was tried only standalone, in T12V, not within the step.
