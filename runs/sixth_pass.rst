=====================================================================
Sixth pass: mac_bank signed off (F6H), T10 routed and signed off whole
=====================================================================

This pass closed the last hold miss of ``mac_bank`` by a hold ECO on its
routed database (run F6H), signed ``mac_bank`` and ``resolve`` off into the
folders that the top's ``levels`` check reads, and took the top's T10 through
detailed routing, fill and GDS to its whole sign-off run. Figures are from
the logs named; commits are those of the changes.

mac_bank F6H: hold ECO on F6
============================

F6's whole sign-off run (fifth pass) was SIGNOFF OPEN on hold alone: -11.9
ps at FF at two endpoints, both scan links (``u_write_buffer/pending_data[107]``
QN straight into the SI pin of ``pending_data[113]``), behind a clock leaf
that the routed ECO had split. A swap cannot add delay on a link with no
cell on it, so the final stage now ends with a hold ECO
(``flow/lib/eco_hold.tcl``, commit ``2bfe4b4``): each endpoint under 6 ps
of hold at a loaded corner, with at least 100 ps of setup slack, gets a
BUFx2 (RVT) ahead of its pin, one more each round while it stays under
(at most four); only the new cells are placed, and only the nets whose pins
changed lose their wires and are routed again (incremental global route,
then the detailed router over the routing that stands). It runs in two
sessions, since extraction drops the router's patches from the database
that it reads: one extracts and lists the endpoints, the other edits and
routes.

F6H (``runs/scripts/run_f6h.sh``, then ``runs/scripts/f6h_finish.sh``) is
F6's final stage from its database after the slew swaps, on the flow of
commit ``2bfe4b4``:

==========================  ===========  ==========  ==========================
Step                        Setup WNS    Hold WNS    Edits
==========================  ===========  ==========  ==========================
F6 after the slew swaps     +0.7 ps      -9.6 ps     \-
timing ECO (hold pass)      +0.7 ps      -3.2 ps     1 cell slowed
hold ECO, listed            +0.7 ps      -3.2 ps     10 endpoints under 6 ps
hold ECO, one round         +0.7 ps      +6.2 ps     10 buffers, 20 nets
hold ECO, detailed route    \-           \-          0 violations
==========================  ===========  ==========  ==========================

Figures are the flow's (slow and fast corners loaded, extracted parasitics;
the new nets unannotated until the final report). Nine of the ten
endpoints are scan inputs, one an SRAM write-data pin
(``g_way[4].u_ram/u_ram/wd_in[107]``). The detailed router took about
45 minutes on four threads for the 20 nets, most of it in its first two
passes over the whole die; it ended with 0 violations. Final judge
(``build/mac_bank/reports/judge_final.txt``): 24,787 cells, SLVT 26.6 %.

Whole sign-off run (``signoff run signoff/mac_bank.toml -j 4 --record``,
log ``build/signoff_mac_bank_f6h.log``, out ``build/signoff/mac_bank``;
configuration and pending rows as at ``2bfe4b4`` less the two rows of
``mac_bank``): **SIGNOFF PASS**, 27 checks pass, 84 minutes.

==============================  ==========================================
Figure                          F6H
==============================  ==========================================
setup, func SS                  +0.7 ps (``cmp_stored[191]`` into
                                ``decided_valid``)
hold, func FF                   +3.9 ps (``pending_data[76]`` into the scan
                                input of ``cmp_stored[619]``)
hold, func TT                   +11.7 ps
port skew, SS                   20.7 ps against 46.65 ps
clock-pin slew, TT              51.1 ps against 60 ps
IR drop                         0.20 % VDD, 0.28 % VSS
power                           70.3 mW
==============================  ==========================================

The record is in ``runs/signoff.csv`` (14 figures). F6's files are kept in
``build/mac_bank/f6``.

resolve, signed again
=====================

The top's ``levels`` check reads each partition's report in its default
folder, where ``resolve``'s was an older failing run; the signed-off F5E
run had gone to ``build/signoff/resolve_rec``. The same layout was signed
again into the default folder (``signoff run signoff/resolve.toml -j 3
--record``, log ``build/signoff_resolve_s7.log``): SIGNOFF PASS, 27 checks
pass, the same 14 figures (setup +3.2 ps, hold +2.1 ps, power 82.6 mW).
``resolve`` is F5E, on the flow of commit ``6277a6e``; HEAD's flow would
build it again from synthesis, which was not run.

Top T10, routed
===============

