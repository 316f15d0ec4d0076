=====================================================================
Fourteenth pass: the walker told of aging, runs F11, F12 and T23P
=====================================================================

Where the thirteenth pass stopped
=================================

No layout of the current design was signed off. ``resolve`` F10 had failed
sign-off on clock-pin slew (80.9 ps at TT against 60, the far
``rs_data[35..39]`` group), signal slew at FF (326.2 ps against 320, 19
pins in ``u_context``) and the record (latency 15 against 16). ``mac_bank``
F10P's final stage had been cut. The top had been laid out only through
its clock tree (T21P, T22P). One fault found by a probe was not mended:
with aging disabled a walker still asked for a grant after every visit.

Changes
=======

Walker and aging enable (commit ee17de5)
----------------------------------------

``mac_bank`` gets an ``age_enable`` input, ``CTRL`` bit 3 from the top,
registered at the bank's port. With it low the walker asks for no grant,
drops a request it has made, and starts a window visit as soon as it moves
to the next set, so ticks counted during a long visit are worked off back
to back. A grant already on its way is kept and spent on one more aging
visit. The top charges every bank one window visit at every tick while
aging is disabled.

Test: ``test=aging`` now also runs ``walker_under_reads`` on every bank at
``AGE_PERIOD`` 8 with aging disabled (one descriptor a cycle to the bank for
eight windows, then a fifth move). On the RTL of commit 7303c88 it fails:

.. code-block:: text

   ERROR: move after eight windows of reads of bank 0: event 3 with move count 5 and frozen 1, expected event 2 with move count 1
   ERROR: move after eight windows of reads of bank 1: event 3 with move count 5 and frozen 1, expected event 2 with move count 1
   BENCH FAIL

On the RTL of ee17de5 it passes, as do the other eleven runs of the bench
(Verilator; workload 0.9987 descriptors a cycle, latency 15).

Pacing charge from a register, scan outputs (commit b560a16)
-----------------------------------------------------------

``top_pace`` registers each bank's aging-visit and window-visit charge
before it counts, one cycle after the grant or tick. In T22P the grant
reached the pacing adders 618 ps into the cycle, 160 ps of it wire from
bank 3's ``age_req``, and the counters missed by 65 ps placed. Section 5.5
of the specification gives the new counting delays and why no bound moves:
the writes that stop the port count descriptors and installs as they are
taken, and the walker bounds its own writes, so a visit counted a cycle
late only makes the port pause a cycle later for the walker's reads. The
bench's 12 runs pass on this RTL.

``constraints/evpn_top.sdc`` times ``scan_out`` over the 10 ns scan period
in ``func`` and in the flow's merged mode, as ``scan_in`` already was. The
pins carry no function in ``func``: the RTL ties them low, and sign-off's
equivalence check, which holds ``scan_en`` and ``test_mode`` at 0, lists
the scan ports as inserted. T22P's worst endpoints were these pins (-193.0
ps over one core period).

Routed ECO rules (commit a3baf05)
---------------------------------

Two rules of ``flow/lib/eco_route.tcl`` answer F10's sign-off misses.

* A register clock pin over the slew bound whose leaf driver stands far off
  moves to the nearest leaf of the same tree (``leaf_part::reattach``): the
  leaves' drivers, followed up through buffers, reach the same net that
  neither the tree builder nor an ECO named. The new driver must be at most
  half as far and within 30 um. Run on F10's final database as a dry run
  (``runs/scripts/diag/reattach_dry.tcl``), it moved ``rs_data[35,36,38]``
  from a part buffer 70 to 80 um away to ``clknet_leaf_9_clk_regs`` 12 to
  17 um away, and ``rs_data[39]`` from 37.5 um to 10.9 um. A first version
  that followed the buffers up to the clock port would have moved
  ``rs_data[39]`` to a leaf of the gated trunk.
