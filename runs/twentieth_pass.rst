=====================================================================
Twentieth pass: the top's clock latency measured, tap chains laid out
=====================================================================

This pass began with the partitions of the nineteenth pass's rebuild
(r46: ``resolve`` finished, equal to F17R; ``mac_bank`` stopped in its
hold ECO) and no top database. ``mac_bank``'s final stage was finished
from its routed database (its stamps equal at HEAD), and the top was
previewed on ``mac_bank``'s clock-tree views and ``resolve``'s final
views (P49) to find where the top's clock latency comes from and what can
take it down. Then the top of the current design was laid out through its
clock tree on the partitions' final layouts (T28). No RTL, limit, check
or SDC changed.

P49: the top's tree, read
=========================

P49 is the top's RTL and flow of 2031888 from synthesis to placement
(6 threads, ``mac_bank`` views written from r46's clock-tree database one
corner a session), then the tree step with readings in place of the
post-tree steps (``runs/scripts/diag/clock_trial.tcl``, in a tree stage
outside make), at SS on placement parasitics.

Placement: global placement 557 s, routability's final weighted congestion
0.9933 (target 1.12); repair from -141.7 to +1.3 ps (63 endpoints); 254
hold buffers. With ideal clocks the port paths read (ps):

==========================  ======  =====================================
Path                        Slack   Endpoint or startpoint
==========================  ======  =====================================
``desc_valid`` in           +6.1    ``u_intake/group_tag[2]``, 511 ps of
                                    cells and wire after the budget
``desc_data`` in            +6.9    ``u_intake/port_charge[3]``
``ntf_ready`` in            -1.6    ``u_notify/ntf_data[65]``, 433 ps
``res_ready`` in            +107.6  ``u_result/spill_count[1]``
``ntf_data`` out            +10.5   ``u_notify/ntf_data[35]``
``res_data`` out            +100.0  ``u_result/res_data[70]``
``desc_ready`` out          +166.3  ``u_intake/ready_q``
==========================  ======  =====================================

The tree builder's tree reaches the partitions' clock pins at 472.2 to
669.0 ps, ``u_resolve``'s behind nine of its 177 delay buffers (20.7 ps
each). The path to ``u_bank3`` (489.2 ps) takes 61.5 ps from the clock
port to the first wire buffer 80 um away (input slew 125.3 ps), 257.2 ps
to the tree's root, 412.6 ps out of the leaf buffer. Without the delay
buffers the top's register tree root is reached at 227.8 ps and its
registers at 532.3 ps on average: the top's own tree is about 300 ps deep,
and the partitions' insertion delay (``mac_bank`` 300.3 to 391.0 ps in
its slow view) sets the latency.

A trunk of its own for the partitions (``runs/scripts/diag/
partition_trunk.tcl``: a buffer at the clock port that takes the port's
other loads too, repeaters down the west strip to the spine and along it,
a hub above each column of clock pins) reached ``u_bank3``'s pin at:

==============================  =========================================
Repeaters                       ``u_bank3/clk`` at SS
==============================  =========================================
BUFx16f, at most 60 um apart    589.8 ps (no port buffer)
BUFx16f, at most 100 um apart   506.1 ps (49 ps a hop, 28 to 33 ps of it
                                the buffer)
BUFx16f, 150 um                 480.1 ps
BUFx16f, 150 um, wires as M7    395.8 ps
BUFx24, 200 um, wires as M7     417.4 ps
==============================  =========================================

With the clock port in the north-west corner, some 725 um of wire from
the farthest partition pin, no trunk brings the partitions' registers
much before 750 ps, against about 830 ps on the tree builder's tree. The
port budgets count from the reference register's late arrival and are
captured at a port register's early arrival, so the 5 % derates take about
0.1 of that latency (75 to 85 ps) from every port path, and the path
reports no reconvergence credit: in OpenSTA's source an input delay with a
reference pin is seeded with the reference's arrival and latency but not
its clock path. The port paths above
have 6 to 11 ps at placement against that. Neither the trunk nor the
removal of the tree builder's delay buffers (tried: the partitions' pins
then came later, up to 555.5 ps) went into the flow.