T10's global routing (fifth pass) was routed in detail from its database by
``runs/scripts/run_top10_route.sh`` (eight threads; the same snapshot of the
partitions' views, F5E's with the tapped LEFs), then filled, reported and
written to GDS, and merged with the partitions' final layouts by
``runs/scripts/top10_finish.sh`` (``mac_bank`` F6H, ``resolve`` F5E; the
``mac_bank`` LEF that T10 was made with is byte for byte the one written
from F6 and F6H).

=====================  ===================  ===================
Step                   T8                   T10
=====================  ===================  ===================
detailed route         4 h 11 min, 6        2 h 34 min, 8
                       threads              threads
first pass violations  28,840               23,373
after passes 1, 2, 3   5,430, 4,505, 192    3,755, 2,509, 67
final violations       0                    0
wire length            \-                   709,542 um
antenna (router)       \-                   0 pin, 0 net
=====================  ===================  ===================

Read on T10's final database and SPEF in one session of the slow corner
(``runs/scripts/diag/routed_elec.tcl``, a diagnostic ahead of the sign-off
run): setup -18.1 ps, hold -19.4 ps; slew over 320 ps at four pins,
396.3 ps at ``u_dispatch/place8144/A`` and 388.1 ps at
``u_dispatch/_3941_/B`` (one long net), 330.8 ps at ``u_rob/_14725_/Y``,
329.3 ps at ``u_dispatch/_3829_/Y``. The top's flow has no design repair
after global routing and no hold ECO; T10 was placed before the AXI inputs'
test-mode hold relation came into the flow's SDC. Picture:
``runs/img/evpn_top_routed.png``.

Flat timing, T10 routed
-----------------------

``runs/scripts/flat_t10r.sh``: T10's final netlist and SPEF with
``mac_bank`` F6H and ``resolve`` F5E (their final netlists and SPEF), every
mode, SS and FF, six sessions, 378 s wall (``build/timing/flat_t10r_summary.txt``):

=========  ==========  ===========  ==========  ===========
Mode       Corner      Setup WNS    Setup TNS   Hold WNS,
                                                TNS
=========  ==========  ===========  ==========  ===========
func       SS          -77.4 ps     -0.79 ns    +6.0 ps
func       FF          +153.8 ps    0           -60.9 ps,
                                                -4.70 ns
shift      SS          +3,559 ps    0           -30.0 ps,
                                                -0.43 ns
shift      FF          +4,001 ps    0           -60.9 ps,
                                                -4.75 ns
capture    SS, FF      as shift     as shift    as shift
=========  ==========  ===========  ==========  ===========

Worst paths: func SS setup ``u_rob/hd_data[16]`` into ``resolve``'s
aliasing-group table SRAM (as at global routing); FF hold
``u_install_fifo/g_entry[2].u_entry.q[33]`` (``ctl_clk``) into
``u_intake.word[33]`` (``core_clk``); shift and capture SS hold
``axi_wdata[17]`` into ``u_regs/w_data[17]`` (the AXI inputs' test-mode
relation, which T10's flow did not have).

The FF hold miss is in the capture clock. Read with input pins on T10's
final database and SPEF at FF alone (``runs/scripts/diag/clock_stage.tcl``),
two wires of the register tree's trunk carry 142 ps between them:
``wire12059/Y`` to ``wire12058/A`` 38.1 ps (slew 114.5 ps at the end) and
``wire12058/Y`` to ``clkbuf_leaf_24_clk_regs/A`` 104.3 ps (slew 314.5 ps).
Every other stage of the path takes 10 to 30 ps. In T10's final DEF
(``runs/scripts/diag/def_net_length.py``) the first net, with one load, is
133.3 um long (111.5 um on M4), and the second, with 16 leaf buffers, 152.1
um (86.1 um on M5, 62.2 um on M4), both under the rule ``CLK_2W2S``: the
trunk between the register tree's balancing taps (``tree_trim_wire12059_tap_*``,
next to the root) and its leaf buffers runs 285 um with two buffers on it.
At global routing the same flat run read FF hold -5.6 ps, so the loss comes
with these nets' detailed routes, which the global estimate did not
foresee. The mend belongs to the tree (taps placed along the trunk, or the
trunk split as ``flow/lib/leaf_split.tcl`` splits leaves), not to hold
buffers on the data; it was not made in this pass.

Top T10, whole sign-off run
===========================