* A signal net whose load slew stays over 260 ps after the design repair on
  the routed parasitics gets a twin of its combinational driver at the
  centre of its farther half of loads. F10's ``u_context/_02472_`` is an
  INVx13 (SLVT, the largest inverter) driving 78 select loads; it read
  291.7 ps at the far loads on F10's first route (the flow's extraction of
  ``5_route.odb``), which the repair left, and 316.1 ps on the final
  database in the flow's extraction, where sign-off read 316.1 ps at SS and
  326.2 ps at FF.

Top clock tree: target, budgets, domains (commits fa8929c to 2cfda09)
----------------------------------------------------------------------

Four faults of the top's tree balance (``flow/lib/tree_trim.tcl``,
``flow/lib/cts_post.tcl``) were found in the preview T23P, one run of its
clock-tree stage each. The partitions do not reach any of the changed code
paths: the new target applies only at a level with partitions, and the SDC
is read again only where the level sets ``EVPN_SDC_AFTER_TRIM``.

* Target. Every element was balanced against the median clock arrival of
  all registers, which the top's register tree sets: some 10,000 registers
  behind the 27 to 29 delay buffers that the tree builder put in for the
  partitions' insertion delay. The partitions then gained four to eight
  buffers each, and the registers were clocked at a median of 1,054 ps at
  SS (T21P). At a level with partitions the target is now the latest of
  the partitions' and the ungated register tree roots' arrivals with the
  delay buffers right ahead of their pins taken out (fa8929c, ad1ecb1). A
  first run took the control clock's register tree, which stands behind
  the control clock gate, for such a root (2,039.6 ps), set the target
  there and put in 5,334 delay buffers (setup -542.9 ps); register trees
  behind a gate now set no target, and a target 450 ps or more from the
  median stops the stage (f1bf464). In T23P the target is 972.0 ps, set by
  ``u_resolve`` (median 1,073.3 ps before the trim).
* Budgets read before the trim. ``cts_post.tcl`` read the SDC, whose port
  budgets count from the registers' mean arrival, before ``tree_trim``
  moved the control clock gate up the tree by about 1,000 ps; the AXI
  inputs then read -611.2 ps at ``u_regs/axi_awready``. The top now reads
  its SDC again after the trim (5f5df65). A run in between that left the
  control gate where the tree builder put it (c1344c2, taken back in
  5f5df65) missed hold at the gate's enable by 795.6 ps and took 8,342
  hold buffers.
* Domains. A leaf or gate moved up the tree searched every net below the
  clock port, so the control registers' leaves, late behind the control
  clock gate, were put on nets of the core register tree ahead of that
  gate and clocked on every core edge: T23P's
  ``clkbuf_3_5__f_ctl_clk_regs`` (setup -694.6 ps at ``axi_bvalid``), and
  T21P's ``clkbuf_3_7_0_ctl_clk_regs`` the same way. A moved pin now taps
  only nets below the head of its own domain (2cfda09). Every top
  database made before this commit may carry such a move; none of them
  stands for the current design.

Flow settings (commit ee17de5)
------------------------------

``mac_bank`` runs on nine threads (``THREADS_mac_bank`` in
``flow/flow.mk``), since its detailed route took 2 h 11 min on six in
F10P, and the other levels on six. Its repairs up to global route aim 50 ps
above the clock (``SETUP_SLACK_MARGIN``), since F10P lost 47.6 ps of setup
from global route (+9.3 ps) to the routed database (-38.3 ps).

Runs
====

==========  ==========  ===================================================
Run         Level       Result
==========  ==========  ===================================================
F12         resolve     ``make final-resolve`` from synthesis in a clean
                        clone of a3baf05 (6 threads; the package's
                        parameters had changed since F10, so the level was
                        synthesized again): global route without overflow
                        (33.3 %), +29.7 ps; detailed route 59 min, 0
                        violations; final stage: the routed ECO moved four
                        clock pins to ``clknet_leaf_9_clk_regs`` (12.1 to
                        17.1 um from its driver, from 65.8 to 75.3 um) and
                        gave four slow nets a driver twin (291.7, 265.4,
                        260.6 and 260.3 ps), 0 clock pins over 60 ps after
                        its route (worst 49.0 ps); flow's final report
                        setup +18.3 ps, hold +7.6 ps, 20,645 cells, SLVT
                        24.9 %