A margin on the port budgets before the tree (Q49: P49 from synthesis
with 90 ps more on the descriptor, result and notification budgets until
the tree, not committed) let placement repair from -226.3 to -82.8 ps
against the wider budgets, that is about +7 ps against the real ones, for
232 resized cells. It was not kept.

Tap chains
==========

``tree_trim::retap`` puts a moved pin's delay buffers at the pin, so the
first one's input wire runs from the tap net's driver far up the tree.
On P49's trimmed tree the control clock gate's tap input
(``tree_trim_u_ctl_clock_gate_u_icg_tap_0/A``) read 357.8 ps of slew at SS
(the sign-off at 21e4541 read 436.4 ps at such a pin, against 320), and
``leaf_split.tcl`` reads only register and gate clock pins. The top's
post-tree step now lays each chain evenly along the line from the driver
to the pin after the shared steps (``flow/lib/top_cts_post.tcl``,
``flow/lib/top_clock.tcl``, commit 3dc783e); the gate's chain of three
buffers then ran along 289.9 um, and the worst pin on a clock net read
250.3 ps (``clkbuf_0_ctl_clk/A``). Only the top names the new files, so
the partitions' stamps are unchanged.

With the flow of 3dc783e on P49's placement (tree step and the fast
corner's hold stage, 6 threads): the tree step's setup repair ended at
-87.0 ps (worst ``u_intake/group_tag[2]``), hold -58.3 ps with 781
buffers; after the tap chains were laid, setup -96.7 ps and hold
-66.1 ps; the fast corner's hold stage put in 694 buffers, hold +10.0 ps
at FF.

Laying the chains out shortens them: the control clock's registers came
about 70 ps earlier than ``tree_trim`` had balanced them (mean 836.9 to
760.1 ps), and the crossing from ``u_install_fifo/read_ptr`` read
-193.0 ps before repair.

Port skew at the tree
=====================

Read as sign-off reads it, midway between each register's early and late
arrival at SS, against the clock's mean (``top_clock::mid_arrival`` in
``runs/scripts/diag/port_leaves.tcl``), P49's trimmed tree held
``core_clk``'s 672 port registers from -100.7 to +22.4 ps of the mean,
one over 46.65 ps, and ``ctl_clk``'s 91 from -109.2 to +8.3 ps, 8 over
93.3 ps. Earlier trials here read the late arrival against that mean and
found the port registers 40 ps later than they are; those readings are
not used. After the chains were laid and ``tree_trim`` run once more,
moving the early port registers' leaves later and the late ones' gates up
the tree (``top_clock::balance_ports``, up to four passes, the gate that
makes ``ctl_clk`` left in place) left one core and five control port
registers over the bound (``core_clk`` -90.9 to +20.6 ps, ``ctl_clk``
-92.2 to +109.0 ps), and took the input misses before repair from
-122.8 to -100.0 ps (``ntf_ready``), -112.8 to -90.1 ps (``desc_valid``)
and -115.3 to -92.4 ps (``desc_data``). These readings come from
``clock_trial.tcl`` as committed, without timing repair.

Tree steps after P49
====================

From what P49 showed, the top's post-tree step (``flow/lib/
top_cts_post.tcl``) runs, after the shared steps of ``cts_post.tcl``: the
tap chains laid out, a repeater halfway along any clock wire whose far
buffer, gate or partition pin reads over 150 ps of slew at SS
(``top_clock::repeat_long_wires``; on P49B's tree the control clock gate's
pin, 290 um from the tree builder's delay chain, read 356.3 ps, and
106.3 ps with it), ``tree_trim`` once more, the chains and long wires
again, the port registers' leaves against each clock's mean
(``top_clock::balance_ports``), the SDC read again and a second repair
(commits c7943c2, 5c96d2a and 4236eaa).

