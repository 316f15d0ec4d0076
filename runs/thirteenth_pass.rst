=====================================================================
Thirteenth pass: repairs at the ports, the 2:1 outline, run F10
=====================================================================

Where the twelfth pass stopped
==============================

The signed-off set stood (``mac_bank`` F6H, ``resolve`` F5E, the top's
T14C, configurations of commit be60d2d). Six faults at the ports of
``evpn_top`` were then found, each on a legal input: clean descriptors
behind SA/DA clashes took up to 19 cycles; lost bank read slots piled up
under a read stream to one bank (up to 29 cycles); with aging off the move
window never advanced; a loaded bank's walker fell behind the ticks and never
caught up; a core reset alone lost accepted AXI transfers; and DF by modulus
elected ordinal 5 for BD 4095. Three requirements were met more weakly than
written: the top's outline (1.54:1, long edges north and south), its west
pin order (notification, result, descriptor from the north) and the
hand-off SDC (mode ``all`` unless a variable named another). Every level
is laid out again for these; this machine held no build at the start.

Repairs and their tests
=======================

Each fault has a test in an existing run of the testbench, written from the
fault's description and seen to fail on the RTL of commit 5b1e5c7 (lines in
the commit message of 8984ae0). The table gives the failing figure before and
the bench on the RTL of commit a4485ee after (Verilator, the project's bench
with a probe of each bank's issue stage; the probe is not committed).

=====================================  ==============================  ======================
Fault (run, task)                      5b1e5c7                         a4485ee
=====================================  ==============================  ======================
clash latency (conflict,               16 17 18 19 19 19 18 17 16 15   16 x 6, then 15 x 4
``clash_latency``)
inserts then reads (conflict,          up to 17 (5 inserts), 29 (8)    15 or 16
``inserts_before_reads``)
window with aging off (aging,          freeze, moves 5                 move, moves 1
``window_without_aging``, period 8)
walker under reads (aging,             freeze, moves 5, every bank     move, moves 1
``walker_under_reads``)
walker pass under bursts (aging,       285 ticks                       within 258 ticks
``walker_pass_under_bursts``)
AXI across a core reset (reset_core)   18 error lines                  pass
DF at BD 4095 (resolve,                ordinal 5 elected               ordinal 0
``modulus_at_high_bds``)
=====================================  ==============================  ======================

The clash is found from the CRC of the descriptor on the pins; the port
takes nothing in the next cycle. Commands and MAC installs take a cycle in
which the port takes nothing, and descriptors go first at dispatch. The
AXI transfer state resets with the control reset alone. The tick and the
move window run whenever ``AGE_PERIOD`` is not zero. ``nibble_mod5`` folds
15 to 0.

Port pacing, four rounds
========================

A bank's lost read slots came from forced writes (a full write buffer of 4)
and from learns held at the head for event room (an event FIFO of 8
draining at 0.4 events a cycle). Bounding every clash-free descriptor to 16
cycles whatever the input needs both gone, and a stop at the port instead.
The probe counted, over all twelve runs, the cycles lost to forced writes
and room holds while a request waited, and the cycles in which a request
waited in a bank queue. The first row is the bank of 5b1e5c7 under the top
of the first repairs (clash bubble, command turn), before any pacing: 966
room holds and 40 forced writes in the ``learn`` run.

========  ========================================  ================  ===========  ==========
Round     Change                                    Lost/wait cycles  Workload     Failing
                                                    (all runs)        desc/cycle   runs
========  ========================================  ================  ===========  ==========
\-        banks of 5b1e5c7, before the pacing       1,006 / 1,874     1.0          \-
                                                    in ``learn``
                                                    alone
e64907b   event FIFO 32, write buffer 12, port      0 / 0             0.996        workload,
          pacing of writes, 12 slots a tick                                        reset_core
5199599   walker reads apart, visit charged by      0 / 0             0.996        workload
          kind, grants asked for ahead
a7c18e5   clash and port charges registered         0 / 0             0.9934       \-
a4485ee   pause from registers only; write          0 / 0             0.9987       \-
          buffer 14, pacing limit 10
========  ========================================  ================  ===========  ==========

Causes found on the way, each read on the probe's traces:

* Charging 12 slots at every tick ran away below a period of 12: with aging
  off and ``AGE_PERIOD`` 8 the port stayed closed for good.
* The walker's reads were repaid out of the pacing's slack of writes, so a
  busy bank's walker waited without end; in ``walker_pass_under_bursts``
  bank 3's write buffer held 5 to 6 learn writes for hundreds of cycles and
  the walker, which reads only with the buffer empty, dropped 12 to 25
  ticks (275 to 289 ticks a pass). A separate count of walker reads, repaid
  after the writes owed, fixed the starving; a walker that had fallen behind
  still caught up no faster than one grant round trip a visit, so it now
  asks for the next grant during a visit.
* The top's CI floorplan read -44.6 ps at ``u_intake/desc_ready`` (repair
  margin of 20 ps included) with the CRCs, the clash and the pacing's
  selection in front of the ready register, and -36.8 ps at ``ready_q``
  once the clash and the port charges were registered, the pause still
  reading the dispatch stage's grants. The pause now reads registers only.