F11         mac_bank    ``make final-mac_bank`` from synthesis in a clean
                        clone of a3baf05 (9 threads, setup margin 50 ps):
                        global route without overflow (47.4 %), -21.0 ps
                        after the repair (+13.4 ps before its hold
                        buffers); detailed route 1 h 51 min, 0 violations;
                        the final stage's Vt step read setup -26.1 ps and
                        hold -28.6 ps on the routed parasitics, and its
                        routed ECO stopped: 47 clock pins over 60 ps at SS
                        in 11 leaves, up to 91.5 ps at
                        ``u_decide/old_entry[115]``. The final stage was
                        started again on a3baf05 with 61cabee's setting
                        (a branch of the run's clone)
T23P        evpn_top    preview through the clock tree on views from F11's
                        and F12's clock-tree databases (4 threads), five
                        runs of the tree stage on one placement, the last
                        on 2cfda09
==========  ==========  ===================================================

T23P placed with ideal clocks (``runs/scripts/diag/module_worst.tcl``, SS,
placement parasitics) reads -3.1 ps: ``u_intake/ready_q`` -3.1 ps,
``u_pace`` -0.9 ps, ``desc_ready`` -0.8 ps; T22P had read -193.0 ps
(``scan_out``) and -65.0 ps (``u_pace``). After its tree (fifth run):

.. code-block:: text

   tree_trim: target arrival 972.0 ps (median 1073.3 ps)
   tree_trim: one delay buffer 20.6 ps; 164 removed, 202 added
   repair_timing (setup, SS):  final WNS -128.778 ps, 107 buffers
   repair_timing (hold):       5096 hold buffers, WNS +10.0 ps
   hold_fast (FF alone):       1467 hold buffers, WNS +10.0 ps
   worst slack max -128.8, min +9.6

Read again with the SDC on the tree database (``runs/scripts/diag``,
SS): -176.6 ps at ``u_rob/back_data[77]``; of the 43 worst endpoints 24
are in ``u_rob``, 7 in ``u_notify``, 7 in ``u_intake``, and the reset
inputs of ``u_resolve`` and ``u_bank3`` miss by 113.3 and 96.9 ps. The
descriptor path shows the cost of the tree's length: ``desc_valid`` is
budgeted 360 ps from the registers' mean arrival (972 ps), its 510 ps of
logic and wire reach ``u_intake/tail_lap`` at 1,842.8 ps, and the capture
clock, derated early by 5 % over 846 ps of tree (17 and 11 delay buffers
of the tree builder's on the register side), is required at 1,729.5 ps:
-113.3 ps. The partitions' clock pins are reached at about 600 ps and
their registers some 340 ps later, so the top's registers cannot come
much earlier than about 950 ps while the partitions hang on a trunk of
their own; every port path and every path between the top and a
partition loses about 5 % of that to OCV on each side.

``resolve``'s sign-off run on F12
=================================

``signoff run signoff/resolve.toml -j 6 --record`` in a clone of commit
b45aad5 at ``/work`` (so that the lock compares) holding F12's build, with
the synthesis netlist copied in as ``build/resolve/synth.v`` (``make
final-resolve`` does not write it). A first run with F10's rows still in
``signoff/pending`` failed ``electrical`` on "nothing fails under the
pending row resolve:electrical: remove the row" and was stopped; the rows
were taken out (b45aad5) and the whole run made again:

.. code-block:: text

   PASS  clocks       15 of 15 items passed
           slew/func/TT 45.943 ps (at most 60); port skew 0.0336 ns at SS (at most 0.04665)
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  ir           drop/VDD 0.25171 %, drop/VSS 0.23643 % (at most 1)
   PASS  mutants      29 of 30 (96.667 %), control 20 of 20
   figures: bench_desc_per_cycle=0.9987 bench_latency_cycles=15 synth_cells=18882
     cell_area_um2=3102.1 power_mw=82.831 setup_slack_ns=0.018257 hold_slack_ns=0.007141
   SIGNOFF PASS resolve: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run wrote its figures to ``runs/signoff.csv`` (``--record``), which
had held the ninth pass's. F12's layout was made on the flow of a3baf05;
HEAD's flow differs for ``resolve`` in code paths that a level without
partitions does not reach (``tree_trim``'s target, the SDC read after the
trim) and in the routed ECO's leaf limit, which stays at its default of 10
for ``resolve``, so ``make`` at HEAD redoes the level's clock tree and
final stage from their changed files with the same settings.

``mac_bank`` F11's final stage
==============================

Started again on a3baf05 with the leaf limit of commit 61cabee (a
branch of the run's clone, not in the repository, so that the earlier
stages kept their stamps). The Vt step read setup -26.1 ps (TNS -267.8 ps) and hold -28.6
ps on the routed parasitics and left setup at -26.2 ps. The routed ECO:

.. code-block:: text

   eco_route: slow net net8 (618.9 ps) left: driver u_decide/_14141__9 is a register or has several outputs
   eco_route: 67 tie cells, 12 driver twins for slow nets, 32 hold buffers, 9 clock pins moved to a nearer leaf, 9 clock leaves split
   eco_route: 0 routing violations left
   eco_route: after: setup WNS -92.7 ps, hold WNS -68.6 ps, 1 slew misses
   eco_route: after: 16 clock pins over 60.0 ps, worst 74.6 ps

Every net routed again lost 66 ps of setup and 40 ps of hold on this
layout, where F10 of ``resolve`` lost 16 ps of setup and F12 gained. The
stage's later steps (slew swaps, hold ECO, final report) were still running
when this was written; no sign-off run was made. The level needs a new
run from its clock tree: the tree builder left register clock pins 50 to
75 um from their leaf drivers in ``u_decide`` and ``u_write_buffer``, a
register drives a net of 618.9 ps slew that no rule of the routed ECO
serves, and setup read -21.0 ps at global route even with the 50 ps
margin, after its hold buffers (+13.4 ps before them).

CI and mutants
==============

``make test`` in a fresh clone of commit 9aa2ce7 with an empty HOME: 13
passed, 0 failed, 25 min 8 s, beside F11's final stage. Coverage 99.083 %
of lines and 97.955 % of branches (the bank queue uncovered, as before).
Mutants 27 of 30 (90 %) and 17 of 20 (85 %). Survivors 8, 13, 99 and 107
are those of the thirteenth pass. New:

* 19, ``enable && busy`` stuck at 1 in the walker's ``prefetch``. With
  aging disabled the walker then asks for a grant during a visit while
  it is behind; the top gives none, charges the same window visits, and
  the walker drops the request when it moves on, which it does at the end
  of that visit since its owed count is not zero. Read so, the mutant
  differs at the ports only where ``CTRL`` bit 3 is set again while such a
  request stands. No test drives that.
* 90, the walker's owed count reset to 4 instead of 0: after a reset each
  walker makes four visits at once, so its set phase runs four ticks
  ahead. The bench's aging checks allow a tick or two of slack and do not
  pin the phase after a reset. No test yet.

Not done in this pass
=====================

The top's layout and sign-off (the tree's length, above), ``mac_bank``'s
new run, flat timing, ``scan-sim``, ``xcheck`` and the own checks on the
current design, tests for survivors 19 and 90 and the model's victim
guess, and the 1.116 GHz timing ECO.
