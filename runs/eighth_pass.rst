==============================================================
Eighth pass: T12V routed whole, its sign-off run, and run T13
==============================================================

Where the seventh pass stopped
==============================

T12S, the top's routed ECO on T10, had nine clock nets without wires
(the clock ECO's trunk and leaf nets), and T12V, a plain global route of
them on T12U's database, was still in detailed routing when that pass
landed. Its run was stopped with the session and had written nothing.

T12V
====

``runs/scripts/run_t12v.sh`` ran ``runs/scripts/diag/full_route_test.tcl``
again on T12U's filled database (fourteen threads): the plain global route
routed the nine nets (GRT, 9 nets), the detailed router took its
violations from 50 after the first pass to 6, 4 and 0, and a scan of the
database afterwards found no net of two or more pins without a wire
("full_route_test: after: 0 nets without a wire"). The final report and
GDS followed (``do-6_report``, ``do-gds``), and
``runs/scripts/t12_finish.sh t12v`` copied its files to ``build/evpn_top``
with its picture (``runs/img/evpn_top_routed.png``).

With the nine nets routed, the clock ECO's trunk reads later than it did
as ideal wires. By ``runs/scripts/diag/trunk_survey.tcl`` (666 port
registers, one corner a session, the partitions' sign-off views):

=======  ===========  ======================  ===========================
Corner   Mean         Intake leaves (16)      Dispatch-tap leaves 19, 80,
                      after the mean          81, before the mean
=======  ===========  ======================  ===========================
FF       566.3 ps     +30.9 to +33.1 ps       -54.4 to -58.1 ps
SS       871.6 ps     +52.1 to +56.0 ps       -56.9 to -62.3 ps
=======  ===========  ======================  ===========================

(T12S with the nine as ideal wires: intake leaves +27 ps at FF and +38 ps
at SS, mean 556.9 and 860.7 ps.) The port-skew bound is 46.65 ps (5 % of
the period), so both groups stand outside it at SS, and the dispatch taps
at FF as well.

T12V's sign-off run
-------------------

``signoff run signoff/evpn_top.toml -j 6 --out build/signoff/evpn_top_t12v``
(log ``build/signoff_t12v.log``), a whole run on T12V's files with
``mac_bank`` F6H and ``resolve`` F5E; the parasitics and routing rows were
taken out of ``signoff/pending`` before it started, the other rows kept
their T12S figures. Verdict: **SIGNOFF FAIL**, 26 checks pass; failed:
record; open: slack, clocks, electrical; not applicable: frozen, antenna,
rebuilt, faults (00:52 to 03:17, DRC 314 windows on six cores).

* pass: lock, size, placement, design, structure, grid, equiv, crossings,
  LVS, power, parasitics (every loaded net annotated: the nine nets have
  their wires), corners, macros, IR, coverage, routing, bench, gatesim,
  rtl, exceptions, constrained, sdc, mutants, DRC, levels, goals;
* record failed: hold -30.3 ps against the -60.9 ps of T10's recorded run
  (``runs/signoff.csv``; this run was not made with ``--record``);
* clocks open: port skew 72.1 ps at SS, 62.4 ps at TT and 58.1 ps at FF
  against 46.65 ps (192 of 668 port registers, the intake registers behind
  the trunk), and clock-pin slew 60.9 ps against 60 ps at TT at three
  pins;
* electrical open: slew 330.8 ps and 329.3 ps against 320 ps at
  ``u_rob/_14725_/Y`` and ``u_dispatch/_3829_/Y`` at SS in every mode;
* slack open: setup -26.7 ps at SS (``u_intake.word[60]`` into
  ``u_hash.u_slot.q[125]``, 55 endpoints, TNS -0.283 ns), hold -30.3 ps at
  FF (``u_install_fifo`` on ``ctl_clk`` into ``u_intake.word[92]``, 100
  endpoints, -2.25 ns) and -14.2 ps at TT (72 endpoints), in every mode.

Both slack misses follow from the intake leaves' later clock: they launch
later into the hash stage, and capture later from the control clock's
install queue.

Flat timing of T12V
-------------------

``runs/scripts/flat_t12v.sh`` (T12V with F6H and F5E, every loaded net
annotated, 521 s): func SS setup -77.4 ps, TNS -0.86 ns (``u_rob/hd_data``
into ``resolve``'s aliasing-group SRAM, as on T10 and T12S), hold +13.2 ps;
func FF setup +156.0 ps, hold -30.3 ps, TNS -2.25 ns (the install queue
into ``u_intake.word``, as in sign-off); shift and capture hold +5.3 ps at
SS and -30.3 ps at FF.

ECO candidates
--------------

``runs/scripts/diag/eco_candidates.tcl`` lists partition input pins with
slow slews and the slacks of named leaves' registers. On T12V at SS, 215
partition input pins read over 120 ps; the worst is
``u_resolve/hd_data[14]`` at 608.3 ps behind ``u_rob/_14725_`` (INVx3,
also one of the two sign-off slew misses), then the age window and tick
nets into the banks (up to 537.6 ps behind BUFx3 and BUFx4 cells) and the
reorder buffer's ``hd_data`` nets into ``resolve`` (BUFx2 cells at 270 to
365 ps). The flat path at -77.4 ps runs through such a net: ``place8263``
(BUFx2) drives 27 fF with 185 ps of slew, and the first cell inside
``resolve`` then takes 147 ps. Sign-off's electrical check does not count
slew at a hard macro's pin; the views time these arcs against the slew
that they see, and the top's own timing passes them, so only flat timing
shows the loss.

Port skew as sign-off reads it
------------------------------

Sign-off's clocks check on T12V (SS): port registers' arrivals against the
mean of all 8,985 ``core_clk`` register clock pins (0.8001 ns at SS, from
its timing table), not against the port registers' own mean as the
project's survey reads it. The 192 intake registers behind the clock
ECO's trunk stand 72.1 ps after that mean at SS (``u_intake.word[73]``),
62.4 ps at TT and 58.1 ps at FF (``u_intake.skid_data[37]``); the
dispatch-tap registers stand about 40 ps before it at SS
(``u_dispatch/pick_port[7]`` at 0.7607 ns), inside the bound. Clock-pin
slew: 60.9 ps at TT against 60 ps at three pins of one reorder-buffer
leaf (``clkbuf_1_0__f_u_rob/g_entry[29].u_da_info.gated_clk``, a BUFx16f).

Run T13: a second routed ECO round on T12V
==========================================

``runs/scripts/run_t13.sh`` on T12V's final database and SPEF, with the
partitions' sign-off views (``build/*/views``), in the steps of
``flow/lib/eco_hold.tcl`` (slack at SS, count at FF, count at SS, edit)
and ``flow/lib/eco_vt.tcl``. New in the hold ECO, each applied in the
slack, count and edit steps alike so that the counts see them
(tried first on T12S's database in a slack step, and seen to stop on a
cell name that the database lacks):

* resizes (``EVPN_ECO_HOLD_RESIZE``): the two drivers over the slew bound
  (``u_rob/_14725_`` INVx3 to INVx6, ``u_dispatch/_3829_`` INVx1 to
  INVx2); the reorder buffer's drivers of ``resolve``'s ``hd_data`` and
  ``hd_tag`` pins with over 200 ps at SS (``place8261``, ``8263``,
  ``8264``, ``8269``, ``8273`` BUFx2 and BUFx3 to BUFx6f; ``u_rob``
  inverters ``_14712_``, ``_14713_``, ``_14723_``, ``_14735_``,
  ``_14743_``, ``_17972_`` to INVx3 and INVx4), which carry the flat
  -77.4 ps path; the age window and tick drivers into the banks
  (``place8698``, ``8699``, ``8700``, ``8703``, ``8705`` to BUFx4f,
  BUFx6f and BUFx8); all keep their threshold voltage. Each had at least
  69 ps of hold slack at FF at its output. The ``req_data`` drivers into
  the banks were left: flat timing's worst FF hold (+1.2 ps on T12S) runs
  through them;
* the clock ECO's trunk shortened (``EVPN_ECO_HOLD_CLOCK_BYPASS``): two of
  its four delay buffers in series (``eco_trunk_delay_4``, ``_2``) taken
  out, about 39 ps at SS and 25 ps at FF earlier for the 192 intake
  registers;
* one BUFx16f ahead of each dispatch-tap leaf (``clkbuf_leaf_19``, ``80``,
  ``81``; ``EVPN_ECO_HOLD_CLOCK_DELAY``), about 19 ps later at SS;
* at the edit step only, the reorder-buffer leaf over the clock-pin slew
  bound resized from BUFx16f to BUFx24 (not in the counts).

Two trials of the slack step compared one and two trunk buffers out
(variants t13a, t13b): setup at SS read -10.3 ps either way
(``u_intake.word[151]``, on a leaf outside the trunk), and the intake
registers' paths into the hash stage (-26.7 ps on T12V) left the worst
list with two out. A third (t13c) also moved ``u_hash.slot_valid``'s clock
pin one stage up its tree (``EVPN_ECO_HOLD_CLOCK_MOVE``): setup -1.8 ps
but hold -56.6 ps at SS on a scan path, read with that net's old
parasitics; not used.

The first counts stopped twice with "invalid command name NULL": the hold
ECO numbered its new cells from 0, and ``eco_hold_0`` stood from T12S
(the stage now numbers on from the highest number in the database, and the
count step prints its trace on a failure). They then left six endpoints
under the 6 ps target at FF (``u_notify/array_count[2]`` at -1.9 ps) whose
best sites kept 27 to 80 ps of SS setup once buffered, under the 100 ps
bar; ``EVPN_ECO_HOLD_ACCEPT`` (20 ps here) takes such a miss when no site
meets the bar. Counts: 188 buffers at 180 endpoints (FF, then SS with
none added); with them in, the count step read hold +8.8 ps at SS and
setup -10.3 ps.

The edit step now runs a plain global route after every incremental one
(397 nets without a wire at that point in T13, the nets it had changed).

T13's route and final stage
---------------------------

The edit step put in the 188 counted buffers (hold -3.9 ps read with both
corners loaded and mixed parasitics), routed 397 changed nets again
(incremental, then plain global route), and the detailed router took its
violations from 1,018 after the first pass to 92, 59 and 0 (1 h 05 min
on eight threads, beside T12V's sign-off run and CI). A scan of the
written database found no net of two or more pins without a wire. The Vt
step swapped 2 cells (setup -8.8 ps at SS in its session; SLVT 12.2 %).
Read one corner a session on the final database and SPEF
(``runs/scripts/diag/routed_elec.tcl``): no slew, capacitance or fanout
miss at SS, FF or TT; setup -8.8 ps at SS; hold -0.9 ps at SS, +0.2 ps at
FF and +5.4 ps at TT. By the project's survey the intake leaves moved
39 ps earlier at SS (887 ps against 925 on T12V).

Flat timing of T13
------------------

``runs/scripts/flat_t13.sh`` (T13 with F6H and F5E, every loaded net
annotated; two sessions at a time, one thread each, beside sign-off):

=========  ==========  ===========  ==========  ===========
Mode       Corner      Setup WNS    Setup TNS   Hold WNS
=========  ==========  ===========  ==========  ===========
func       SS          -42.9 ps     -0.33 ns    +19.5 ps
func       FF          +163.8 ps    0           +1.1 ps
shift      SS          +3,558 ps    0           +6.9 ps
shift      FF          +4,002 ps    0           +1.1 ps
capture    SS, FF      as shift     as shift    as shift
=========  ==========  ===========  ==========  ===========

Hold is met flat in every mode and corner. The func SS miss is still the
reorder buffer's ``hd_data`` into ``resolve``'s aliasing-group SRAMs, now
on bits that the resizes did not reach (``hd_data[20]`` at -42.9 ps,
``[18]``, ``[24]``, ``[21]``; ``[16]``, ``[17]`` and ``[28]`` left the list).
Their top-level drivers are not all slow (``hd_data[20]`` read 134 ps of
slew at SS): the path's inputs inside ``resolve`` carry hold buffers
ahead of the SRAM, and the partition's view times that arc faster than
the flat netlist does. The mend belongs to ``resolve`` (its input budget
for these pins) or to every ``hd_data`` driver at once, not to single
bits.

Own checks on T13's files: SLVT 12.21 % of 47,085 cells
(``make check-slvt``; the partitions' figures as before).

Run T13H: stopped
-----------------

``runs/scripts/run_t13h.sh`` took the two placement buffers on every path
of T13's setup miss out of their nets (``place6844``, ``place6836``, both
behind stronger drivers; ``EVPN_ECO_HOLD_BYPASS``) and resized ``_2260_``
to AND3x2. Its edit session read setup -3.2 ps at SS with the five
changed nets estimated from placement (from -8.8 ps); the detailed route
was at 30 % of its first pass when it was stopped, to leave the cores to
T13's sign-off run. Nothing was written.

Own checks on T13's netlist: ``make scan-sim`` PASS at every level (12
chains through the top, 9,884 shift cycles), ``make xcheck`` PASS.

The reorder-buffer leaf resized to BUFx24 stays where it stood (332.5,
296.7 um) with the same loads, yet sign-off reads 62.8 ps of clock-pin
slew at TT at three of its pins (60.9 ps on T12V with the BUFx16f): its net
was routed again with the resize, and the new route is the likely cause
(not read further). A split of the leaf, as the clock ECO splits leaves,
is the mend that remains.

T13's sign-off run
------------------

``signoff run signoff/evpn_top.toml -j 14 --record --out
build/signoff/evpn_top_t13`` (log ``runs/signoff_t13.log``), a whole run
on T13's files with ``mac_bank`` F6H and ``resolve`` F5E, pending rows
for slack and the own checks only (03:28 to 04:53; DRC 4,990 s).
Verdict: **SIGNOFF FAIL**, 27 checks pass; failed: clocks; open: slack;
not applicable: frozen, antenna, rebuilt, faults, record (its 16 figures
written to ``runs/signoff.csv``).

* pass: lock, size, placement, structure, grid, design, crossings,
  parasitics, electrical (no slew, capacitance or fanout miss), corners,
  equiv, coverage, macros, bench, gatesim, rtl, exceptions, constrained,
  sdc, routing, power (381.7 mW), LVS, IR, mutants, DRC, levels, goals;
* slack open: setup -8.8 ps at SS in func (``u_hash.slot_valid`` into
  ``u_intake.word[151]``, 35 endpoints, TNS -0.095 ns); hold met at every
  corner in every mode (worst +5.9 ps);
* clocks failed: clock-pin slew 62.8 ps against 60 ps at TT at three pins
  of the reorder-buffer leaf that T13 resized (above); port skew met at
  every corner (the intake registers 72.1 ps after the mean at SS on
  T12V). It failed rather than stood open because T13's pending rows had
  no clocks row: the project's survey had read no port-skew miss and the
  leaf was resized for its slew. The row has since been added with this
  figure.

Outcome
=======

T13 is the top's first layout with every net wired, DRC and LVS clean,
electrical met and port skew met; two items stand between it and sign-off
at 1.071 GHz: 8.8 ps of setup at SS on one start point's paths, and 2.8 ps
of clock-pin slew on one leaf. Flat timing still misses setup by 42.9 ps
on ``hd_data`` into ``resolve``, which the partition's view does not show.
