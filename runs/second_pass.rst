==================================
Second pass: grid, trees and top
==================================

Runs F3 and T4 took both partitions and the top through routing again
after the faults that the first whole sign-off runs found (first sign-off
record). The partitions started from their F1 placements with a new grid;
the top from synthesis with a taller band.

Supply grid
===========

The grid check read every followpin rail of a partition's logic region as
cut off. The geometry was sound: each rail had its M1 to M2 via array and
met each M5 strap through an M2 to M5 stack. The SRAMs, though, obstruct M1
to M4 from the core's south edge to its north edge in both columns, and the
partition's grid stopped at M5, so nothing joined the M5 straps over an
SRAM column to those over the logic region. The grid was three pieces, and
the check takes the piece that holds the SRAMs' pins as the reference.
pdngen on the same floorplan without the SRAM grid read the logic region as
connected and the SRAMs as cut off, which showed the split.

F3 and T4 were run with M6 straps across each partition's whole width
(0.288 um, pitch 4.32 um), joined to every M5 strap, the supply pins on M6
and the top's M7 straps taking them. The grid check then passed on both
partitions, but partitions use M1 to M5 only (Cotopaxi-EVPN requirements,
Targets, layers), and sign-off's routing check fails both on supply wiring
above M5.

The flow now keeps the partitions on M5 and joins the pieces on M4 instead
(``flow/lib/pdn_post.tcl``, after pdngen). Stacked SRAMs stand 0.54 um
apart, so a VDD and a VSS link of 0.096 um run through every gap above an
SRAM across the core's width, cut around any SRAM body at their height,
0.1 um clear of it, with a via from each M5 strap of their net. On the
floorplans of F3 that gives 4 links and 106 vias in ``mac_bank`` and 16
links and 258 vias in ``resolve``, and the grid check passes but for the
supply pins of cells not yet placed; CI's check of ``mac_bank`` after
global placement reads both supply nets in one piece. No partition has been
routed with the links yet.

Clock tree balance
==================

The tree builder takes clock gates and partitions for macro sinks and
balances them against the register tree with chains of delay buffers, from
its own estimate of each gated tree's insertion delay. On the first routed
bank the worst setup path launched from the register tree behind eight
delay buffers at 403 ps and was captured on a gated tree at 323 ps. On the
top's first tree (T3) the control clock gate stood behind 17 delay buffers
and the control domain's registers were clocked at 1,350 ps, the core
domain's at 730 ps, which made the flat hold miss of -723.8 ps.

``flow/lib/tree_trim.tcl`` runs after the tree (POST_CTS_TCL, ahead of
timing repair). It compares each register tree, clock gate and partition
with the median clock arrival of all registers of its clock, a partition at
its clock pin plus the mean of the minimum and maximum clock tree path of
its slow view. A late element loses delay buffers from the chain right
ahead of it, an early gate or partition gains buffers ahead of its clock
pin, and an element more than two buffers too late for its own chain taps
the tree higher up. On T3's database (placed tree, estimated wires, SS) it
brought every module group of the top to a mean arrival of 724 to 738 ps
and the five partitions' registers to within half a buffer of them.

On the runs below it made these moves (placed tree, estimated wires, SS):

==========  ===============  ========================================
Level       Median arrival   Moves
==========  ===============  ========================================
mac_bank    377.7 ps         two gates one buffer later
resolve     324.2 ps         22 buffers ahead of early gates
evpn_top    707.4 ps         32 delay buffers out, 77 in; the control
                             clock gate taps the tree at 469 ps; the
                             partitions 4 to 6 buffers later
==========  ===============  ========================================

The SRAM leaf buffers now stand beside the register leaf's buffer that
they join, and drive the wire to the SRAM alone. At the SRAM's pin they
drew up to 58 um of wire onto the branch net, whose far registers saw
99 ps of clock slew against the limit of 60 ps (first sign-off record).

Partitions (F3)
===============

F3 placed the F1 netlists again on the new grid, with repair aimed 20 ps
past zero and design repair at 75 % of the slew limit and 90 % of the
capacitance limit. Global routing had no overflow, and after repair there
stood +17.9 ps (mac_bank) and +20.4 ps (resolve) of setup slack. Detailed
routing took 2 h 54 min (mac_bank) and 2 h 25 min (resolve) at six threads
beside the other runs, with 14,386 and 8,495 violations after its first
round, and ended with none.

=========  =======  ============  ========  ===========  =========  =====
Level      Cells    Area (um2)    Setup     Setup TNS    Hold       SLVT
                                  (ps)      (ns)         (ps)
=========  =======  ============  ========  ===========  =========  =====
mac_bank   24,580   3,729.8       -53.2     -1.25        +1.7       26.8 %
resolve    20,453   3,074.1       -21.2     -0.17        +7.7       21.9 %
=========  =======  ============  ========  ===========  =========  =====

