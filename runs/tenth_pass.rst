==================================================
Tenth pass: the build from a clean checkout begins
==================================================

Where the ninth pass stopped
============================

Every level had SIGNOFF PASS at 1.071 GHz: ``mac_bank`` F6H, ``resolve``
F5E and the top's T14C (T10 after four routed ECO rounds). Flat timing of
T14C missed setup by 33.3 ps at SS on ``u_rob/hd_data`` into ``resolve``'s
aliasing-group SRAMs. ``make signoff`` had not been run from a clean
checkout, and the top's later ECO rounds in the ``make`` chain named cells
of the hand-run layouts.

Named ECO edits and the layout print
====================================

The router and the resizer name new cells by counters (``wire12058``,
``rebuffer12086``, ``place6844``). On a top built again from synthesis the
same names can stand on other cells, and a named edit would then change a
cell that nobody chose. ``flow/lib/layout_print.tcl`` now prints a layout:
the SHA-256 of the sorted lines ``instance master`` of every cell but fill,
tap and decap cells. The top's trunk split carries the print of T10's
filled database (``EVPN_ECO_TRUNK_PRINT``), and each later round file the
print of the final database it was chosen on (``ROUND_LAYOUT_PRINT``: T12V,
T13 and T14). ``flow/lib/eco_clock.tcl`` and ``flow/lib/eco_round.sh``
apply the named edits only on that layout; on any other they leave them
out, say so in the log and, for a round, in ``6_0_ROUND.skipped``.

``runs/scripts/round_gate_test.sh``:

==========================================  ===========================================
Case                                        Result
==========================================  ===========================================
round 3 (T13's edits) on T14C's database    left out, print d287f5c5... against 5f3f0b5e...
round 3 on T13's own database               run up to its slack step (115,586 pins)
T10 before fill (``5_2_route.odb``)         print 74898c81..., the same as after fill
trunk split on T10's ``6_1_fill.odb``       made: 8 trunk buffers, as in T12
trunk split on T14C's database              left out, 0 trunk buffers
==========================================  ===========================================

Port budget of the reorder-buffer head
======================================

Flat timing of T14C, read again for the 32 ``hd_data`` pins of ``resolve``
(func, one corner a session, every net annotated):

* SS setup, ``u_rob/hd_data[21]`` into ``g_ag_table[0]``'s ``addr_in[6]``
  (-33.3 ps): 64 ps of clock to output, 224 ps in a BUFx6f and five BUFx4f
  repeaters across the reorder buffer, then 134 ps in four buffers inside
  ``resolve`` (``hold4707``, ``hold4205``, ``input177``, ``hold4206``)
  ahead of the SRAM's address logic.
* FF hold on the same inputs: +70.5 ps at the worst (``hd_data_q[31]``),
  +86.7 to +91.4 ps at the SRAMs' ``we_in``, ``addr_in`` and ``ce_in``.
  From ``hd_data[21]``'s clock pin to ``resolve``'s edge: 163 ps.

The hold buffers came from ``resolve``'s common input hold budget of 20 ps
(the fastest clock to output of a top register), which these inputs never
see: their registers sit across the spine. ``hd_valid``, ``hd_tag`` and
``hd_data`` now have an input delay of 250 ps and a hold budget of 100 ps
(``constraints/resolve.sdc``; ``signoff/resolve.toml`` gives ``*`` the
widest range and narrows it again for every other input). The top is held
to what ``resolve`` then needs through its timing views. ``signoff run
--early`` on ``resolve``'s netlist: sdc, 29 of 29 items pass.

In the clean build below, ``resolve``'s tree stage inserted 659 hold
buffers at 384 endpoints (F5's: 856 at 508), none of them behind an
``hd_*`` input (F5E's final database: 123), and read setup +29.9 ps
(F5's: +21.1 ps).

``make`` under ``-j``
=====================

The first start of the clean build (``make -k -j2``) stopped in
``resolve``'s synthesis: ``do-1_synth`` read ``1_2_yosys.v`` before
``do-yosys`` had written it. The ORFS stage targets have no order between
them, and the jobserver ran them side by side. The ORFS call in
``flow/flow.mk`` now passes ``-j1``.

Clean build
===========

A fresh clone with an empty build folder, ``make -k -j2 views-mac_bank
views-resolve final-mac_bank final-resolve`` on six threads a level,
started at commit ab3cbe3 and again at b4f1702 after the ``-j1`` fix
(only ``resolve`` restarted from synthesis; ``mac_bank`` went on from its
tree stage, its earlier stamps unchanged).

Run F7 is that build. ``mac_bank``'s floorplan, global and repaired
placement, tree and detailed route databases are byte for byte those of
F6 (its synthesis netlist and global routes equal but for path names),
so HEAD's flow rebuilds F6 exactly up to the final stage on six threads.
``resolve`` was built anew on the new head budget.

The stages of the build are listed below with the flow's own figures
(SS, func; the final row from ``judge_final``).

================  ======================  ======================
Stage             ``mac_bank`` F7         ``resolve`` F7
================  ======================  ======================
tree              as F6                   setup +29.9 ps, hold +9.9 ps,
                                          659 hold buffers
global route      +12.4 ps, overflow 0    +23.6 ps, overflow 0
detailed route    0 violations, 2 h 04    0 violations, 1 h 38
                  min, 303,769 um         min, 195,418 um
routed ECO        24 tie cells, 2 hold    87 tie cells, 6 hold
                  buffers, 3 leaves       buffers, 1 leaf split;
                  split; -16.3 ps after   +2.0 ps after
Vt and slew       41 and 2 swaps,         7 swaps
                  +0.4 ps
hold ECO          25 endpoints, 0         7 endpoints, **45
                  violations              violations left**
final             +0.4 ps, hold +5.4 ps,  +2.2 ps, hold +5.6 ps,
                  24,806 cells, SLVT      20,619 cells, SLVT
                  26.5 %                  21.6 %
================  ======================  ======================

``resolve``'s hold ECO route stopped at a pin without access point
(DRT-1231 at ``u_context/entry[5][1]``'s SE pin), destroyed the wires of
that cell's five nets as the stage provides, and then stayed at 45
violations (24 shorts, 12 Lef58EolKeepOut, 4 cut-spacing, 3 metal
spacing, 2 others) through 50 optimization iterations, on 12 nets. The
stage wrote that database, as it did when a route left violations for
sign-off to read. ``eco_hold.tcl`` now destroys the wires of every signal
net that the router's report names and routes again, up to twice; it has
not run on a layout yet, and both partitions' final stages must run again
on it (it is an input of their final stamp).

In ``mac_bank``'s slew stage, the Vt script's hold pass took back a swap
that had cost setup and then printed setup -484.9 ps; the database that it
wrote holds only the 43 setup and slew swaps, and the hold ECO's next
session read +0.4 ps on it. The printed figure is most likely timing that
the session did not bring up to date; the cause was not looked into.

The ``make`` chain's sign-off target then stopped for want of
``build/LEVEL/synth.v``, which the sign-off configurations name and which
``final-LEVEL`` does not make; ``signoff-LEVEL`` now makes it too.

Flat timing with the rebuilt partitions
=======================================

``resolve`` F7's abstract LEF is byte for byte F5E's, so T14C's layout
stands beside it unchanged. ``runs/scripts/flat_t14c_clean.sh`` (T14C
with F7's netlists and SPEF; every net annotated; F7 ``resolve`` with
its 45 routing violations, so its figures are estimates there):

=========  ==========  ==================  ==================  ===========
Mode       Corner      T14C, F6H, F5E      T14C, F6H, F7       T14C, F7, F7
                       (setup / TNS)       (setup / TNS)       hold
=========  ==========  ==================  ==================  ===========
func       SS          -33.3 / -0.16 ns    -12.8 / -0.013 ns   +19.5 ps
func       FF          +164.2              +167.4              +2.6 ps
shift      SS          +3,561              +3,564              +15.7 ps
shift      FF          +4,002              +4,003              +2.6 ps
capture    SS, FF      as shift            as shift            as shift
=========  ==========  ==================  ==================  ===========

With both partitions of F7 the func SS setup is the same, -12.8 ps at one
endpoint. The ``hd_data`` paths left the list. The one miss left runs from
``u_intake.word[14]`` through two repeaters and ``_2318_``, an INVx1 that
drives 12.3 fF with 190.7 ps of slew, into ``resolve``'s ``in_data``
input buffer (a BUFx2 on 27.8 fF, 188.5 ps of slew) and on to
``g_bd_table[3]``'s write data. Its mend is a stronger driver on either
side of the edge: the top's, in a top built on F7's views, or
``resolve``'s input buffer.

Run T10M: the top's final stage of ``make`` on T10's route
==========================================================

The top's final stage in ``make`` (fill, the first ECO round, the later
rounds, final report and GDS) had never run as a whole. T10M runs it in a
scratch clone on T10's routed database (``5_route.odb`` and the files
before it copied in, the partitions' views of F6H and F5E, three threads
beside the clean build): ``make THREADS=3 -o .../5_route.odb
.../6_final.gds``.

Its first start found a fault. The clock ECO (``eco_clock.tcl``) was given
no SPEF in the chain, so it extracted the parasitics in its own session
and wrote that database. Extraction rewrites the wires of the database
that it reads and drops the router's patches (``eco_vt.tcl`` already works
round this for the partitions). The hold ECO's detailed route on that
database then read 615,650 violations at 20 % of its first pass and
1,106,397 at 30 %; T12S, the same edit step given T10's final SPEF, had
read 261 and 302. A DEF of the clock ECO's output held 280,138 lines of
routing against 1,306,079 in its input for the same 46,865 routed nets.
The run was stopped. The chain now runs the final report on the filled
database first, and gives its SPEF to the clock ECO and to the hold
steps; ``eco_clock.tcl`` stops without one. Started again, the same
detailed route read 316, 376 and 769 violations at 20, 30 and 40 % of its
first pass.

F7's sign-off runs
==================

``make -k -j2 signoff-mac_bank signoff-resolve`` in the clean clone
(``signoff run -j 6`` each, side by side; that clone has no lock folder
beside it, so the lock check reads not applicable there). Both read
**SIGNOFF FAIL**, on clocks alone: 26 checks pass each, among them slack,
DRC (3 of 3), LVS, routing, electrical, IR and power.

=================  ==========================  ==========================
Item               ``mac_bank`` F7             ``resolve`` F7
=================  ==========================  ==========================
setup, SS          +0.4 ps                     +2.2 ps
hold, FF           +3.4 ps                     +4.1 ps
clock-pin slew,    **60.806 ps** at 1 pin      **60.375 ps** at 3 pins
TT (at most 60)    (``u_compare/cmp_bypass     (``u_df/g_peer_weight[0]``
                   [1]``)                      registers)
port skew          25.9 ps at SS               **46.844 ps** at FF (at most
                                               46.65), 2 of 334 registers
                                               (``u_result.rs_data``)
IR drop, VDD/VSS   0.20 % / 0.28 %             0.18 % / 0.22 %
power (TT)         70.27 mW                    82.62 mW
=================  ==========================  ==========================

Sign-off's DRC and LVS pass on ``resolve`` F7 although its router reported
45 violations. The routed ECO of each partition splits clock leaves whose
pins read over 60 ps of slew at SS in its own session: ``mac_bank``'s
failing pin was not among those it read over, and ``resolve``'s
``g_peer_weight[0]`` leaf (72 ps there) was among the listed pins, yet
reads 60.4 ps at TT in sign-off after the stage. F6H had passed clocks on
the same routed ECO; F7's hold ECO and its routes came after it on
HEAD's flow. Both misses are within 1 ps, and the mend belongs in the
final stage (a margin on the split, and a clock-slew reading after the
hold ECO); it was not made in this pass.

Run T10M, its end
=================

The second start's hold edit put 439 buffers at 272 endpoints; its
detailed route stopped at ``u_intake.word[135]``'s SE pin (DRT-1231, as
in T11 and T12), destroyed that cell's five nets' wires, routed again
(1,627 violations after the first pass), and then stayed at 136 violations.
The stage wrote that database, as it then did. The Vt stage read setup
-24.9 ps (TNS -314.9 ps) at SS and swapped 36 cells, to -9.8 ps (TNS
-124.4 ps). Rounds 2 and 3 were left out by the print gate
(``6_0_eco_round2.skipped``, ``6_0_eco_round3.skipped``), as they must be
on a layout other than T12V's and T13's.

The retry on T10M's database
----------------------------

``runs/scripts/diag/retry_route.tcl`` (the report reader of
``eco_hold.tcl``'s new retry, on T10M's hold-ECO database and its router
report, twelve threads): the 136 violations named 181 nets, of which 179
signal nets lost their wires; after a plain global route the detailed
router read 899 violations after its first pass, then 44, 23, 1, 1 and
0, in about 55 minutes. The retry that ``eco_hold.tcl`` now makes is the
same one, in the stage's own session; it has not yet run there.

Not done in this pass
=====================

The partitions' final stages on the new retry, with a mend for their
clock-pin slew and ``resolve``'s port skew; the top built from synthesis
on their views and its own ECO survey; ``make signoff`` to its end; the
1.116 GHz ECO.
