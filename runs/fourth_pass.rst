==============================================================
Fourth pass: routed ECO of the partitions, top routing and T9
==============================================================

This session took both partitions from their F5 routed databases through a
routed ECO stage to new sign-off runs, took the top's run T8 from its global
routing into detailed routing, and started run T9 of the top with the fixes
that T8's global routing asked for. Figures are from the logs named;
commits are those of this record's changes.

F5 resolve, whole sign-off run with the VT ECO
==============================================

``resolve``'s final stage of F5 was redone with ``flow/lib/eco_vt.tcl`` at
the end of the last session (14 cells swapped; flow's final report setup
+14.4 ps, hold +6.1 ps). Its whole sign-off run (``signoff run
signoff/resolve.toml -j 4``, signoff 1.6d, pending as at ``bdd9929``, log
``build/signoff_f5_resolve.log``): SIGNOFF FAIL, 22 checks pass.

==============  ======  ====================================================
Check           Result  Figure
==============  ======  ====================================================
slack           FAIL    only the pending row of F3: setup +14.4 ps and hold
                        +6.0 ps at sign-off; the row is removed
lvs             FAIL    2 shorts (VSS, VDD with SRAM pin nets), 1 M2 wire
                        of the database missing from the GDS
drc             FAIL    V1.M2.EN.2 7,772, M3.S.6 755, M2.S.6 130, V1.S.3 8,
                        M2.S.2 1; gds/wires as LVS
routing         open    Min_Area M2 6,586, M3 312, M4 198; Corner_Spacing
                        M2 222, M3 1,491, M4 562; Short M4 6; Metal_Spacing
                        M3 1, M4 4; 'no wire has a patch'
clocks          open    clock-pin slew 71.5 ps at TT against 60 at 5 of
                        3,386 pins (u_result.rs_data[39])
record          open    no signed-off figures yet
others          PASS    placement, size, structure, design, grid, equiv,
                        crossings, power (82.6 mW), rtl, parasitics,
                        electrical, corners, ir, macros, constrained,
                        exceptions, sdc, coverage, bench, gatesim, mutants,
                        lock
==============  ======  ====================================================

Two causes:

- The router's patches were gone. ``extract_parasitics`` drops them from
  the database it reads, and ``eco_vt.tcl`` wrote the database it had
  extracted. F5 ``mac_bank``, whose final stage ran without the ECO, had
  passed the same routing check. ``eco_vt.tcl`` now makes its swaps again
  on a fresh copy of its input and writes that (commit ``6277a6e``).
- The shorts and spacing misses on M4 are the 13 violations that F5's
  detailed routing left: each lies where an M4 supply link of
  ``flow/lib/pdn_post.tcl`` passes an SRAM's pin edge 48 nm from it at the
  height of a pin (x 17.848 um beside the ``bd`` and ``es`` tables, 45.934
  um beside the ``ag`` tables), so that the pin has no way out on M4.

Routed ECO stage
================

``flow/lib/eco_route.tcl`` (commits ``9c70348``, ``6277a6e``) runs in the
final stage of both partitions after the VT swaps. On the routed and
extracted database it finds and mends:

- tie nets with more than one load: every load but the nearest gets a tie
  cell of its own. F5 ``mac_bank`` had one TIELO driving 25 pins over
  130 um (sign-off: 0.4068 ns of slew at 17 of them against 0.32). The
  floorplan gives each tie load its own cell (31 at F5), but the placer's
  buffer removal (1,619 buffers at ``3_3_place_gp``) joins the loads of a
  buffered constant onto one tie;
- hold endpoints within 3 ps of a miss whose setup slack is at least 40 ps:
  one BUFx2 ahead of the pin;
- register clock pins over 60 ps of slew at the slow corner (the worst F5
  pin read 78.3 ps at TT and 83.6 ps at SS): the register pins nearer to the
  slow pins than to the driver move to a new buffer of the driver's size;
  the stage stops if more than ten leaves are over the bound;
