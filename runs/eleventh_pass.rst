======================================================
Eleventh pass: the partitions' clock misses, run F8
======================================================

Where the tenth pass stopped
============================

The signed-off set stood (``mac_bank`` F6H, ``resolve`` F5E, the top's
T14C, each SIGNOFF PASS at 1.071 GHz). Run F7, both partitions rebuilt by
``make`` from a clean checkout, read SIGNOFF FAIL on clocks alone:
``mac_bank`` 60.806 ps of clock-pin slew at TT on one pin, ``resolve``
60.375 ps on three pins and a port skew of 46.844 ps at FF against 46.65
ps. The top had not been built from synthesis.

F7's clock misses, read
=======================

Both misses were read on F7's databases in diagnostic sessions (F7's
files kept under the build cache; ``runs/scripts/diag/partition_clock.tcl``
and one-off OpenROAD sessions on sign-off's own SPEF).

``mac_bank``: the failing pin ``u_compare/cmp_bypass[1]`` hangs on
``clknet_leaf_50_u_compare/_2964_``, a BUFx16f driving 12 pins, three of
them 34 to 54 um south of it. The same leaf on F6H's layout, whose
placement and routed database before the final stage are byte for byte
F7's, read 48.2 ps at TT; on F7 it read 60.806 ps at TT and 65.7 ps at
SS. Its routed length was about the same (113.5 against 114.7 um) but on
other layers (F7: 19.0 um of M5, 13 M1 segments). The routed ECO
(``flow/lib/eco_route.tcl``) reads clock-pin slew before it routes every
net again, clock nets too; this leaf was under its bound then, and the new
route put it over.

``resolve``: one leaf, ``clknet_leaf_31_clk_regs``, had eleven pins over
60 ps at SS after the flow's route, in two places: five
``g_peer_weight[0]`` registers (72 ps) and six ``u_result.rs_data`` and
``hd_data_q`` registers (60.4 to 63.2 ps). The routed ECO placed one
buffer at the centre of all eleven and moved to it the five pins nearer
to that centre than to the driver; three weight registers kept 60.375 ps
at TT, and the ``rs_data`` registers stayed late: the port registers'
farthest arrival from their mean at FF was 43.4 ps on the flow's route
and 46.15 ps on F7's final database (this script's reading; sign-off's:
46.844 ps).

The mends
=========

* ``flow/lib/leaf_part.tcl``, shared by the routed ECO and the hold ECO:
  the pins over the bound are grouped (a pin joins a group within
  ``EVPN_ECO_CLOCK_GROUP`` um, 15, of one of its pins), each group gets a
  buffer of the driver's master at its centre on the driver's input net,
  and every register clock pin of the leaf goes to the nearest of the
  driver and the groups' centres. On ``resolve`` F7's route it gave two
  groups, of 5 and 6 pins.
* The hold ECO's find step (``flow/lib/eco_hold.tcl``) now lists every
  register clock pin over the bound at SS on the routed ECO's result, and
  its edit step parts those leaves before the hold buffers go in; the
  leaf, its driver's input net and the new net are routed with the hold
  buffers as signal nets and made clock nets again after the route, as
  the clock ECO's nets are. Tried on F7 ``mac_bank``'s final database
  (find step as it stands; edit step cut before its route): it listed the
  three far pins of ``clknet_leaf_50`` (65.7, 64.6 and 62.8 ps) and parted
  that leaf with two BUFx16f (one pin and three pins).
* ``flow/lib/stamp.py``: repeated ``--values`` and ``--files`` options now
  add up. The final stage names its ECO memberships one ``--values`` each,
  and only the last had counted.

The first try kept the wires of every clock net that the routed ECO did
not change through its full route. That start of F8 read 72,913
(``mac_bank``) and 82,938 (``resolve``) violations after the router's
first pass, against 13,524 and 9,020 on F7, and both routes then stopped
with DRT-0206 (a connectivity error) at clock pins of nets that the router
had not been given. The routed ECO routes clock nets again as before.