The workload's check of no ``desc_ready`` low in conflict-free traffic gave
way to the requirements' 0.99 descriptors a cycle, because the port now
pauses where every local SA could write its bank.

Area
====

The event FIFO of 32 entries and the write buffer of 14 more than double
``mac_bank``'s logic: synthesis of the RTL of 5199599 (write buffer 12)
gave 47,611 cells and 6,881 um2 of cells against 21,838 and about 3,300
um2 before, the FIFO alone 2,881 um2. At the old outline that is 62.4 % of
the free core, where global routing of run F10 did not converge in 30 extra
iterations. The logic region between the SRAM columns grows from 43.6 to
77.7 um (``mac_bank`` 115.56 x 255.42 um, 35 % at the start); run F10M at
that outline routed globally with no overflow (41.3 % of M2 to M5 used).
An event FIFO sized to the top's 32 reservations is the simplest exact
bound; a smaller FIFO with learns refused for event room would cost less
area and has not been tried.

Top outline and pins
====================

The top is 359.64 x 719.28 um, twice as tall as wide: resolve and banks 2
and 3 south of a spine of 204.93 um, banks 0 and 1 north of it, mirrored,
so that every partition's ports face the spine; the north edge's pins stand
over the corner west of banks 0 and 1. The west edge carries descriptor,
result and notification from north to south. On the CI variant (partitions
as abstracts of their CI floorplans, RTL of a7c18e5):

.. code-block:: text

   outline 359.640 x 719.280 um, west edge 2.00 times the north edge
   evpn_top: PASS, 0 problems
   check: channel evpn_top 10.872 12.0 PASS

The same check on the old pin order printed ``FAIL west pins are not in the
forwarding pipe's field order``.

Partition runs F10
==================

==========  ==========  ===================================================
Run         Level       Result
==========  ==========  ===================================================
F10         mac_bank    old outline, 62.4 % at the start: global routing
                        did not converge, stopped
F10M        mac_bank    new outline, RTL of b71df17: global route without
                        overflow; stopped in detailed routing when the RTL
                        changed
F10P        mac_bank    new outline, RTL of a4485ee: global route
                        without overflow (44.2 %), +9.3 ps after repair;
                        0 router violations; the final stage's Vt step
                        read setup -27.6 ps (TNS -57.2 ps), hold +4.5 ps;
                        its routed ECO still running when this was
                        written
F10         resolve     RTL of e64907b (``resolve`` has not changed since),
                        flow of 5199599: routed, 0 router violations after
                        the final stage's ECOs; flow's final report setup
                        +5.6 ps, hold +6.2 ps, 20,643 cells, SLVT 24.9 %
==========  ==========  ===================================================

