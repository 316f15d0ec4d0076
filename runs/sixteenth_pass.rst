=====================================================================
Sixteenth pass: walker reads paid once, mac_bank without the reroute
=====================================================================

Changes
=======

Walker reads paid once (commit 56d1821)
---------------------------------------

Under write-heavy traffic a bank's walker fell behind its ticks and dropped
them, so a pass took more than 7 windows and a MAC's move window went wrong.
Two free cycles were counted as paid that the walker never got.
``top_pace`` paid a walker read in a free dispatch cycle while the same
cycle also paid the write arriving in it, and ``mac_bank_issue`` kept the
walker from reading in a cycle in which a decision entered the empty write
buffer, a cycle that the write cannot use. A read is now paid only when no
write is owed, the arriving one included, and the walker reads whenever the
write buffer is empty. Specification 5.5, 6.9 and 6.10 state the rules.

The new check in ``test=aging`` (``walker_under_learns``, commit 2e7a35c)
moves one entry in every fourth set of one bank, learns new local MACs
into that bank in every cycle for eight windows at an ``AGE_PERIOD`` of 12
with aging disabled, and moves the entries again once the window number has
come round. Verilator:

.. code-block:: text

   RTL of 144929c:  ERROR: walker under learns, bank 1 set 20: move eight windows on
                    gave event 2, move count 2  (28 errors)  BENCH FAIL
   RTL of 2e7a35c:  BENCH PASS

On a scratch bench, ticks dropped by bank 0's walker fell from 203 of 464
to 0 of 686 (learns with aging off at 12) and from 433 of 1,274 to 0 of
2,667 (learns with aging on at 16). ``make bank-slots`` passes on the new
RTL, and the largest write-buffer fill over the twelve runs stays 11.

