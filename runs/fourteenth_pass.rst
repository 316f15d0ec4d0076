=====================================================================
Fourteenth pass: the walker told of aging, runs F11, F12 and T23P
=====================================================================

Where the thirteenth pass stopped
=================================

No layout of the current design was signed off. ``resolve`` F10 had failed
sign-off on clock-pin slew (80.9 ps at TT against 60, the far
``rs_data[35..39]`` group), signal slew at FF (326.2 ps against 320, 19
pins in ``u_context``) and the record (latency 15 against 16). ``mac_bank``
F10P's final stage had been cut. The top had been laid out only through
its clock tree (T21P, T22P). One fault found by a probe was not mended:
with aging disabled a walker still asked for a grant after every visit.

Changes
=======

Walker and aging enable (commit ee17de5)
----------------------------------------

``mac_bank`` gets an ``age_enable`` input, ``CTRL`` bit 3 from the top,
registered at the bank's port. With it low the walker asks for no grant,
drops a request it has made, and starts a window visit as soon as it moves
to the next set, so ticks counted during a long visit are worked off back
to back. A grant already on its way is kept and spent on one more aging
visit. The top charges every bank one window visit at every tick while
aging is disabled.

Test: ``test=aging`` now also runs ``walker_under_reads`` on every bank at
``AGE_PERIOD`` 8 with aging disabled (one descriptor a cycle to the bank for
eight windows, then a fifth move). On the RTL of commit 7303c88 it fails:

.. code-block:: text

   ERROR: move after eight windows of reads of bank 0: event 3 with move count 5 and frozen 1, expected event 2 with move count 1
   ERROR: move after eight windows of reads of bank 1: event 3 with move count 5 and frozen 1, expected event 2 with move count 1
   BENCH FAIL

On the RTL of ee17de5 it passes, as do the other eleven runs of the bench
(Verilator; workload 0.9987 descriptors a cycle, latency 15).

Pacing charge from a register, scan outputs (commit b560a16)
-----------------------------------------------------------

``top_pace`` registers each bank's aging-visit and window-visit charge
before it counts, one cycle after the grant or tick. In T22P the grant
reached the pacing adders 618 ps into the cycle, 160 ps of it wire from
bank 3's ``age_req``, and the counters missed by 65 ps placed. Section 5.5
of the specification gives the new counting delays and why no bound moves:
the writes that stop the port count descriptors and installs as they are
taken, and the walker bounds its own writes, so a visit counted a cycle
late only makes the port pause a cycle later for the walker's reads. The
bench's 12 runs pass on this RTL.

``constraints/evpn_top.sdc`` times ``scan_out`` over the 10 ns scan period
in ``func`` and in the flow's merged mode, as ``scan_in`` already was. The
pins carry no function in ``func``: the RTL ties them low, and sign-off's
equivalence check, which holds ``scan_en`` and ``test_mode`` at 0, lists
the scan ports as inserted. T22P's worst endpoints were these pins (-193.0
ps over one core period).

Routed ECO rules (commit a3baf05)
---------------------------------

Two rules of ``flow/lib/eco_route.tcl`` answer F10's sign-off misses.

* A register clock pin over the slew bound whose leaf driver stands far off
  moves to the nearest leaf of the same tree (``leaf_part::reattach``): the
  leaves' drivers, followed up through buffers, reach the same net that
  neither the tree builder nor an ECO named. The new driver must be at most
  half as far and within 30 um. Run on F10's final database as a dry run
  (``runs/scripts/diag/reattach_dry.tcl``), it moved ``rs_data[35,36,38]``
  from a part buffer 70 to 80 um away to ``clknet_leaf_9_clk_regs`` 12 to
  17 um away, and ``rs_data[39]`` from 37.5 um to 10.9 um. A first version
  that followed the buffers up to the clock port would have moved
  ``rs_data[39]`` to a leaf of the gated trunk.
* A signal net whose load slew stays over 260 ps after the design repair on
  the routed parasitics gets a twin of its combinational driver at the
  centre of its farther half of loads. F10's ``u_context/_02472_`` is an
  INVx13 (SLVT, the largest inverter) driving 78 select loads; it read
  291.7 ps at the far loads on F10's first route (the flow's extraction of
  ``5_route.odb``), which the repair left, and 316.1 ps on the final
  database in the flow's extraction, where sign-off read 316.1 ps at SS and
  326.2 ps at FF.

Top clock tree target (commits fa8929c, ad1ecb1)
------------------------------------------------

``tree_trim`` balanced every element against the median clock arrival of
all registers. At the top that median is set by the register tree, some
9,000 registers behind the 27 delay buffers that the tree builder put in
for the partitions' insertion delay; the partitions then gained four to
eight buffers each to meet it, and the registers were clocked at a median
of 1,054 ps at SS (T21P). At a level with partitions the target is now the
latest of the partitions' and register tree roots' arrivals with the delay
buffers right ahead of their pins taken out, so a late register tree loses
buffers instead. A level without partitions keeps the median.

Flow settings (commit ee17de5)
------------------------------

``mac_bank`` runs on nine threads (``THREADS_mac_bank`` in
``flow/flow.mk``), since its detailed route took 2 h 11 min on six in
F10P, and the other levels on six. Its repairs up to global route aim 50 ps
above the clock (``SETUP_SLACK_MARGIN``), since F10P lost 47.6 ps of setup
from global route (+9.3 ps) to the routed database (-38.3 ps).
