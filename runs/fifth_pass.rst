=====================================================================
Fifth pass: top sign-off of T8, IR drop at the partitions, T10 and F6
=====================================================================

This pass ran the first whole sign-off of the top (on T8's routed
layout), found the cause of the top's IR drop, started ``mac_bank`` again
from its floorplan on the current flow (run F6) and took the top through
global routing again (run T10). Figures are from the logs named; commits are those of the
changes.

Top T8, whole sign-off run
==========================

``signoff run signoff/evpn_top.toml`` on T8's layout (partitions by their
F5E views and layouts; configuration and pending rows as at ``0931b1d``;
log ``build/signoff_t8_whole.log``, out ``build/signoff/evpn_top_t8_whole``).

SIGNOFF FAIL, 20 checks pass. It took 117 minutes, 96 of them in DRC.

===========  ======  =======================================================
Check        Result  Figure
===========  ======  =======================================================
structure    FAIL    20 unread inputs: ``axi_awaddr`` and ``axi_araddr``
                     bits 1:0 and 15:8, which the registers do not decode
                     (interface, section 5); listed under ``[[allow]]``
crossings    FAIL    ``rst_n`` and ``ctl_rst_n`` into their synchronizers
                     in capture mode; the reset entry now names func and
                     capture
macros       FAIL    the LEF of ``mac_bank`` differs from the one that T8
                     was made with in 11 obstruction rectangles (below)
levels       FAIL    ``mac_bank``'s own report says FAIL (F5E)
drc          open    V5.S.1-2-3: 164 markers in the 314 of 1,568 windows
                     that the deck ran, at (109.70, 257.46), (478.75,
                     240.18) and so on; 209,917 markers in 18 rules that
                     stock blocks break too are not judged
ir           open    11.32 % on VDD, 13.08 % on VSS, at ``u_resolve``
slack        open    setup -74.2 ps in func at SS (``ntf_ready`` into
                     ``ntf_data``), output setup -57.5 ps, hold -78.2 ps in
                     shift at FF
clocks       open    port skew 167.1 ps at SS against 46.65 ps; clock-pin
                     slew 82.1 ps at TT at 76 of 9,884 pins
electrical   open    slew 0.323 ns at 2 pins
record       open    no signed-off figures
others       PASS    lock, size, placement, grid, design, equiv, parasitics,
                     corners, bench, exceptions, constrained, sdc,
                     coverage, power (377.9 mW), rtl, routing, gatesim,
                     mutants, lvs, goals
===========  ======  =======================================================

Each V5 marker lies where a top M5 strap of the core grid runs over the
edge of a partition, on the same track as one of the partition's own M5
supply pins: T8's database holds two different M5 to M6 vias at 827 such
places, one from the core grid and one, with its own cut pitch, from the
partitions' grid. The partitions' obstructions stopped short of their outlines
(F5 ``mac_bank``: 0.42 um at the west edge, 0.91 um at the east), so pdngen
let the core's M5 straps run there.
With the obstructions on the whole outline (below), T10's floorplan has no
place with two kinds of V5 via (script in ``runs/scripts/diag``, run on
both databases).

IR drop at the partitions
=========================

T8's sign-off read 11.32 % of static drop on VDD and 13.08 % on VSS against
the top's 2 %. The worst nodes were the partitions themselves: ``u_resolve``
at 0.6208 V, then the four banks at 0.638 to 0.641 V, with the standard
cells beside them at 0.6806 V (2.8 %). Of the 0.378 W that the analysis
reads, the partitions draw 0.363 W (``resolve`` 82.6 mW, each bank
70.3 mW, from their own sign-off runs).

The analysis (OpenROAD's PSM) joins an instance's current to one node at
the centre of each of its pin rectangles. Each partition's abstract gave its
supply pins as 21 (``resolve``) or 26 (``mac_bank``) M5 straps a net, each one
rectangle 254 um long, so that every partition's whole current entered the
top's grid in a band across its mid-height (y = 128.7 um), through M5 at
0.463 ohm a square. A partition draws its current along each strap, from
every row that the strap crosses.

``flow/lib/abstract_lef.tcl`` (commits ``dc7fcc1``, ``28705b7``) adds to
each supply rectangle of the LEF a 1 um tap every 4 um, inside the strap.
The metal is unchanged, and the top's grid makes the same vias onto it
(pdngen on T9's floorplan: 1,298 M5 to M6 vias a net over ``resolve``
with and without the taps). The same analysis, run on T8's top database
with the tapped LEFs swapped in for the partitions' masters (signoff's own
script for the run, pointed at that database):

