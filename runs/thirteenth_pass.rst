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

Run F10
=======

==========  ==========  ===================================================
Run         Level       Result
==========  ==========  ===================================================
F10         mac_bank    old outline, 62.4 % at the start: global routing
                        did not converge, stopped
F10M        mac_bank    new outline, RTL of b71df17: global route without
                        overflow; stopped in detailed routing when the RTL
                        changed
F10P        mac_bank    new outline, RTL of a4485ee: under way
F10         resolve     RTL of e64907b (``resolve`` has not changed since),
                        final stage on the flow of 5199599: see below
==========  ==========  ===================================================

Not done in this pass: the top's layout, any sign-off run on the current
design, flat timing, the own checks and the 1.116 GHz ECO.
