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

``mac_bank``'s synthesis netlist (path strings aside), floorplan, global
placement and repaired placement are byte for byte those of F6.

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