=====  ===========  ================  ===============
Net    T8 as built  taps from ends    taps centred
=====  ===========  ================  ===============
VDD    11.32 %      1.71 %            1.68 %
VSS    13.08 %      1.89 %            1.93 %
=====  ===========  ================  ===============

The last column is what ``flow/lib/views.tcl`` now writes. The worst nodes
are still the partitions (``u_resolve`` and ``u_bank1`` on VDD, ``u_bank3``
and ``u_resolve`` on VSS).

The same check failed ``macros`` on T8: the LEF of ``mac_bank`` differed
from the one that T8 was made with in 11 obstruction rectangles, each the
bounding box of the shapes on a layer, which moved by tens of nm from F4 to
F5E. Each obstruction now covers the partition's whole outline, so that a
new layout of a partition with the same pins leaves its LEF unchanged.
``resolve``'s views were written again from its F5E layout with the new
script (``runs/scripts/views_resolve_f5e.sh``): its three Liberty views came
out byte for byte as before, and its LEF equal to the one that T10 was made
with.

Top T10
=======

T10 is T9's flow with three changes to the top's floorplan and views
(commits ``dc7fcc1``, ``28705b7``), run from synthesis by
``runs/scripts/run_top10.sh`` on a snapshot of the F5E views with the
new LEFs (supply taps and whole-outline obstructions):

- The descriptor, result and notification pins take the northern two
  thirds of the west edge (from 1.5 % to 65 % of its length from the north
  end), in the same order. In T9 the descriptor pins stood at the south
  end, and 330 of the 464 failing endpoints at the slow corner were intake
  registers loaded from the hash stage in the band.
- The control clock gate is held by an inclusive region within 4 um of the
  ``ctl_clk_en`` pin, and takes the SLVT gate of its size. In T9 it was
  placed 84 um from the pin and missed setup by 46.8 ps at global routing:
  its enable has half a core period less the 340 ps by which the gate is
  clocked ahead of the registers. Placed, it stood at (52.9, 309.7) um,
  next to the pin at (50.1, 312.2).
- The partitions' LEFs as above.

================  ===========  ===========  =============  ==============
Stage             T9 setup     T10 setup    T9 hold        T10 hold
================  ===========  ===========  =============  ==============
placement repair  met          +5.5 ps      552 buffers    751 buffers
after the tree    -42.5 ps     -16.9 ps     +9.9 ps,       +9.9 ps,
                                            2,607 buffers  1,183 buffers
================  ===========  ===========  =============  ==============

Read on T10's tree with placement parasitics at the slow corner
(``runs/scripts/diag/port_clock_diag.tcl``): the 666 port registers of
``core_clk`` arrive from 721.4 to 863.1 ps, mean 837.8 ps, with one
(``u_result/_2424_``) more than 46.65 ps from the mean (T9: 625.7 to 750.4
ps, the same one over). 151 clock pins saw more than 60 ps of slew, worst
135.9 ps at three clock gates of ``u_result`` behind one buffer that the
resizer had put on their 145 um clock net, then the gated trees of the
reorder buffer's entries (15 or 16 registers over 75 um on one leaf, up to
92.3 ps). ``flow/lib/leaf_split.tcl`` (commit ``db87a41``) splits such
nets after the trim; offline on T10's tree
(``runs/scripts/diag/leaf_split_test.tcl``) it split 38 nets and left no
clock pin over 60 ps (worst 50.1 ps), with setup unchanged and hold at
-0.0 ps before the tree's repair.

T10's global routing spent its repair on one path: ``scan_in[11]`` into
the control reset synchronizer's scan input, through eight hold buffers,
read -185 ps of setup (the scan input is timed over one core period into a
``ctl_clk`` register that is clocked 309 ps ahead of the port registers).
T9's global routing had spent 2 h 33 min on the same path. Sign-off's func
mode holds ``scan_en`` at 0, so no scan input reaches a register's output,
and the flow's merged mode now times the scan inputs over the scan period,
as it does ``test_mode`` and ``scan_en`` (commit ``72bc1ff``). That global
routing was stopped, and T10 was run again from its placement with the
split and the new SDC (``runs/scripts/run_top10_cts.sh``): after the tree
setup -16.6 ps, hold +9.9 ps (1,172 buffers), 38 nets split; global
routing took 47.6 min (T9: 2 h 33 min): 0 overflow, 798,752 um, setup
-16.2 ps at 238 endpoints (TNS -0.41 ns; ``u_intake.word[151]``), hold
+1.4 ps after 37 buffers (T9: -46.8 ps at 569 endpoints, hold +5.3 ps).
Picture: ``runs/img/evpn_top_t10_grt.png``; the top's logic stands in the
band and the northern half of the west strip.