``resolve``'s whole sign-off run on F10 (``signoff run
signoff/resolve.toml -j 6`` in a clone of commit 4e24953 holding F10's
build; the first run, in F10's own clone of 5199599, failed the bench
checks on that commit's older testbench and is not counted):

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail slew/func/FF: 19 pins over; worst u_context/_11902_/C 0.3262 ns (at most 0.32)
   FAIL  clocks       12 of 15 items passed
           fail slew/func/TT: 80.897 ps (at most 60), u_result.rs_data[35]$_DFF_P_/CLK; 4 of 3386 pins over
   FAIL  record       15 of 16 items passed
           fail bench_latency_cycles: 15, recorded as 16 (within 0.32)
   SIGNOFF FAIL resolve (not signed off): 24 passed; failed: clocks, electrical, record

Setup +5.6 ps at SS and hold +4.7 ps, IR 0.25 % VDD and 0.24 % VSS, power
82.85 mW, mutants 29 of 30 and 20 of 20, DRC, LVS and gatesim pass. The
clock miss is F9's: the ``rs_data[35..39]`` port registers stand 50 to 60
um from their leaf driver, and no rule of the final stage yet serves such a
group. The record miss is the new latency against ``runs/signoff.csv``,
which holds the ninth pass's signed-off figures. The three misses are
listed in ``signoff/pending``.

Top preview T21P
================

T21P is the top of commit 46cdee2 (RTL of a4485ee) built by ``make`` from
synthesis through its clock tree, on views written from the partitions'
clock-tree databases (``make views-cts-LEVEL`` on F10P and F10), in a
scratch clone at 6 threads. The partitions' layouts were not needed, so
make was told to leave them (``-o``). Placed with ideal clocks
(``judge.txt``):

.. code-block:: text

   judge: cells            42132
   judge: setup_wns_ps     -275.4
   judge: setup_tns_ps     -6424.1

Read on the placed database with ideal clocks, grouped by endpoint (SS,
placement parasitics):

==========================================  ==========  ========================================
Endpoints                                   Worst (ps)  Path
==========================================  ==========  ========================================
``scan_out[*]`` (9 of the 60 worst)         -275.4      ``u_bank3/scan_out[1]`` to the north
                                                        edge's pins, about 700 um of wire, with
                                                        half a core period of output delay
``u_pace`` ``queued``, ``reads`` (44)       -190.0      a bank's ``age_req``, the dispatch
                                                        arbitration, then the pacing's adders
``u_intake`` ``port_charge``, ``clash_q``   -71.1       the port CRCs, XNOR chains 14 deep,
                                                        then the bank compare
==========================================  ==========  ========================================

After the clock tree the flow's repair read -492.1 ps setup and -134.6 ps
hold, and 4,625 hold buffers went in. The tree reaches the registers at a
median of 1,054.2 ps at SS. The register tree stands behind 27 delay
buffers (``delaybuf_289`` to ``_315``, 17.5 ps each) that part from the
gated and partition trunk right after the clock port's five wire buffers
(245 ps). The partitions hang on the other side, and ``tree_trim`` put
four to six delay buffers ahead of each (bank 3's clock pin at 715.8 ps
behind eight of them after its second pass), so that their registers,
some 340 ps inside, meet the median.
With the specification's 5 % OCV the two sides are derated apart over some
800 ps each. Read with propagated clocks on the tree database:

.. code-block:: text

   u_dispatch       worst   -136.0 at u_dispatch/avail[4]$_SDFF_PN0_/D
   u_intake         worst   -190.9 at u_intake/port_charge[0]$_SDFF_PN0_/D
   u_notify         worst    -58.7 at u_notify/ntf_data[113]$_DFFE_PP_/D
   u_regs           worst   -234.0 at u_regs/axi_wready$_SDFF_PN0_/D
   u_pace           worst   -326.4 at u_pace/g_bank[3].queued[3]$_SDFF_PN0_/D