Run F8
======

The clean clone at commit b817fb3, ``make -k -j2 views-mac_bank
views-resolve final-mac_bank final-resolve``, six threads a level; only
the final stages ran again (their stamps changed by ``eco_route.tcl``,
``eco_hold.tcl``, ``leaf_part.tcl`` and the ECO membership values).

================  ==========================  ==========================
Step              ``mac_bank`` F8             ``resolve`` F8
================  ==========================  ==========================
routed ECO        as F7: 24 tie cells, 2      87 tie cells, 6 hold
                  hold buffers, 3 leaves      buffers, ``clknet_leaf_31``
                  split; 0 violations         parted in two groups (5 and
                                              6 pins); 0 violations
after its route   setup -16.3 ps, hold -8.2   setup -22.8 ps, hold -11.2
                  ps; clock pins over 60 ps   ps; 0 clock pins over 60 ps
                  at SS: 3 on                 at SS, worst 41.2 ps
                  ``clknet_leaf_50``
                  (65.7, 64.6, 62.8 ps)
Vt and slew       as F7                       10 swaps, setup -10.6 ps
                                              (TNS -13.3 ps); no cell left
                                              to swap on the failing paths
hold ECO          the leaf parted (two        66 endpoints; stopped by
                  BUFx16f, 1 and 3 pins), 26  hand in its route (a
                  hold buffers at 25          DRT-1231 retry at
                  endpoints, 53 nets routed,  ``u_context/entry[5][24]``'s
                  0 violations                SE pin was under way)
final report      setup **-49.5 ps** (TNS     \-
                  -1,051 ps), hold **-29.4
                  ps**, 24,808 cells, SLVT
                  26.5 %
================  ==========================  ==========================

``mac_bank``'s routed ECO made F7's edits again and its route came out
the same, and the same three pins of ``clknet_leaf_50`` read over 60 ps
at SS after it: the route moves the slew, as read on F7. The hold ECO
parted that leaf, but ``leaf_part.tcl`` then put each new buffer at its
group's centre, on the net above the leaf: the input wire of the buffer
that took three pins ran about 50 um, and its path from that net to its
output read 99.1 ps at SS. Its registers (``cmp_bypass[2]``,
``cmp_stored[688]`` and two others) launched about 50 ps late, and the
final report's worst path ran from ``cmp_bypass[2]`` into the enable of
``u_decide``'s clock gate ``_9484_``. ``resolve``'s routed ECO had done
the same with its two group buffers: -22.8 ps after its route where F7's
single buffer had left +2.0 ps. The part buffers now stand beside the
leaf driver, in parallel with it, and only their output wires run out to
their groups (commit 1158aef); tried on F7 ``mac_bank``'s final
database, edit step cut before its route: both buffers legalized beside
``clkbuf_leaf_50``. No sign-off run was made on F8.

Run F9
======

The clean clone at commit 1158aef, the same ``make`` command, started
when ``resolve`` F8 was stopped; only the final stages run again. It was
still in its routed ECO when this pass was landed, and its results are not
in this record.

The top from synthesis: a preview
=================================