The same diagnostic on T10's global routing: port registers from 762.7 to
930.5 ps, mean 900.9 ps, 14 more than 46.65 ps from the mean, all early
(10 of ``u_notify/ntf_data``, three intake registers, and
``u_result/_2424_``, a clock gate (ICGx1) on a port path, which is
clocked a gate's depth ahead of the registers; whether sign-off counts a
clock gate among the port registers was not read); 69 clock pins over 60 ps of slew at the slow corner, worst
100.2 ps at the registers of one reorder-buffer entry, whose leaf the split
had parted on placement parasitics. Sign-off's bound is 60 ps at TT.

Flat timing (``runs/scripts/flat_t10.sh``: T10's top at global routing,
netlist and placement parasitics, with the F5E partitions' routed netlists
and SPEF; ``build/timing/flat_t10_summary.txt``):

============  =========  ==========  ========  ==========
Run           Setup WNS  Setup TNS   Hold WNS  Hold TNS
============  =========  ==========  ========  ==========
func SS       -70.3 ps   -2,352 ps   +9.8 ps   0
func FF       +141.0 ps  0           -5.6 ps   -28.7 ps
shift SS      +3,594 ps  0           -47.3 ps  -861.0 ps
shift FF      +4,026 ps  0           -21.5 ps  -351.4 ps
capture SS    +3,594 ps  0           -47.3 ps  -861.0 ps
capture FF    +4,026 ps  0           -21.5 ps  -351.4 ps
============  =========  ==========  ========  ==========

The worst func setup path runs from the reorder buffer's head into an
aliasing-group SRAM of ``resolve``: a BUFx2 at the top drives 31.4 fF to
the partition's pin with 193.6 ps of slew, and the hold buffers behind that
pin inside ``resolve`` then take 163.6 ps. The top's flow times the path
through ``resolve``'s Liberty view and read -16.2 ps at worst. The func FF
hold miss is the F5E bank's own (``cmp_data[128]``). The test-mode hold
misses are AXI inputs into ``u_regs``: in shift and capture the control
registers run on ``core_clk`` through the control clock gate, and the AXI
ports count from ``core_clk``'s mean port arrival, a relation that the
flow's merged mode, which times AXI against ``ctl_clk``, never repairs
(T9: -1.2 ps). The flow's merged mode now also holds the AXI inputs
against ``core_clk`` (commit ``a9e3ff7``): on T10's global routing,
with the fast corner alone as ``flow/lib/hold_fast.tcl`` loads it,
``axi_wdata[24]`` reads -29.8 ps of hold there, which that stage repairs.
A first flat run, with the scan inputs false in func, left
12 endpoints unconstrained (each chain's first scan input); the SDC now
gives them the scan period as a multicycle (commit ``2cb334f``).

T10 was not routed in detail: T8's detailed routing took 4 h 21 min, more
than this session had left.

mac_bank F6
===========

F6 is ``make final-mac_bank views-mac_bank`` on the flow of commit
``dd4e6e1`` (log ``build/run_g1_mac_bank.log``), from the floorplan, since
the link pull-back, the tree trim and the routed ECO had changed since F5.
After the tree: setup +20.0 ps, hold +9.8 ps; global routing: 0 overflow,
353,985 um, +12.4 ps; detailed routing: 0 violations after 2 h 39 min on
six threads. The timing ECO swapped 28 cells (setup +0.3 ps, hold -1.9 ps,
SLVT 26.5 %), and the routed ECO found the same edits as on F5E (24 tie
cells for one TIELO of 25 loads, 2 hold buffers, 3 clock leaves split),
its clock buffers now beside their drivers.

The design repair that commit ``dd4e6e1`` put on the routed ECO's global
routes found no slew or capacitance miss there even with a 20 % margin.
On F5E's detailed routes the same nets read up to 0.3952 ns (``hold5647``,
a BUFx2 of RVT on 31 fF of wire to an SRAM data pin and a buffer 80 um
away) and 0.3694 ns (``u_compare/_3978_``, an INVx1 on 21 fF into
``u_decide``), so the global routes are no guide for them. Two changes
follow, neither yet in a sign-off run:

- The timing ECO runs once more after the routed ECO, with slew swaps: the
  driver of each net with a load over its limit takes its faster twin,
  once or twice (commit ``65499cc``). Offline on F5E's final database it
  took setup from -27.3 to +2.5 ps in four passes of 86 swaps, and
  ``hold5647`` to SLVT, leaving the INVx1's net over its limit; hold stayed
  at -12.0 ps (F5E's clock buffer below its driver).
- The routed ECO repairs the design on the old routes' extracted
  parasitics, with a 30 % margin, ahead of its edits, and places the
  repaired cells again with the new ones (commit ``2a7abe4``). Run F6R
  (``runs/scripts/run_f6r.sh``) takes F6's database after its timing ECO
  through that routed ECO, the slew swaps, the final report and GDS, in a
  work folder of its own: 24 cells were sized.

F6's routed ECO rerouted with 0 violations and then stopped on its own
guard: setup from +0.3 to -23.1 ps and hold from -1.9 to -9.6 ps, with 5
slew misses (``runs/scripts/run_f6_finish.sh`` took it on from the
database that the stage had written). The timing ECO after it, with the
slew swaps, swapped 45 cells for setup (to +0.7 ps, SLVT 26.6 %) and two
drivers for slew (``u_compare/_4144_`` to INVx1 LVT, ``u_decide/place3839``
to BUFx5 SLVT), leaving no slew miss; hold stayed at -9.6 ps.

The guard that stopped the routed ECO now only reports, since the timing
ECO after it repairs setup (commit ``b61758e``), and that ECO has a hold
pass (commit ``73c918f``): cells on a failing hold path whose outputs keep 30 ps of setup slack
take their slower twin, with the wires unchanged. Offline on F6's database
after the slew swaps it slowed one cell and took hold from -9.6 to -3.2 ps,
setup unchanged at +0.7 ps; with a 10 ps guard it found no further cell.
F6's files in ``build/mac_bank`` (``runs/scripts/run_f6_finish.sh``) are
from before the hold pass, with hold -9.6 ps (``judge_final``: 24,777
cells, SLVT 26.6 %, setup +0.7 ps, hold -9.6 ps, TNS -11.1 ps).

F6R (``runs/scripts/run_f6r.sh``, on the routed ECO of commit
``2a7abe4``): the design repair on the old routes sized 24 cells; the
reroute ended with 0 violations, setup -16.3 ps, hold -8.2 ps and 6 slew
misses; the timing ECO after it swapped 41 cells for setup (+0.4 ps) and
two drivers for slew (``u_compare/_3976_``, ``u_decide/place3839``),
leaving none; its hold pass would have cost setup and was taken back, and
the session then read setup -484.9 ps although the database it wrote
carries only the 43 setup and slew swaps (cause not read; the final report
of that database reads +0.4 ps). ``judge_final`` on F6R: 24,780 cells, SLVT
26.6 %, setup +0.4 ps, hold -8.2 ps (TNS -18.0 ps). F6R has no sign-off
run. A second copy of its closing steps, started by hand while the script
was still in its routed ECO, wrote a final database from the database
before that ECO; the script's own steps then wrote the final files again,
and those are the ones read here.

F6, whole sign-off run (``signoff run signoff/mac_bank.toml``, pending as
at the commit that took out the slew row; log
``build/signoff_f6_mac_bank.log``):

SIGNOFF OPEN, 26 checks pass, open only slack and record (F5E: FAIL, 25).

==========  ======  ======================================================
Check       Result  Figure
==========  ======  ======================================================
slack       open    setup +0.7 ps at SS (F5E -27.3 ps); hold -11.9 ps at
                    FF at 2 endpoints and -2.2 ps at TT at 1, every mode,
                    ``u_write_buffer/pending_data[107]`` into the scan
                    input of ``pending_data[113]``: the first register's
                    clock pin is one that the routed ECO moved to a split
                    leaf
electrical  PASS    no slew miss (F5E: 0.3952 ns at 4 pins)
record      open    no signed-off figures
others      PASS    lock, placement, grid, macros, size, structure, design,
                    crossings, parasitics, corners, lvs, equiv, clocks,
                    exceptions, constrained, sdc, routing, coverage, bench,
                    drc (47 of 234 windows), rtl, mutants (2 survivors),
                    power (70.3 mW), IR (0.20 % VDD, 0.28 % VSS), gatesim
==========  ======  ======================================================

The hold pass of commit ``73c918f``, which came after F6's files were
written, took the flow's figure for this database from -9.6 to -3.2 ps
offline; it has not been run through a sign-off.
