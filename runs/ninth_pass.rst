=================================================
Ninth pass: run T14, a third routed ECO of the top
=================================================

Where the eighth pass stopped
=============================

T13, the top after two routed ECO rounds, had a whole sign-off run with
SIGNOFF FAIL: 27 checks pass, failed: clocks (clock-pin slew 62.8 ps
against 60 ps at TT at three pins of one reorder-buffer leaf), open:
slack (setup -8.8 ps at SS, 35 endpoints, all from ``u_hash.slot_valid``
into ``u_intake``). Flat timing of T13 read -42.9 ps of setup at SS on
``u_rob/hd_data`` into ``resolve``'s aliasing-group SRAMs. Run T13H (two
buffers out of the setup paths) had been stopped before its route was
written.

What T13's files show
=====================

Clock slew
----------

``runs/scripts/diag/leaf_slew.tcl`` (T13's final database with sign-off's
TT parasitics, one corner in the session) on the failing leaf,
``clkbuf_1_0__f_u_rob/g_entry[29].u_da_info.gated_clk`` (BUFx24 at
332.5, 296.7 um): its output reads 13.1 ps of slew, and its 13 clock pins
lie from x = 300.9 to 352.7 um. The pins within 21 um of it read 27 to
45 ps; the seven 28 to 38 um away, at its west end, read 50.6 to 62.8 ps.
The slew is the wire's, not the driver's, which is why the BUFx24 did not
help. The same scan of every clock pin over 45 ps at TT (107 pins) found
one more leaf near the bound, ``g_entry[27]``'s (58.8 ps, pins 30 to
40 um west of its BUFx16f), and others up to 57.2 ps (``g_entry[2]``,
``g_entry[6]``), whose nets T14 leaves alone.

Setup
-----

Every one of the 35 endpoints runs from ``u_hash.slot_valid`` through the
dispatch stage's select logic (``_3707_`` to ``_4504_``) and then one of
several fan-out branches to the intake registers' enables. The paths carry
placement and repair buffers in series behind stronger drivers
(``place6844`` BUFx6f behind a BUFx12f, ``place6836`` and ``place6832``
BUFx3 behind AND3 gates, ``u_dispatch/place6884`` behind an OAI21,
``rebuffer12268`` between two BUFx12f).

``slot_valid`` launches 95 ps after the intake registers' clock (leaf
``clkbuf_leaf_84`` adds 98 ps at SS). Moving its clock pin one stage up
(``EVPN_ECO_HOLD_CLOCK_MOVE``) read +6.6 ps of setup in a slack-step
trial, but the net above that leaf reads 133 to 177 ps of slew at TT at
its leaf inputs, so the register's clock pin would break the 60 ps
clock-slew bound; and a scan path from it then needs hold buffers
(-57.2 ps at SS). Not used.

Slack-step trials on T13's final database (SS, mixed parasitics:
placement estimates on the changed nets, T13's routed SPEF elsewhere):

=======  ==========================================  ============  ===========
Trial    Edits                                       Setup WNS     Hold WNS
=======  ==========================================  ============  ===========
t14s     the two leaf splits alone                   -8.8 ps       -0.9 ps
t14a     splits, five buffers out, ``_2260_`` AND3x2 -3.9 ps       -0.9 ps
t14b     t14a and ``slot_valid``'s clock moved up    +6.6 ps       -57.2 ps
t14c     t14a, ``place6841`` out, ``rebuffer17385``  +6.6 ps       -0.9 ps
         BUFx2 to BUFx6f, ``_2738_`` AO21x2
=======  ==========================================  ============  ===========

In t14a the worst path moved to a second branch (``place6845`` through
``rebuffer17385``, a BUFx2 behind a BUFx12f, into ``u_intake.word[102]``),
which t14c's three edits mend; its worst paths are then
``u_resolve/hd_data[24]`` (+6.6 ps), ``ntf_data[40]`` and
``u_intake.skid_data``.

Flat timing's ``hd_data`` paths
-------------------------------