A scratch clone, on F7's partition views, three threads beside F8:
``make -o`` on the partitions' views and GDS, ``THREADS=3
final-evpn_top``. The top's first global placement from synthesis on
HEAD's flow ran 26 rounds of its routability loop (congestion 1.86 falling
to 1.06, never at the loop's default target of 1.01), inflated its cells
by 122.5 % and diverged (GPL-0305, an invalid step length). T10 (six
threads) had reverted to its best, 1.1068, after 13 rounds at 107.9 %
and routed with no global overflow. The loop now stops at 1.12
(``GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 1.12`` in the
top's configuration). Started again: the loop ended after six rounds at
1.1164 with 97.6 % of inflation, and repaired placement read setup +4.1 ps
(T10's +5.5 ps).

The rest of the preview, against T10 at the same stages (SS, the flow's
own figures):

=================  ========================  ========================
Stage              preview (F7 views,        T10 (F6H and F5E views,
                   3 threads)                6 threads)
=================  ========================  ========================
repaired           +4.1 ps                   +5.5 ps
placement
tree, after its    -57.7 ps, 537 endpoints,  -15.9 ps, 172 endpoints,
repair             TNS -7,981 ps             TNS -560 ps
global route,      -96.6 ps, 572 endpoints,  -16.2 ps, 238 endpoints,
after its repair   TNS -11,882 ps; hold      TNS -414 ps; hold
                   +10.0 ps; overflow 0      +1.4 ps; overflow 0
=================  ========================  ========================

After the tree the worst paths (read with placement parasitics in a
diagnostic session) ran from the ``ntf_ready`` input through a hold buffer
on the port, a 33-load enable buffer and an OA211 into
``u_notify/ntf_data`` (-84.4 ps), whose registers were clocked 120 ps
before the port's reference; at global route the worst endpoint was
``u_intake.word[173]``. A layout 97 ps short after its global route is no
start for detailed routing, and the preview was stopped there.

Its global-route database, read in a diagnostic session (SS, placement
parasitics; the flow's global-route figure is worse): the twenty worst
endpoints are all ``u_intake.word`` registers (-80 to -105 ps), each on a
path from ``u_hash.slot_valid`` through the dispatch stage's select logic.
The worst, into ``u_intake.word[167]``, runs 898 ps through 34 cells
after the launching register, 18 of them buffers that the resizer placed
(three BUFx6f in series at one point, six buffers at another), and ``u_intake.word``'s clock arrives 93 ps before
``slot_valid``'s (762.7 against 855.7 ps of network delay): the intake
registers sit on the ports' balanced tree, ``slot_valid`` on a later
branch. With the two clocks equal the path would still miss by about 12
ps. It is the
path that T13's sign-off run failed on (35 endpoints) and that T14's and
T14B's hand-chosen rounds took buffers out of. Read the same way on T10's
global-route database, the same endpoint misses by 7.5 ps with the same
skew (capture 96.9 ps before launch) and a data path of 805 ps: T15P's
placement made that path 93 ps longer. Both trees put ``slot_valid`` on
a late leaf (``clkbuf_leaf_84`` and ``clkbuf_leaf_87``, 838.6 and 855.7
ps) and ``u_intake.word`` behind the trunk's tap chain, so an earlier
clock for ``slot_valid`` and a placement that keeps the path short are
the two mends open to the flow. The top as
built by ``make`` from synthesis does not reach T10's timing: T10's
closure came from its hand-tuned floorplan and four hand-chosen ECO
rounds on that one layout, and the flow has no step yet that closes a
new layout of the top by itself.

A setup survey on T10M
======================

The top's later ECO rounds name edits chosen by hand on one layout, and
are left out on any other. ``runs/scripts/diag/eco_survey.tcl`` asked
whether the resizer can choose a round's edits instead, on T10M's final
database (SS alone, its final SPEF): ``repair_timing -setup -sequence
sizeup`` made four resizes, setup -9.8 to -8.3 ps and TNS -124.4 to -81.7
ps on its estimates. Its unbuffer move, the move that the hand-chosen
rounds relied on, stopped the session with signal 11 in
``Resizer::stitchTrees``; every move stopped it in
``GlobalRouter::addDirtyNet`` until the global router's incremental mode
was started first. The survey is a diagnostic and not part of the flow.

Not done in this pass
=====================

F9's end, its views and its sign-off runs; the top built from synthesis
on those views, which T15P shows will not close by the flow as it stands
(-96.6 ps at global route on F7's views against T10's -16.2 ps); flat
timing and ``make signoff`` to its end; the 1.116 GHz ECO.