Commit 4e24953 mends the two RTL causes without a change of function:
``top_crc`` computes each CRC bit as a balanced XOR tree over a mask, and
``top_pace`` adds only registers, with the dispatch stage's grants choosing
among the sums at the end. T22P is the same preview on that RTL (4
threads), placed with ideal clocks:

.. code-block:: text

   judge: cells            41957
   judge: setup_wns_ps     -193.0
   judge: setup_tns_ps     -1197.7
   u_pace           worst    -65.0 at u_pace/g_bank[0].queued[5]$_SDFF_PN0_/D
   u_intake         worst     -1.6 at u_intake/group_tag[2]$_SDFFE_PN0P_/D

The port's clash paths now meet. The pacing gained 125 ps but still misses:
on its worst path the grant leaves the dispatch stage at 618 ps, 160 ps of
it wire from bank 3's ``age_req``, and synthesis has merged the late
selection back into the adders, ten gates deep (335 ps). The grants need a
register ahead of the counters, or a kept selection stage, and the bound of
section 5.5 derived again for a charge one cycle late. The scan outputs are
the worst endpoints (-193.0 ps).

Not mended: the scan outputs, which need the chains to end in top
registers near the pins rather than in a far partition, and the tree, whose
register side needs a common trunk with the gated and partition side.

Probes of the aging traffic
===========================

Two observations of the mutant work were probed on the RTL of commit
4e24953 (Verilator, a copy of the bench with hierarchical probes; not
committed).

Victim choice under aging. Five local entries in each of 64 sets of bank
3, then ``AGE_PERIOD`` 300 with aging on and 4,000 learns of new MACs at
full rate into those sets: the bench printed 22 notification mismatches in
bank 3. A probe that applied specification 6.7 to a copy of the bank's
table at every missing learn or install found the RTL's victim right in
all 2,049 cases. The testbench's model gives each entry only an age range,
guesses the lowest way when the ranges overlap, and corrects the guess from
the learn event only if that event has arrived, which at full rate it has
not (two events a learn, one sent a cycle). In bank 3 set 5 at cycle 2942
the table read ``w0:L3 w1:L2 ... w5:L2``; the RTL chose way 1, as 6.7 says,
and the model way 0. The same traffic with four idle cycles between learns
passed. The model is wrong there; survivor 13 needs that traffic.

Ticks dropped with aging disabled. In ``walker_pass_under_bursts``, with
``AGE_PERIOD`` 16 and aging disabled, bank 2's walker dropped 22 ticks
during the full-rate learns into bank 2 (every 32 cycles from cycle 89994
to 90666), while its write buffer peaked at 8 of 14 and its queue stayed
empty. The walker asks for a grant after every visit whether aging is
enabled or not (``mac_bank_walker.sv``, ``age_req <= !start_banked``), and
the top never grants one with aging disabled, so an idle walker waits for
the next tick and then makes a window visit of one set. Once a visit takes
longer than a period behind the learn writes, the ticks it counted are
never worked off, and at 7 the next are dropped. Specification 6.9 says
that with aging disabled no grant is asked for. The bank has no input
that tells it whether aging is enabled, so the mend needs one; it is not
made in this pass, and no test shows the fault yet.

Walker-read count. In the ``aging`` run at ``AGE_PERIOD`` 16 with aging on,
``u_pace``'s walker-read count reached its saturation value of 31 in banks
0 and 2 (26 and 9 cycles, 20 and 15 reads not counted). Bank 0's walker,
5 ticks behind when the period changed, was granted nine visits between
cycles 70118 and 70174; each is charged 6 reads and 6 writes, and visits of
nearly empty sets took about 6 cycles. The walker had made its reads: at
cycle 70183 it was idle with the count still at 27, and over the phase
13,572 reads were charged against 13,563 made. No bound was broken there
(write buffer at most 1, queue empty, no tick dropped). Commit 4edb360
corrects the comment that said the count saturates only below the
smallest supported period.

Not done in this pass
=====================

The top's layout past its tree, the top's sign-off, flat timing, the own
checks on the current design, the bump table of the new die, and the
1.116 GHz ECO.