- where ``EVPN_ECO_LINK_CLEAR`` is set (``resolve``, 1 um): link ends at an
  SRAM pin edge within 0.2 um of a pin's height are pulled back to 1 um from
  the edge, and the link's vias in the removed piece go.

The new cells are placed with every other cell locked. A first version
kept the routing and routed only the changed nets: the detailed router's
first round on ``mac_bank`` read 1.2 million violations at 80 % (the flow's
own first round: 8,895), so the run was stopped and the stage now takes out
the wiring of every signal net and routes the block again globally and in
detail with the flow's settings. It writes the database before its last
extraction.

What it did (logs ``build/LEVEL/logs/asap7/LEVEL/base/6_0_eco_route.log``):

- ``mac_bank``: 24 tie cells (one net of 25 loads), 2 hold buffers
  (cmp_stored[349]/SI at -1.9 ps, cmp_data[128]/D at -0.4 ps), 3 clock
  leaves split (pins at 63.8, 83.6 and 85.3 ps at SS), 25,459 nets routed
  again; global routing 353,226 um.
- ``resolve``: 87 tie cells (seven nets of 9 to 10 loads in ``u_df``), no
  hold buffer, one clock leaf split (5 pins at 67 to 76 ps at SS), 14 link
  ends pulled back (x 17.848 to 18.816 um east of the ``bd``/``es`` column,
  45.934 to 44.976 um west of the ``ag`` column; 15 vias kept on each
  link), 21,304 nets routed again.

