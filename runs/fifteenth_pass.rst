================================================================
Fifteenth pass: writes counted as they happen, runs F13 and T24P
================================================================

Changes
=======

Port pacing counts the writes that happen (commits 5323d9a, a232ab8)
--------------------------------------------------------------------

The pacing charged a write for every local SA while learning was enabled
and paid it back only in a free dispatch cycle; a learn that hits with the
same attachment and a fresh age writes nothing, so a stream of known local
hosts ran at half rate. Aging visits were charged six writes at the grant
whatever they wrote.

``mac_bank`` has a new output ``rsp_write`` (its decision register's write
flag). ``top_pace`` now keeps open charges (one per local SA from the cycle
after it is taken, one per install), each settled once: by the dispatch
stage when it sends the SA as a lookup (``sa_void``) or by the learn's or
install's response. A response with ``rsp_write`` adds a write owed, of any
operation, walker included; visits are charged their reads alone. The stop
count is 12 (``PACE_LIMIT + 2``): a charge is counted for eleven cycles, so
a write-free stream keeps ten open and one arriving. Built with a stop
count of 10, the stream ran at 0.846 per cycle. Specification 5.5 gives
the charges, 5.3 the sustained event rate, 6.9 the port rate under aging.

Test (``test=learn``, ``known_host_stream``), Verilator:

.. code-block:: text

   RTL of 4338e65:  known_host_stream: 1 hosts of bank 1, 4000 descriptors over 7990 cycles, 0.5006 per cycle
                    known_host_stream: 16 hosts of bank 0, 2000 descriptors over 3992 cycles, 0.5010 per cycle
                    BENCH FAIL
   RTL of 5323d9a:  known_host_stream: 1 hosts of bank 1, 4000 descriptors over 4000 cycles, 1.0000 per cycle
                    known_host_stream: 16 hosts of bank 0, 2000 descriptors over 2000 cycles, 1.0000 per cycle
                    BENCH PASS

The twelve bench runs pass on a232ab8 (workload 1.0000 descriptors a
cycle, latency 15). ``test=aging_rate`` (not in the CI list), one run each,
a232ab8: ``AGE_PERIOD`` 65536 0.9999, 4096 0.9981, 1024 0.9929, 256
0.9709, 64 0.8838, 16 0.5349 descriptors per cycle.

Bank-slot check (commit 0583a74)
--------------------------------

``tb/bank_slots.sv`` is bound into every bank's read-slot stage by
``scripts/bank_slots.sh`` (``make bank-slots``, a CI step) and fails on a
request waiting in a bank queue or a cycle taken by a full write buffer.
On 0583a74 the twelve runs pass with no wait and no forced write. With the
stop count raised to 40 it fails ``learn`` (bank 3: 158 waits, 165 forces)
and ``conflict`` (bank 0: 30 and 30). A first version inside the bench
broke sign-off's ``design`` check (the bench reached into the banks) and
the mutant runs; it was moved out.

Clock gate clones (commit 0583a74)
----------------------------------

This machine's OpenROAD (26Q2) clones clock gates in
``clock_tree_synthesis``. In T24P the clone of the control clock gate came
without a clock and stopped ``scan_stitch``; connected, its loads would
leave ``ctl_clk`` (the SDC defines it on the gate's output) and the AXI
registers read -585 ps. ``cts_post.tcl`` now takes every clone out and
puts its loads back on the gate with the same enable. The clock-tree stamp
now counts ``cts_pre.tcl`` and ``cts_post.tcl`` (d69dc6b).

Runs
====

==========  ==========  ===================================================
Run         Level       Result
==========  ==========  ===================================================
F13         mac_bank    ``make final-mac_bank`` from synthesis, RTL of
                        5323d9a (``mac_bank`` equal at HEAD), 9 threads,
                        leaf split at 50 ps after the tree: placed -0.3 ps
                        (ideal clocks); after the tree +0.5 / +9.9 ps,
                        one leaf split; global route 0 overflow (49.8 %),
                        +9.8 ps; detailed route 0 violations; Vt step
                        -20.7 ps (TNS -124.5) and hold +1.3 ps on the
                        routed parasitics; routed ECO (67 ties, 12 driver
                        twins, 1 hold buffer, every net routed again, 0
                        violations, 0 clock pins over 60 ps, worst 54.2)
                        -85.5 ps; slew swaps -34.2 ps, hold -0.8 ps; the
                        hold ECO's edit step stopped on an OpenROAD error
                        (``vector::_M_range_check``). Not signed off
F13R        resolve     ``make final-resolve`` from synthesis, RTL of
                        resolve unchanged since ee17de5, 6 threads: the
                        same figures as F12 (20,645 cells, setup +18.3 ps,
                        hold +7.6 ps, SLVT 24.9 %); F12's sign-off stands
T24P        evpn_top    preview on F13's and F13R's clock-tree views,
                        4 threads: placed -3.0 ps (5323d9a), -3.9 ps
                        (a232ab8); after the tree (clones taken out)
                        -231.9 ps at the enable of ``u_intake``'s word
                        gate, -94.9 ps at ``u_intake/group_tag``; with the
                        intake word register ungated (``EVPN_UNGATED`` of
                        a trial, not committed) placed -15.0 ps and after
                        the tree -120.3 ps at ``u_intake/group_tag[3]``
==========  ==========  ===================================================

In T24P the tree builder put 24 delay buffers in series on the register
tree (``delaybuf_185`` to ``_203``), so the top's registers are clocked at
about 900 ps; ``tree_trim``'s target was 898.5 ps (median 954.4 ps), and
825.0 ps in the trial. The enable of ``u_intake``'s word gate comes 577 ps
after ``u_dispatch/stage_valid`` through the intake's take logic.

CI and mutants
==============

``signoff run --only lock,design,bench,mutants,coverage`` on 0583a74's
RTL: all five pass; mutants 28 of 30 (93.3 %, 2 others equivalent) and 17
of 20 (85 %). Survivors: 9 (bank queue read pointer), 18 (walker
``prefetch`` enable term), 90 (walker owed reset), 99 (age operation on an
invalid way), 107 (a high bit of a walker-read count). The whole of
``make test`` was not run in a fresh clone this pass.