``signoff run signoff/evpn_top.toml -j 8 --record`` on T10's layout with
``mac_bank`` F6H and ``resolve`` F5E (configuration and pending rows as at
``7c521c0``; log ``build/signoff_t10_whole.log``, out
``build/signoff/evpn_top``), 101 minutes, most of them in DRC (6,095 s):

**SIGNOFF FAIL**, 26 checks pass. The one failure is the pending list's
own: the row for ``record`` stood although nothing failed under it (the
record check wrote T10's 16 figures to ``runs/signoff.csv``, which marks no
sign-off); without that row the verdict would have been SIGNOFF OPEN. The
row is gone.

===========  ======  =======================================================
Check        Result  Figure
===========  ======  =======================================================
slack        open    setup -18.1 ps in func at SS (``u_notify/land_turn[0]``
                     into ``u_notify/g_array[16].u_entry.q[12]``); hold
                     -60.9 ps at FF (``u_install_fifo`` into
                     ``u_intake.word[33]``, as in flat timing above) and
                     -26.1 ps at SS in shift and capture (``axi_wdata[17]``
                     into ``u_regs/w_data[17]``)
clocks       open    clock-pin slew 75.5 ps at TT against 60 ps at 10 of
                     9,884 pins (``u_rob/g_entry[27].u_da_info``); port skew
                     56.8 ps at TT and 68.6 ps at FF against 46.65 ps
                     (``u_intake.word[81]`` late; 135 and 192 of 668 port
                     registers over); SS within the bound
electrical   open    slew 0.3963 ns at ``u_dispatch/place8144/A`` and
                     0.3881 ns at ``u_dispatch/_3941_/B`` against 0.32 ns,
                     4 pins at SS, 2 at TT, 1 at FF
record       FAIL    the stale pending row above
ir           PASS    1.69 % VDD, 1.94 % VSS against 2 % (T8: 11.32 % and
                     13.08 %): the partitions' supply taps hold
drc          PASS    258 rules in 314 of 1,568 windows, no judged marker
                     (206,634 markers in 18 rules that stock blocks break
                     too are not judged); T8's V5 spacing is gone
macros       PASS    the partitions' LEFs match the layout
levels       PASS    ``mac_bank`` and ``resolve`` reports say PASS
power        PASS    381.7 mW (each bank at its own run's 70.27 mW)
others       PASS    lock, design, bench, coverage, mutants, gatesim,
                     size, equiv, rtl, structure, crossings, placement,
                     grid, routing, lvs, corners, parasitics, sdc,
                     constrained, exceptions, goals
===========  ======  =======================================================

The own checks on the same layouts: ``make scan-sim`` passed at every
level (12 chains through the top, 9,884 shift cycles; two chains in each
partition alone); ``make xcheck`` passed (no control output unknown after
reset, four-state); ``make check-ir``: the sum of top and partition drop
is at most 2.215 % (VSS through ``mac_bank``) against 3 % per rail;
``make check-slvt``: ``mac_bank`` 26.54 % (F6H), ``resolve`` 21.33 %,
``evpn_top`` 12.34 %, all under the 28 % cap, both partitions over the
plan's 20 % for the base.

T10H: the hold ECO at the top
=============================

``runs/scripts/run_top10h.sh`` ran the hold ECO on T10's filled database
(variant ``t10h``, four threads) with its design repair at a 20 % margin
(``EVPN_ECO_HOLD_REPAIR``, commit ``3e331fe``). The flow's session loads
both corners, where the flow's SDC drops the hold checks between
``core_clk`` and ``ctl_clk``: it read hold -4.0 ps and listed 26 endpoints
under 6 ps with 100 ps of setup slack (four more, setup-bound, were left).
The repair sized or added 18 cells, one BUFx2 each took the 26 endpoints
over the target, and the detailed router took 1 h 23 min for the 92 nets
(0 violations). The stage's last line counted the repair's cells among the
buffers ("44 buffers"); it now counts them apart.

Read on T10H's final database as on T10 (``runs/scripts/diag/routed_elec.tcl``,
one corner a session): setup -18.0 ps and hold -19.4 ps at SS, hold -61.0
ps at FF; slew 396.1 ps and 387.9 ps at SS at ``u_dispatch/place8144/A``
and ``_3941_/B`` (the other two pins mended). Those two hang on ``net6682``
(a BUFx6f, ``place6683``, driving 43 loads over 50.8 um), which the repair
on the routed parasitics did not buffer. T10H mends neither the FF hold
(the trunk's clock wires) nor the worst slew, and has no sign-off run.
