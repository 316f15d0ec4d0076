=====================================================================
Eighteenth pass: the hash stage's skid, the top's tree read again
=====================================================================

This pass began on a new machine with an empty build folder. Both
partitions were laid out again from synthesis with the RTL and flow of
4a8d8b8 (F17 and F17R), and the top was previewed on their clock-tree views
with the RTL before and after the hash stage's skid (T26P, T27P, T27Q).

Changes
=======

A skid in the hash stage (commit 396e9bc)
-----------------------------------------

The intake took a descriptor only when the hash stage was free, and the
hash stage was free only when the dispatch stage finished its descriptor,
so the dispatch stage's grants reached the intake's tag allocation and the
enable of its word gate within the cycle. On T26P's tree that path missed
by 301.4 ps at the gate's enable (``u_intake/_1848_/ENA``). The hash stage
now has a skid register of one entry and takes an item whenever the skid
is empty, so ``stage_free`` comes from a register. An item that meets a
held hash register waits in the skid, which refills the hash register
first. With no stall the skid is never used, and a descriptor still takes
15 cycles, 16 with an SA/DA bank clash.

One more descriptor may now wait between the intake and the dispatch
stage, so the BD learn-check queue holds four results instead of three. A
bound checker (``tb/learn_checks.sv``), bound into the dispatch stage by
``scripts/bank_slots.sh``, stops a run whose queue would overflow. Bound
at 0 entries in a scratch build, it stopped 11 of the 12 runs (the first at
1,466 ns of ``test=learn``: 0 held, check arriving 1, stage done 0); only
``test=workload``, in which no check waits, passed. A probe (not
committed) found at most one check waiting in any of the 12 runs.

``scripts/bank_slots.sh``: 12 runs pass, every bank with 0 waits and 0
forces. ``signoff run signoff/evpn_top.toml --only
lock,design,bench,mutants,coverage`` on 396e9bc's RTL:

.. code-block:: text

   PASS lock, design, bench (15 of 15), coverage, mutants
   figures: bench_desc_per_cycle=1.0 bench_latency_cycles=15.0
            lines_percent=99.169 branches_percent=97.988
            mutants_percent=93.333 control_mutants_percent=85.0

Survivors: 9 and 18 of the whole draw and 100 and 108 of the control draw
are the survivors 9, 18, 99 and 107 of earlier draws, renumbered. Survivor
92 is new: ``take`` stuck at 1 in the skid's load enable, which would
overwrite a full skid while the hash register is held. Stage 3 finishes a
descriptor in one cycle, or two with an SA/DA clash, unless a bank runs out
of credits, and the pacing keeps the credits from running out
(specification 5.2 and 5.5).
So the skid is full only in the second cycle of a clash, in which the hash
register moves on. A probe (not committed) over the bench's 12 runs found
the skid full in 12 cycles of ``test=backpressure``, never with the hash
register held. No test at the ports can reach the mutant, and it has no
test. No proof was run.

Flow
----

* The control clock gate's region lies on the site grid (2f3a551). Off the
  grid, T26P's detailed placement put the gate on a site that overhung the
  region by 22 nm, and stopped (DPL-0033).
* ``gate_place.tcl`` leaves a gate that the floorplan holds in a region
  (561fdcf). In T26P it moved the control clock gate 214.6 um from
  ``ctl_clk_en``, whose enable comes half a core period into the cycle.
* ``hold_fast.tcl`` puts a private chain of buffers ahead of each load that
  the level names before its hold repair (b3afc0e), and the top names
  ``core_up_ctl`` with eight. Below, T27S.
* ``hold_fast.tcl`` estimates the wire parasitics before it reads the SDC
  (a897304), since the port budgets take their reference register when the
  SDC is read. On T26P's tree, core_clk's reference read with no wire
  delays stood 9.2 ps ahead of the one read with them. The partitions'
  ECO and view scripts read the SDC before their parasitics too, and are
  unchanged.

Runs
====

==========  ==========  ===================================================
Run         Level       Result
==========  ==========  ===================================================
F17         mac_bank    ``make final-mac_bank`` from synthesis, RTL and
                        flow of 4a8d8b8, 9 threads: the figures of F16
                        and F16V at every step (after the tree +39.5 /
                        +10.0 ps; global route 0 overflow, 47.4 %,
                        +14.9 ps; detailed route 0 violations; Vt step
                        -18.8 to -2.1 ps, 31 swaps; hold ECO: sizing
                        repair to +5.4 ps (8 cells), 44 buffers, 123 nets
                        routed again; second round 39 buffers at 31
                        endpoints, 70 nets, 0 violations); final report
                        setup +5.8 ps, hold +5.4 ps, 54,238 cells, SLVT
                        22.8 %; its layout picture is byte for byte
                        F16V's. **SIGNOFF FAIL** on mutants alone: 26
                        checks pass (setup +5.8 ps, hold +4.7 ps, IR
                        0.19 % VDD and 0.21 % VSS), and its own draw
                        caught 23 of 30 (at least 85 %) and 17 of 20
F17R        resolve     ``make final-resolve`` from synthesis, RTL and flow
                        of 4a8d8b8, 6 threads: the figures of F16R at
                        every step (after the tree +48.3 / +9.9 ps; Vt
                        step 8 swaps to +2.9 ps; routed ECO -12.9 ps, then
                        +18.3 ps; hold ECO 1 buffer, 0 violations); final
                        report setup +18.3 ps, hold +7.6 ps, 20,645 cells,
                        SLVT 24.9 %; its layout picture is byte for byte
                        F16R's. **SIGNOFF PASS** (27 checks; setup
                        +18.3 ps, hold +7.1 ps); its record wrote the
                        figures of F16R's, unchanged in
                        ``runs/signoff.csv``