P49B (P49's placement, that step without the repeaters, 4 threads): the
shared repair ended at -87.0 ps as in P49; before the second repair
-68.3 ps, after it -57.8 ps (worst ``ctl_clk_en`` at the control clock
gate's enable) with 964 hold buffers; the fast corner's hold stage took
hold from -150.1 to +10.0 ps with 705 buffers. Read at SS alone
(``runs/scripts/diag/tree_readings.tcl``): setup -58.9 ps (``ctl_clk_en``),
``desc_valid`` -56.6 ps, ``ntf_ready`` -33.0 ps; port registers of
``core_clk`` from -90.8 to +23.4 ps of the mean, one over 46.65 ps, of
``ctl_clk`` from -59.4 to +87.8 ps, none over 93.3 ps; hold at SS
-43.5 ps, which no stage before the final one repairs, since the flow's
merged mode drops the hold checks between the two clocks and the fast
corner's stage reads FF alone.

``mac_bank``, finished
======================

The nineteenth pass's rebuild of ``mac_bank`` from synthesis (r46, stamps
equal at HEAD) had stopped in its hold ECO; its final stage ran again from
the routed database (9 threads): Vt step, two hold rounds, final report,
views one corner a session. ``judge_final``: 54,238 cells, 8,040.8 um2,
setup +5.8 ps, hold +5.4 ps, SLVT 22.8 %, the figures of F17.

T28: the top of the current design
==================================

``runs/scripts/run_t28.sh`` in a clone at 704d248 whose build folder holds
that ``mac_bank`` and ``resolve`` (F17R's rebuild), 12 threads: ``make
place-evpn_top``, then ``make cts-evpn_top``.

Placement: routability's first run was reverted at 1.1123 and the second
ended at 0.9936 (+186.95 % inflation); the repair left -6.1 ps; 235 hold
buffers. ``judge.txt`` (ideal clocks, SS): 41,724 cells, 7,040.5 um2,
10,132 flip-flops, 130 clock gates, SLVT 11.1 %, setup -6.2 ps (TNS
-14.7 ps), hold 0.0 ps.

Tree: ``tree_trim``'s target 871.2 ps (median 987.2 ps); the shared
repair stood at -162.8 ps at SS (worst ``u_intake/_1848_/ENA``, the
enable of the intake word gate, which ``tree_trim`` had found 167.1 ps
late and moved up the tree to a net at 591.8 ps) against P49's -87.0 ps. The step then stopped in the second call of
``top_clock::repeat_long_wires``, which named its first repeater as the
first call had (38 min; fixed in 4236eaa). The tree step ran again at
4236eaa, with the same figures up to that point:

==========================================  ==========  ==========
Step (SS; hold as the step reads it)        Setup (ps)  Hold (ps)
==========================================  ==========  ==========
shared repair                               -162.8      +9.8
chains, repeaters, trim, port leaves        -127.2      -136.5
second repair (296 hold buffers)            -110.8      +10.0
fast corner's hold stage (955 buffers, FF)  +88.9       +10.0
==========================================  ==========  ==========

The two calls of ``repeat_long_wires`` put 20 repeaters in, among them
ahead of the control clock gate, ``u_bank1`` and ``u_resolve``; the port
leaves' four passes changed 54, 34, 4 and 10 core leaves and gates and 4,
7, 3 and 3 control ones. Read at SS alone on the result (``tree_readings.tcl``): setup
-110.3 ps, every miss a port path (``desc_valid`` -110.3 ps,
``ntf_ready`` -63.5 ps, ``desc_data`` -32.3 ps); hold +10.0 ps;
``core_clk``'s mean register arrival 835.1 ps, its 672 port registers
from -76.8 to +12.5 ps of it, one over 46.65 ps; ``ctl_clk``'s mean
936.5 ps, its 91 port registers from -80.2 to +54.1 ps, none over
93.3 ps; 76 clock-net pins over 60 ps, the worst
``top_clock_repeater_11/A`` at 143.6 ps. The layout picture after the
tree is ``runs/img/evpn_top_t28_cts.png``.

Not done
========

* T28 was not routed: its detailed route takes some two and a half hours
  and did not fit in this pass. Its tree database stays in the build
  folder, and ``runs/scripts/run_t28.sh`` takes it on with ``grt``.
* The port paths miss by up to 110.3 ps after the tree. The margin that
  they need before the tree, some 75 to 85 ps, was not found here: a
  wider budget before the tree (Q49) bought about 6 ps, and a faster
  trunk at most about 10 ps of derate.
* The readings of P49's first trials that compared the late arrival with
  the mean are not quoted; the port leaves were moved on the midway
  reading only.