Figures are the flow's final report on the routed database with extracted
parasitics at SS (``judge_final``). The bank's worst path runs from the
compare stage's cost registers to the decide stage's old-entry registers
(``cmp_cost`` to ``old_entry``), 53 ps short; setup fell by 71 ps from
global routing to the extracted route, against 50 ps on F2. resolve lost
42 ps on the same way and gained 16 ps over F2.

Top (T4)
========

T4 ran the top from synthesis on the partitions' views written from their
F3 clock-tree databases (``make views-cts-LEVEL``), while the partitions
were routed, stage by stage as the flow's targets run them; the partitions'
final views replaced those views before the top's timing checks. The band
is 54 um tall, and the channels hold no rows, since rows now stop half a
channel from each partition (``MACRO_ROWS_HALO_X``): hard blockages there
left the channel rows' end caps outside any legal row (DPL-0033). The clock
rule stays on the 733 trunk nets; the 1,075 nets that clock registers go
without it.

Global routing converged in 8 rounds with no overflow and 709 mm of wire,
where T3 kept about 320 gcells of horizontal overflow. After the tree the
flow's two-corner session read -349.8 ps setup and -237.0 ps hold, with
7,444 hold buffers inserted. The worst setup paths are two that no repair
reaches: ``ntf_ready`` into the gate of the notification output registers,
whose clock stands early of the registers it gates while the port budget
leaves 483 ps, and the partitions' ``scan_out`` ports, whose chains end up
to 250 um from the pin inside the partition (787 ps from the bank's clock
pin to its ``scan_out``). The resets, which missed by 285 ps when their
bound ignored the clock latency, now pass.

Detailed routing of T4 converged slowly: 27,706, 5,502, 4,424 and 3,790
violations after its first four rounds, over about three hours at six
threads beside the partitions' runs. It had not finished when the session
ended, so T4 has no final database; with the partitions back on M5 pins the
top is to be run again from the F4 views in any case.

Partitions on M5 again (F4)
===========================

F4 started both partitions from their floorplans with the M4 links, leaf
clusters of at most 40 um and the chains that end next to their ports.
Stitching put 4,514 and 3,386 flops into two chains each, and the tree's
balance moved six and one buffers. Global routing had no overflow
(350 mm and 230 mm of wire), and after its repair setup stood at +12.0 ps
(``mac_bank``) and +24.6 ps (``resolve``), hold at +10.0 ps. On both
global-route databases, with every cell placed, ``check_power_grid`` reads
VDD and VSS in one piece on M1 to M5. Detailed routing was still running at
the end of the session.

Sign-off runs on F3
===================

Both partitions had a whole ``signoff run signoff/LEVEL.toml -j 5`` on
their F3 databases, with the bench of commit 6de0c0c.

``resolve``: ``SIGNOFF FAIL``, 22 checks passed, among them grid, IR,
bench, mutants, coverage, equiv, rtl, gatesim, DRC, LVS (metal and vias
traced; the kit has no LVS deck), crossings and power (82.3 mW). Failed or
open::

    routing      top_supply_layer: VDD and VSS on M6 (above M5)
    slack        setup/func/SS: -21.2 ps, hd_tag_q[1] to u_result.rs_data[67]; 11 of 7567 endpoints, 0.167 ns in all
    clocks       slew/TT: 99.3 ps (at most 60) at hd_data_q[24]/CLK; 4 of 3386 pins

The pin slew misses of F2 are gone. The clock-pin slew sits on one leaf
net 112 um long, from the DF weights to the result register; leaves are
now held to 40 um (``-sink_clustering_max_diameter``). The electrical and
IR checks failed only on pending rows with nothing left under them, which
are removed.

``mac_bank``: routing, slack, clocks and electrical as below; grid, IR,
rtl (the cycle-0 difference of F2 is gone), bench, coverage, equiv,
gatesim, DRC, LVS, crossings and power passed::

    routing      top_supply_layer: VDD and VSS on M6 (above M5)
    slack        setup/func/SS: -53.2 ps, cmp_cost[9] to old_entry[106]; 47 of 9875 endpoints, 1.247 ns in all
    clocks       slew/TT: 63.2 ps (at most 60) at old_entry[71]/CLK; 2 of 4514 pins
    electrical   slew/FF: 0.3233 ns (at most 0.32) at 6 pins of the decide stage

The SRAM leaf buffers beside their leaf took the worst clock-pin slew from
98.7 ps to 63.2 ps.

Mutants
=======

Directed cases in the bench took the partitions' mutant scores from 20 and
22 of 30 to 28 and 29 of 30, and 20 of 20 in control logic on both, with
lines and branches at 100 % and each level's runs within 16 s. They drive
one set of a bank through churn at the bank's full rate, moves two and four
aging windows apart, an entry frozen through aging, DF elections with each
peer one weight above or below the local weight, the egress port's
neighbours, and every BD and ES row read right after reset and after a
write and a reset. Three survivors stand: in mac_bank a compare of way 2
that only ways 6 and 7 could change (likely equivalent, undecided within
the prover's time) and a second-slot write of the event queue that needs
six waiting events, a learn and its eviction on one edge and no pop, which
no churn run reached; in resolve the result register's reset, which only
shows while the top is still in reset.