T26P        evpn_top    The top's RTL of 4a8d8b8 on F17's and F17R's
                        clock-tree views, 4 threads
                        (``runs/scripts/top_preview.sh``): stopped in
                        detailed placement (DPL-0033), then again from the
                        floorplan with the region on the grid
                        (``top_from_fp.sh``). The tree step's setup repair
                        stood at -157.9 ps after 1,090 iterations (TNS
                        about -51,600 ps, 698 endpoints, worst
                        ``u_intake/_1848_/ENA``) and was stopped; the tree
                        step again with hold repair alone
                        (``EVPN_CTS_REPAIR=hold``) read -351.4 ps
F17 views   both        the views of T26P and T27P: F17's and F17R's
                        clock-tree databases, one corner a session
T27P        evpn_top    RTL and flow of 396e9bc (the skid), the tree
                        step's repair hold alone
                        (``EVPN_CTS_REPAIR=hold``), 4 threads: after the
                        tree -150.5 ps, hold +9.9 ps (the tree step's
                        figures); the fast
                        corner's hold stage -173.7 to +10.0 ps
T27Q        evpn_top    T27P's placement, the tree step again with the
                        flow's setup repair and a897304's
                        ``hold_fast.tcl`` (``top_cts_only.sh``): after
                        the tree -118.8 ps, hold +9.9 ps; the fast
                        corner's hold stage -173.3 to +10.0 ps
T27S        evpn_top    T27Q's tree database before its hold stage, the
                        hold stage of b3afc0e (an ORFS ``run`` of
                        ``flow/lib/hold_fast.tcl``, ``CORNERS=fast``, 8
                        threads): eight buffers ahead of ``core_up_ctl``,
                        then the repair, -173.3 to +10.0 ps at FF
==========  ==========  ===================================================

The take path left the list of misses with the skid. On T27Q's database
after the fast corner's hold stage, read at SS alone
(``runs/scripts/diag/start_summary.tcl``), every setup miss starts at one
of four places:

==========================================  =========  ==========
Startpoint                                  Endpoints  Worst (ps)
==========================================  =========  ==========
``u_core_reset_sync`` output                555        -175.8
``ntf_ready``                               154        -50.7
``desc_valid``                              6          -115.4
``desc_data``                               2          -41.7
==========================================  =========  ==========

The core reset leaves its synchronizer through seven hold buffers
(``hold23162`` and on, BUFx2) and a resizer buffer, 238.6 ps at SS, which
the fast corner's hold stage put at the driver, ahead of the whole
fan-out. Its buffer tree and gate then take 601.4 ps to
``u_rob/back_data[75]``. The synchronizer's register is clocked at
938.6 ps, 40.1 ps after the reference register of the port budgets. Read
at FF alone before that stage (``runs/scripts/diag/reset_hold.tcl``), the
only hold miss from the synchronizer is ``core_up_ctl``, the control
domain's copy of the core reset, at -67.0 ps; every core load had 53.9 ps
or more. The stage mended that one load at the shared driver. With eight
buffers of its own ahead of ``core_up_ctl`` first (T27S), the repair left
the reset's other loads alone, and at SS the misses were:

==========================================  =========  ==========
Startpoint                                  Endpoints  Worst (ps)
==========================================  =========  ==========
``ntf_ready``                               186        -50.7
``desc_valid``                              6          -115.4
``desc_data``                               4          -41.7
==========================================  =========  ==========

The port paths lose to the derates on the top's clock latency. The
reference register of the input budgets reads 898.5 ps late, and
``u_intake/group_tag[2]`` 880.6 ps late and 773.3 ps early: 5 % each way on
about 850 ps, and the path reports no reconvergence credit (0.0 ps). The
register tree stands behind 17 delay buffers for the partitions, whose
clock pins the tree reaches at 526 to 674 ps (T27P), with their own
insertion delay behind them.

On T26P's tree the control registers (``u_regs``, ``u_install_fifo``)
stood at 1,047 to 1,214 ps against core_clk's median of about 860 ps. The
control clock gate sits under ``ctl_clk_en`` at the north edge, and two
clock wires of its tree read 192.3 ps and 167.8 ps at SS. The AXI inputs'
hold relation of the test modes then read -362.7 ps before the fast
corner's hold stage.

``signoff run signoff/mac_bank.toml -j 12 --record`` on F17
(build/signoff/mb19), the first whole run on the bank of the current RTL:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1814 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL mac_bank (not signed off): 26 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... setup_slack_ns=0.005825 hold_slack_ns=0.00465 timed_endpoints=57168 ...

The survivors are 3 and 20 (``mac_bank_compare.sv``, the source-way
compares of ``source_latest`` and ``bypass``), 4 and 18
(``mac_bank_events.sv``, the second write into the event FIFO's slots), 10
and 15 (``mac_bank_decide.sv``, ``old_source``) and 24
(``mac_bank_queue.sv``, ``push``), and in the control draw 96
(``mac_bank_write_buffer.sv``, ``push_slot``), 107 (the walker's
``prefetch`` term) and 110 (the queue's count). The bench reaches the bank
only through the top's ports. None of them has a test yet. The run's
figures went into ``runs/signoff.csv`` with ``--record``, in place of
F6H's. ``resolve``'s run on F17R (build/signoff/rs19) caught 29 of 30 and
20 of 20.

Not run this pass: the top past its tree, flat timing, ``scan-sim``,
``xcheck``, the own checks and the 1.116 GHz timing ECO. ``.ci/run`` was
not run whole on the skid's RTL.