A second new check (``walkers_in_step``, in ``reset_core`` and
``reset_both``, commit e6e62db) learns one entry into the same set of every
bank after a core reset and asks that the four age-outs come within one
period. It catches mutant 90 (the walker's owed count reset).

Port rate under aging (commits f0d24df, dd15642)
------------------------------------------------

``test=aging_rate`` takes ``+fill`` (banks filled with six local entries a
set), ``+da_bank`` and ``+sa_bank``. On 2e7a35c a visit that writes all six
ways costs the port 13.0 cycles a tick, and 8.0 when no visit writes, with
every DA in bank 0. Specification 6.9 gives the table: 0.99 descriptors per
cycle from an ``AGE_PERIOD`` of 1344 up in the worst case. At 16 such a bank
gets 12.2 free cycles a tick and its walker drops ticks; from 20 it gets 13.

Flow
----

* Ties are parted by ``repair_tie_fanout`` ahead of global routing
  (``grt_pre.tcl``): mac_bank 1 tie of 68 loads became 68, resolve 65 ties
  became 152.
* mac_bank leaves the routed ECO, whose full reroute lost 64.8 ps in F13.
  Its hold ECO gains a setup repair (sizing and buffering, functional mode,
  15 ps margin) with the changed nets routed incrementally, and the plain
  global route that stopped F13's hold ECO runs only after the top's clock
  ECO. The setup repair needs the wire resistance set first (RSZ-0089 in
  F14, commit 026fb9c). On F14R's routed database, outside the flow, it took
  resolve from -22.8 ps to +15.1 ps with 2 buffers and 11 resizes.
* SRAM clock wires are cut into spans of at most 40 um with repeaters
  (``cts_post.tcl``). F13's SRAM clock pins read up to 95.7 ps at TT on
  the routed parasitics, against sign-off's 60 ps.

Runs
====

==========  ==========  ===================================================
Run         Level       Result
==========  ==========  ===================================================
F14         mac_bank    F13's placement, flow of 9c867b4, 9 threads: after
                        the tree +0.5 / +9.9 ps; global route 0 overflow
                        (49.7 %), +12.5 ps; detailed route 0 violations;
                        Vt step -28.1 ps (TNS -137.4 to -47.1), hold
                        -4.8 ps; the hold ECO stopped on RSZ-0089. Its
                        checkout then took the new RTL, and the stamps
                        removed its results
F14R        resolve     flow of 9c867b4, 6 threads, from F13R's placement:
                        global route +23.6 ps; Vt step -22.8 to +4.2 ps;
                        routed ECO -23.0 ps, slew swaps +8.6 ps; hold ECO 2
                        buffers, 7 routing violations left around one net
                        in ``u_df/u_local_weight``'s adder tree, after a
                        pin without access point (DRT-1231) at
                        ``u_df/peer_operand1[3][0]``; final report
                        +8.6 ps, hold +6.3 ps
T25P        evpn_top    a232ab8's top RTL on F14's and F14R's clock-tree
                        views, with the trial ``gate_place.tcl`` as its
                        pre-tree step (84 gates moved to their registers'
                        centre, 55 given ICGx4): placed -3.9 ps; after the
                        tree -150.0 ps, hold -215.3 ps at SS; the fast
                        corner's hold repair (-362.0 to +9.9 ps) left SS
                        setup at -395.2 ps (``u_counters/counts``). The
                        intake gate's enable met (+49.4 ps), against
                        -231.9 ps in T24P
F15         mac_bank    ``make final-mac_bank`` from synthesis, RTL of
                        2e7a35c (equal at HEAD), flow of 026fb9c, 9
                        threads: after the tree +39.5 / +10.0 ps, three
                        SRAM clock repeaters; global route 0 overflow
                        (47.4 %), +14.9 ps; detailed route 0 violations;
                        Vt step -18.8 ps (TNS -139.5) to -11.9 ps (TNS
                        -17.4), hold -3.6 ps, SLVT 22.8 %; hold ECO: the
                        design repair 0 cells, the setup repair +6.4 ps in
                        ``func`` (13 buffers, 143 resizes), hold -6.5 ps
                        after a first round of 25 buffers; its incremental
                        route of 454 nets began at 4,115 violations and
                        ended at 0; final report -45.3 ps (TNS -813.8),
                        hold -17.3 ps, 54,193 cells, SLVT 22.9 %
==========  ==========  ===================================================

The top keeps its flow unchanged. The trial script stays in
``runs/scripts/diag/gate_place.tcl``.

F14R's seven violations stood through the hold ECO's two routes of the
nets that they name. A trial stage (``runs/scripts/diag/drc_clear.tcl``,
not in the flow) destroyed the wires of the 273 signal nets on the cells
within 3 um of them and of the DRT-1231 cell's nets, and routed again on
F14R's filled database: 157 violations were left, so the layout of F14R
keeps its seven. F12, whose layout this pass replaced in the build
folder, was resolve's last clean route; its RTL is the current one, but
the ties before global routing changed its route.

``signoff run signoff/resolve.toml --only
slack,clocks,electrical,routing,parasitics`` on F14R (build/signoff/rs17):

.. code-block:: text

   PASS  routing      6 of 6 items passed
   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 27 pins over; worst u_context/_09935_/A 0.3381 ns (at most 0.32)
           fail slew/func/FF: 41 pins over; worst u_context/_09935_/A 0.3597 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   figures: setup_slack_ns=0.008589 hold_slack_ns=0.005296

F15's hold ECO shows the cost of a setup repair on a routed block. Every
resized cell changes its pins' shapes, the router's first pass over the
ECO found 4,115 violations, and the nets routed again came out slower
than the old routes on which the repair had read +6.4 ps:

==============================  =========  =========
F15, func at SS                 Setup WNS  Hold WNS
==============================  =========  =========
First route                     -18.8 ps   -3.6 ps
After the Vt swaps              -11.9 ps   -3.6 ps
Setup repair, old routes        +6.4 ps    -6.5 ps
Final report, routed again      -45.3 ps   -17.3 ps
==============================  =========  =========

``signoff run signoff/mac_bank.toml --only
slack,clocks,electrical,routing,parasitics`` on F15 (build/signoff/mb17)
passed parasitics and electrical (19 of 19) and failed slack: setup/func/SS
-0.045255 ns at 57 of 18,881 endpoints (total -0.8138 ns; worst
``u_compare/cmp_match[3]`` to ``u_decide/_14402_/ENA``), hold/func/TT
-0.005 ns at 2 endpoints and hold/func/FF -0.0203 ns at 12 endpoints (worst
``u_issue`` read data bit 126 to ``u_compare/cmp_data[126]``), the same in
``shift`` and ``capture``. Its clocks and routing results were not read
before the session ended, and the machine that held the build was
replaced before the next pass.

Not run this pass: the top's layout past its tree, flat timing,
``scan-sim``, ``xcheck``, the own checks and the 1.116 GHz timing ECO.