The same pull-back is now made by ``pdn_post.tcl`` itself when the
floorplan is built (commit ``8abff43``): on ``resolve``'s floorplan it gave
the same 14 link ends as the ECO (16 links, 252 vias, checked with
``pdn_post``'s own bounds); no layout has been routed from it yet.

Top, run T8: detailed routing
=============================

T8 (flow ``aafd19b``, F4 clock-tree views of the partitions; record in
``runs/third_pass.rst``) had stopped at global routing with setup
-112.4 ps and hold -56.6 ps. Its detailed routing was started from that
database (``results/asap7/evpn_top/t8/5_1_grt.odb``, six threads, the
stock ``do-5_2_route``) to have a routed top for the layout checks, which
do not depend on the last 8 setup endpoints. The F5 abstracts of both
partitions have the same size, pins and obstructions as the F4 ones that
T8 was placed with (compared shape by shape). With three detailed routes
sharing 15 cores, its first round took 45 min (28,840 violations) and the
second 80 min (5,430); it was held for 35 min while the partitions' routes
finished. Rounds: 28,840, 5,430, 4,505, 192, 4, 3, 3, 0 violations; 646,542
um of wire (M2 148,530, M3 165,471, M4 175,942, M5 66,651, M6 83,158, M7
6,787). The final stage (fill, final report, GDS) ran through the stock
steps in variant ``t8``; the GDS was merged again with the F5E partitions'
layouts and T8's files copied to ``build/evpn_top`` by hand
(``runs/scripts/top8_finish.sh``). Picture: ``runs/img/evpn_top_routed.png``.
The flow's final report drew 0.17 V of drop on its own default bump
pattern; sign-off's IR check reads the bumps of the integration notes.

Checks on the routed T8 with the F5E partitions:

- Flat timing (``timing.py flat``, T8's final netlist and extracted SPEF,
  ``build/timing/flat_t8_summary.txt``): func SS setup -136.4 ps (TNS
  -26.3 ns; worst ``scan_in[4]`` into bank 2's first scan flop), hold
  -21.3 ps; func FF hold -65.7 ps (TNS -8.16 ns, ``u_notify`` queue into
  ``ntf_data``, and ``ntf_ready``); shift and capture hold -27.1 ps at SS
  and -65.7 ps at FF (``scan_in[11]`` into the control reset synchronizer),
  setup met. These are the misses that T9 was built to remove.
- ``make scan-sim-evpn_top``: all 12 chains flush through the top and the
  partitions (8 bank chains of 2,257 flops, 2 resolve chains of 1,693, 2
  top chains of 4,942); PASS.
- ``make xcheck`` (Icarus, four-state, both resets held 8 core cycles,
  checked 400 cycles on): no control output unknown after reset; PASS.
- Sign-off checks run with ``--only lvs,routing,slack,clocks,electrical,grid,ir``
  (``signoff run signoff/evpn_top.toml -j 4``, ``--out
  build/signoff/evpn_top_t8``, log ``build/signoff_t8_partial.log``; a
  partial run is no sign-off; DRC, bench, equivalence and the rest were not
  run on the top):

  ==========  ======  ===================================================
  Check       Result  Figure
  ==========  ======  ===================================================
  lvs         PASS    the GDS traced to the cells' and partitions' pins
  routing     PASS
  grid        PASS
  electrical  FAIL    slew 0.323 ns and 0.3205 ns against 0.32 at 2 pins
                      (u_dispatch/place8886/A, place8602/A)
  slack       FAIL    setup func SS -74.2 ps (ntf_ready into ntf_data,
                      1,100 of 20,680 endpoints, 22.7 ns in all); output
                      setup -57.5 ps (ntf_data ports, 63 of 276); hold
                      func FF -72.9 ps (ntf_ready, 452 endpoints), SS
                      -44.0 ps (scan_in[11] into the control reset
                      synchronizer)
  ir          FAIL    static drop 11.32 % on VDD and 13.08 % on VSS
                      against the top's 2 %, worst over resolve (78.7,
                      129.3 um), fed at the 180 and 162 bump points
  clocks      FAIL    port skew 167.1 ps at SS against 46.65 ps (5 % of
                      the period): ntf_data[63] clocked at 913.5 ps
                      against a mean of 746.4 ps, 485 of 667 port
                      registers over; clock-pin slew 82.1 ps at TT
                      against 60 at 76 of 9,884 pins
                      (u_dispatch/req_data[360])
  ==========  ======  ===================================================

  Verdict line: SIGNOFF FAIL evpn_top (not signed off): 3 passed; failed:
  ir, slack, clocks, electrical; the other checks not run. The project's
  IR sum (``scripts/checks/ir_sum.py`` over this run and the F5E runs of
  the partitions): VDD 11.52 % and VSS 13.36 % through mac_bank, 11.60 %
  and 13.29 % through resolve, against 3 % per rail: FAIL.

  The slack here reads the partitions through their timing views; the
  flat run above reads them whole. The drop is new: no earlier run had the
  top's whole grid with the partitions in it, and its cause (how the top's
  M6 straps reach the partitions' M5 pins, or the partitions' current in
  the top's model) has not been read yet.

Top, run T9: the fixes that T8 asked for
========================================

T8's logs gave three causes (commit ``7d82b88``):

- Register leaves. At the slow corner, on the placed tree with estimated
  wires, T8's register leaves spread from 719 to 889 ps around a median of
  793 ps. The west strip's leaves stood behind two buffers that the
  resizer put on a 200 um branch (``wire11182``, ``load_slew11181``), and
  at the fast corner its registers were clocked up to 125 ps after the
  control domain's, which made the 1,684 hold buffers of the fast-corner
  stage (worst -97.8 ps, ``u_install_fifo`` into ``u_intake.word``). The
  band's leaves east of x = 200 um were 40 to 70 ps early.
  ``tree_trim::balance_leaves`` now follows the trim of gates and
  partitions: a group of leaves behind one mover (the topmost of the
  buffers between a leaf and the tree builder's own) that is late by more
  than one and a half buffers moves up the tree, to the tree net nearest
  to it among those that arrive in time (within four buffers' delay), with
  delay buffers for the rest; an early leaf gains delay buffers ahead of
  its input; buffers left without a load go. Run offline on T8's placed
  tree: leaves from 719-889 ps to 750-825 ps, 2 groups moved (one of them
  twice) and 106 delay buffers.
- The notification interface stood at the south end of the west edge,
  about 200 um from the notification queue in the band; ``ntf_ready``
  needs hold buffers (minimum input delay 0 against 5 % OCV on an unshared
  clock path), and ``ntf_data`` missed setup by 100 ps at global routing
  behind them. The west edge now takes the three interfaces in the same
  field order from the north: notification, result, descriptor.
- Each partition's scan ports stood at the west end of the north edge, and
  ``scan_in[7]`` reached bank 3 across 400 um (-112.4 ps, the worst
  endpoint, timed in func at half the core period as the locked port
  budget asks). Each partition's four scan ports now stand on M3 above its
  own scan pins.

T9 ran from synthesis through global routing by hand
(``runs/scripts/run_top9.sh``, not part of the flow: variant ``t9`` from
the ``t9`` worktree, four threads, on a copy of the F5 views; the branch is
merged in ``d5044cb``), logs in ``build/evpn_top/logs/asap7/evpn_top/t9``:

=========================  =====================  =====================
Stage (flow's figures)     T8                     T9
=========================  =====================  =====================
Register median, slow      793.1 ps               723.9 ps
Control gate trim          3 passes, 63 ps late   1 pass
Leaves balanced            \-                     20 groups moved up,
                                                  111 delay buffers
After the tree             setup -23.4 ps,        setup -42.5 ps,
                           hold -41.7 ps          hold +9.9 ps (2,607
                                                  hold buffers)
Fast-corner hold stage     1,684 buffers, worst   779 buffers, worst
                           -97.8 ps before        -66.9 ps before
Global routing             0 overflow,            0 overflow,
                           725,685 um             743,000 um
After global routing       setup -112.4 ps        setup -46.8 ps
                           (u_bank3/scan_in[1])   (the control clock
                           at 8 endpoints, TNS    gate's enable) at 569
                           -0.36 ns; hold         endpoints, TNS
                           -56.6 ps (ntf_data)    -5.69 ns; hold +5.3 ps
=========================  =====================  =====================

T9 is not routed. Its worst endpoint moved from the ports to the control
clock gate's enable, but 569 endpoints stay below zero after repair at
global routing, against T8's 8. Those paths have not been read yet; that
is the next step for the top. TNS is the repair table's endpoint sum.
Picture: ``runs/img/evpn_top_t9_grt.png``.

F5E: partitions after the routed ECO
====================================

Both partitions' final stages ran again through ``make final-LEVEL`` on the
flow of commit ``6277a6e`` (VT ECO, then the routed ECO above; six threads,
with three detailed routes sharing the machine). Detailed routing ended with
0 violations on both (``mac_bank`` in 7 rounds, ``resolve`` in 6). Flow's
final report (``judge_final``, extracted, SS; hold at FF):

============  ========  =========  =========  =========  ======
Level         Cells     Setup WNS  Setup TNS  Hold WNS   SLVT
============  ========  =========  =========  =========  ======
mac_bank      24,777    -27.3 ps   -459.9 ps  -12.0 ps   26.5 %
resolve       20,754    +3.2 ps    0          +5.0 ps    21.5 %
============  ========  =========  =========  =========  ======

``mac_bank``'s timing got worse through the ECO (before it: +0.3 ps and
-1.9 ps): each split clock leaf's new buffer hung below the leaf driver, on
the driver's output net, and clocked the pins it took up to 39 ps later at
the fast corner (``eco_clkbuf_52`` before ``cmp_data[128]``). The worst
setup path launches from such a register (``cmp_stored[155]``) into a
``u_decide`` clock gate's enable. The stage now hangs the new buffer on the
driver's input net, beside the driver, and stops if setup or hold get worse
than 10 ps and 5 ps below zero or the slack before (commits ``ad380cc``,
``cfb85a0``; not yet run).

Whole sign-off runs (signoff 1.6d, ``-j 4``; logs
``build/signoff_f5e_LEVEL.log``):

- ``resolve``: SIGNOFF FAIL, 24 checks pass. LVS, routing, DRC, grid,
  electrical, slack (setup +3.2 ps, hold +2.1 ps), clocks, bench, mutants,
  coverage, gatesim, IR and power (82.6 mW) pass; the three failures
  (routing, slack, clocks) are each 'nothing fails under the pending row':
  the rows for F3's misses were still in ``signoff/pending`` when the run
  began, and are removed. Record open (no row in ``runs/signoff.csv``).
  Mutant survivor: 1 (a reset stuck in ``u_result.rs_valid`` that shows only
  while the top is in reset, as before). A second whole run with the rows
  removed and ``--record`` (``-j 6``, ``--out build/signoff/resolve_rec``,
  log ``build/signoff_f5e_resolve_rec.log``): **SIGNOFF PASS resolve, 27
  checks pass**; not applicable: frozen, antenna, rebuilt, levels, goals,
  faults, record (14 figures written to ``runs/signoff.csv``). ``resolve``
  is the first level signed off. Its layout is that of ``make
  final-resolve`` on the flow of commit ``6277a6e``; the flow at HEAD has
  changed since, so a rebuild at HEAD needs its own run.
- ``mac_bank``: LVS, routing, grid, clocks (every clock pin within 60 ps at
  TT; F5: 78.3 ps at 2 pins), equiv, crossings, sdc, constrained,
  exceptions, bench and IR pass; electrical fails on slew at 4 pins, up to
  0.3952 ns at SS against 0.32 (``place4470/A``, ``u_decide/_5332_/A1``),
  nets that the new routing made longer, where the ECO runs no design repair
  after routing (the tie net of F5 is gone from the list); slack open at
  setup -27.3 ps (57 of 9,875 endpoints, 0.46 ns in all) and hold -5.6 ps at
  FF (2 endpoints, ``read_data[128]`` into ``cmp_data[128]``).

Own checks on F5E: ``make scan-sim-mac_bank scan-sim-resolve`` pass (2
chains each: 2,257 and 1,693 flops, inverting); ``slvt_share.py``: mac_bank
26.45 %, resolve 21.33 % (28 % cap met, 20 % base plan missed), evpn_top
14.02 % on T9 at global routing; ``channels.py`` on T9's floorplan: widest
channel 10.872 um (12 um limit).

Flat timing, F5E partitions with T9's top
=========================================

``scripts/timing/timing.py flat`` with the routed, extracted netlists of
F5E and T9's top at global routing (netlist and placement parasitics from
``5_1_grt.odb`` by ``scripts/timing/estimate.tcl``), all modes, SS and FF,
six sessions (``build/timing/flat_t9_summary.txt``):

============  =========  ==========  ========  ========
Run           Setup WNS  Setup TNS   Hold WNS  Hold TNS
============  =========  ==========  ========  ========
func SS       -35.8 ps   -1,970 ps   +11.7 ps  0
func FF       +144.1 ps  0           -5.6 ps   -52.8 ps
shift SS      +3,493 ps  0           -1.2 ps   -1.2 ps
shift FF      +3,982 ps  0           -5.6 ps   -52.8 ps
capture SS    +3,493 ps  0           -1.2 ps   -1.2 ps
capture FF    +3,982 ps  0           -5.6 ps   -52.8 ps
============  =========  ==========  ========  ========

Worst setup in func at SS: ``ctl_clk_en`` into the control clock gate; worst
hold: inside bank 3, ``read_data[128]`` into ``cmp_data[128]`` (the ECO
clock buffer of ``mac_bank``). On T3 the same script read -500.9 ps and
-723.8 ps.

What T9's misses are
====================

An STA session on T9's global routing (slow corner alone, global-route
parasitics, ``runs/scripts/diag/setup_diag.tcl``, not part of the flow) read
464 setup endpoints below zero, worst -44.9 ps: 330 are the intake
registers (``u_intake.skid_data``, ``u_intake.word``, ``u_intake.in_tag``)
loaded from ``u_hash.slot_valid``, 101 the notification queue's entries
loaded from ``u_notify/land_valid``, 30 ``ntf_data`` from ``ntf_ready``.
With the descriptor interface moved to the south end of the west edge, its
intake registers moved away from the hash stage in the band, so moving the
notification pins north traded one long control path for another. The
next floorplan needs both the intake and the notification registers near
the band; the field order puts the descriptor and the notification at the
two ends of the west edge.