T13's flat report (``runs/scripts/flat_t13.sh``, func SS) has four start
points under 0: ``u_rob/hd_data[20]`` (-42.9 ps), ``[18]``, ``[24]`` and
``[21]``. On the top side, ``hd_data[20]`` runs through ``u_rob/_14719_``
(INVx2, 20 fF at 127 ps of slew) and ``place8267`` (BUFx2, 20 fF, 129 ps of
delay); ``hd_data[24]``'s register drives 17 fF at 222 ps of slew into
``u_rob/_14715_`` (INVx3, 32 fF) and ``place8272`` (BUFx3, 90 ps);
``hd_data[18]`` runs through ``u_rob/_14721_`` (INVx2) and ``place8265``
(BUFx6f, 22 fF); ``hd_data[21]`` through five BUFx4f repeaters, which a
resize does not shorten. Inside ``resolve`` each path carries hold
buffers ahead of the SRAM's address (up to 88 ps each).

Run T14: a third routed ECO round on T13
========================================

``runs/scripts/run_t14.sh`` (environment ``runs/scripts/t14_env.sh``) on
T13's final database and SPEF, with the partitions' sign-off views, in the
steps of ``flow/lib/eco_hold.tcl`` (slack at SS, count at FF, count at
SS, edit on twelve threads) and ``flow/lib/eco_vt.tcl``. New in the hold
ECO: ``EVPN_ECO_HOLD_CLOCK_SPLIT`` (a new buffer of a named master on a
leaf's input net, at the centre of the leaf's n clock pins farthest from
it, takes those pins, so that they keep the leaf's depth). Its edits:

* six buffers taken out (``place6844``, ``place6836``, ``place6832``,
  ``u_dispatch/place6884``, ``rebuffer12268``, ``place6841``) and three
  resizes on the same paths (``_2260_`` AND3x2, ``_2738_`` AO21x2,
  ``rebuffer17385`` BUFx2 to BUFx6f);
* seven resizes of the top's drivers on the ``hd_data`` paths that flat
  timing reads short: ``u_rob/_14719_`` INVx2 to INVx4, ``place8267``
  BUFx2 to BUFx6f, ``u_rob/_14721_`` INVx2 to INVx4, ``place8265`` BUFx6f
  to BUFx12f, ``u_rob/hd_data[24]``'s register SDFHx1 to SDFHx2,
  ``u_rob/_14715_`` INVx3 to INVx6, ``place8272`` BUFx3 to BUFx6f;
* the two reorder-buffer leaves parted, seven pins each, to a BUFx16f
  (``eco_clock_delay_634`` for ``g_entry[29]``, ``_635`` for
  ``g_entry[27]``).

With the edits in place the counts put 92 hold buffers at FF (most of them
at ``u_intake.skid_data`` from the intake ports, whose hold on T13 stood
between 0 and the 6 ps target) and took three off again at SS, where they
cost ``u_notify/array_count`` 24 ps of setup: 89 buffers at 70 endpoints.
The edit step read setup +2.8 ps and hold +3.8 ps with both corners
loaded and mixed parasitics, routed 190 changed nets again (incremental,
then plain global route), and the detailed router took its violations from
756 after the first pass to 46, 29, 2, 2 and 0 (39 min on twelve threads).

The Vt step then read setup -1.3 ps at SS (TNS -3.9 ps) and hold +0.2 ps,
and swapped nothing: the three endpoints left (``u_intake.skid_data[69]``,
``[30]``, ``[159]``) run from ``slot_valid`` through ``rebuffer17385`` and
``rebuffer12086`` (two BUFx6f in series) on cells that are SLVT already.
The estimate of the changed nets from placement had read the paths 4 ps
better than their routes.

Read one corner a session on T14's final database and the final stage's
own SPEF (``runs/scripts/diag/leaf_slew.tcl``, ``worst_paths.tcl``): the parted
leaves' pins read 12.1 to 13.2 ps of clock slew at TT, and the rest of the
two leaves 15.1 to 22.5 ps (62.8 and 58.8 ps on T13 with sign-off's
parasitics); setup -1.3 ps at SS
(next ``u_notify/array_count[4]`` at +0.8 ps, from the ``ntf_ready`` input
through four hold buffers), hold +1.3 ps at FF.

Run T14B: one more buffer out, on T14
=====================================

``runs/scripts/run_t14.sh`` again, on T14's final database and SPEF
(environment ``runs/scripts/t14b_env.sh``, fourteen threads):
``rebuffer12086`` taken out (a BUFx6f behind ``rebuffer17385``, BUFx6f
since T14, on every path of T14's miss) and ``rebuffer12114`` (a BUFx2 on
the same paths) resized to BUFx4f. In a slack-step trial (t14ba) the
intake endpoints left the list of the worst, whose head was then
``u_notify/array_count[4]`` at +0.8 ps (from the ``ntf_ready`` input
through four hold buffers, not touched here); a trial that also took out
``rebuffer12106`` read the same. Counts: at FF, 12 buffers for the
endpoints between 1.3 and 5.9 ps of hold (``u_intake.word[56]``, the
notification queue's ``ntf_data`` and ``array_count``); at SS two came
off again at ``array_count``, where their setup fell to 3.8 ps: 10 buffers
at 9 endpoints. The edit step read setup +3.1 ps and hold +4.2 ps with
both corners loaded; it routed 20 changed nets again, and the detailed
router took its violations from 70 after the first pass to 7, 8, 2, 2 and
0 (52 min on fourteen threads, most of it in its first two passes over
the whole die). The Vt step read setup +3.1 ps (TNS 0) and hold +4.2 ps,
and swapped nothing. SLVT 12.17 % of 47,179 cells (``make check-slvt``).

Flat timing of T14 and T14B
===========================

``runs/scripts/flat_t14.sh`` (each variant's final netlist and SPEF with
``mac_bank`` F6H and ``resolve`` F5E, every loaded net annotated, two
sessions at a time, one thread each):

=========  ==========  ===========  ==========  ===========  ==========
Mode       Corner      T14B setup   T14B TNS    T14B hold    T14 setup
=========  ==========  ===========  ==========  ===========  ==========
func       SS          -33.3 ps     -0.17 ns    +19.5 ps     -33.2 ps
func       FF          +164.2 ps    0           +0.9 ps      +165.4 ps
shift      SS          +3,561 ps    0           +18.9 ps     +3,561 ps
shift      FF          +4,002 ps    0           +0.9 ps      +4,002 ps
capture    SS, FF      as shift     as shift    as shift     as shift
=========  ==========  ===========  ==========  ===========  ==========

T14C (``flat_t14.sh t14c``, one session at a time) reads the same as
T14B in every mode and corner but for the func SS TNS, -0.16 ns: its Vt
swaps lie on two input-port paths, away from the ``hd_data`` paths that
carry the misses.

Hold is met flat in every mode and corner. The resized drivers took
``hd_data[20]`` and ``[24]`` off the list of misses (T13: -42.9 and
-35.1 ps) and the func SS TNS from -0.33 to -0.17 ns. What is left starts
at ``u_rob/hd_data[21]`` (-33.3 ps: its register drives a BUFx6f and
five BUFx4f repeaters in series across the reorder buffer, 224 ps from
its output to the last repeater's), ``[30]``, ``[18]`` and ``[19]``; inside ``resolve`` each
path then carries about 110 ps of hold buffers ahead of the SRAM's
address. A resize at the top does not reach either part: the repeater
chain needs the register placed nearer to ``resolve`` or a faster route,
and the hold buffers need ``resolve``'s input hold budget for these pins
revised, which means hardening ``resolve`` again.

T14B's sign-off run, stopped
----------------------------

``signoff run signoff/evpn_top.toml -j 13 --record --out
build/signoff/evpn_top_t14b`` (log ``runs/signoff_t14b.log``) on T14B's
files with ``mac_bank`` F6H and ``resolve`` F5E, the slack and clocks rows
out of ``signoff/pending``. It was stopped after 42 minutes, before DRC,
mutants and the rest had reported, to leave the cores to T14C's run; it
wrote no report and no record. By then: 24 checks pass (among them
clocks, 18 of 18 items: clock-pin slew and port skew met at every corner;
electrical, parasitics, routing, LVS, IR, power, equiv, crossings, bench,
gatesim, coverage), and **slack failed**, 44 of 45 items: setup at SS in
func, 2 of 20,680 endpoints, -11.5 ps at ``u_notify/array_count[4]``
(from the ``ntf_ready`` input) and -0.007 ps at ``u_result/_2424_/ENA``
(from ``res_ready``); hold met everywhere (worst +6.2 ps at FF).

Both are input-port paths, which the flow's own sessions read as met
(+0.8 ps and more). The port budgets are set against the register whose
clock arrival is nearest the mean at every corner
(``/opt/signoff/sdc.tcl``, ``at_mean_arrival``), which each session
chooses on its own parasitics and corners: sign-off's reference register
(``u_notify/g_land[0].u_spare.q[35]``) reads 854.6 ps of late arrival at
SS, where the flow's session had read 842.1, so every input path reads
about 12 ps tighter in sign-off, and its hold about 12 ps looser. On T13
the same two endpoints had read +16.8 ps and -0.9 ps in sign-off; T14 put
two hold buffers (``eco_hold_719``, ``eco_hold_663``) on
``array_count[4]``'s path, where the flow read hold under its 6 ps target
at FF and sign-off reads +17.4 ps. ``_2424_``'s path (a clock gate's
enable) reads +103 ps of hold at FF in sign-off.

Run T14C: four Vt swaps on T14B
===============================

``runs/scripts/run_t14c.sh``: ``flow/lib/eco_vt.tcl`` on T14B's filled
database with named swaps (``EVPN_ECO_VT_SWAPS``, new), made before its
own passes and carried to a fresh copy of the input, so that no wire
changes: ``eco_hold_719`` and ``eco_hold_663`` BUFx2 RVT to SLVT on
``array_count[4]``'s path, ``u_result/hold18007`` (BUFx2, 62 ps at SS)
and ``u_result/_2387_`` (OA21x2) RVT to SLVT on ``_2424_``'s path. Its
session read setup +3.1 ps and hold +0.9 ps at FF (from +4.2, the flow's
reading of ``array_count``'s hold, about 12 ps under sign-off's); its own
passes swapped nothing. The final report and GDS followed.

T14C's sign-off run
-------------------

``signoff run signoff/evpn_top.toml -j 14 --record --out
build/signoff/evpn_top_t14c`` (log ``runs/signoff_t14c.log``), a whole run
on T14C's files with ``mac_bank`` F6H and ``resolve`` F5E, with no
``evpn_top`` row in ``signoff/pending`` (09:06 to 10:29; DRC 4,785 s,
314 windows; CI ran in a fresh clone beside it). Verdict: **SIGNOFF
PASS**, 29 checks pass; not applicable: frozen, antenna, rebuilt, faults,
record (its 16 figures written to ``runs/signoff.csv``).

* slack, 45 of 45 items: setup +0.9 ps at SS in func (``ntf_ready`` into
  ``u_notify/ntf_data[79]``; ``array_count[4]`` +11.6 ps, ``_2424_/ENA``
  +44.9 ps), hold +6.2 ps at FF (``u_result/res_data[54]``), met at every
  corner in every mode;
* clocks, 18 of 18 items: clock-pin slew 57.2 ps at TT against 60
  (``u_rob/g_entry[2]``'s leaf, which no round touched), port skew
  43.0 ps against 46.65 ps;
* DRC (258 rules), LVS (traced to the cells' pins; no device deck in the
  kit), routing, parasitics, electrical, IR (VDD 1.69 %, VSS 1.94 %
  against 2 %), power 381.7 mW, equiv, crossings, bench, gatesim, mutants,
  coverage, levels and goals pass.

Own checks: ``make scan-sim`` PASS at every level (12 chains through the
top, 9,884 shift cycles) and ``make xcheck`` PASS (10 control outputs
known for 400 cycles after reset), on T14B's netlist and again on T14C's;
SLVT 12.18 % of 47,179 cells on T14C (``make check-slvt``).

Outcome
=======

T14C is the top's first layout with SIGNOFF PASS, at 1.071 GHz (0.933 ns),
beside ``mac_bank`` F6H and ``resolve`` F5E, both signed off in the sixth
pass. Its margins are thin: setup +0.9 ps at SS on an input-port path,
clock-pin slew 2.8 ps under the bound on a leaf that no round touched,
port skew 3.6 ps under its bound. Flat timing still misses setup by
33.3 ps at SS on ``hd_data`` into ``resolve``, which the partition's view
does not show; it stays a listed own-check item. The 1.116 GHz timing ECO
of the plan has not started.
