=====================================================================
Nineteenth pass: the event credit test and the listed sign-off misses
=====================================================================

``make signoff`` from a clean checkout of 21e4541 reached the top and
failed there on items that ``signoff/pending`` did not list. A bank reset
with a third event credit also passed every test. This pass adds the test
that catches that fault and lists every failing item with its figure. No
RTL, limit or check was changed, and no top layout was built here.

The event credit fault
======================

With ``credit <= 1'b1`` in the reset branch of ``mac_bank``'s port
registers, every bank leaves reset with three event credits against a
landing buffer of two entries at the top. A bank that sends a third event
while the banks ahead of it hold the landing turn overwrites the buffer's
spare entry, so a notification is lost. No test made that happen: the
event FIFO's eviction task drives one bank at a time.

``landing_bursts`` in ``test=learn`` (commit a5394d6) fills one set of each
bank with local entries, then sends bursts of five learns that evict, one
per cycle, over all 24 bank orders, the last bank learning twice, back to
back and then a cycle apart. The fault is planted by the sign-off's fault
check (``tests/faults/credit_reset.patch``, ``[[fault]]`` in
``signoff/evpn_top.toml``).

.. code-block:: text

   faults   pass   credit_reset: caught by bench:run/test=learn: BENCH FAIL,
                   after: ERROR: notification mismatch in bank 2

On the same commit without the fault the bench's 12 runs pass (899 s),
and ``--only coverage,mutants`` passes: 27 of 30 and 17 of 20 mutants,
99.169 % of lines and 97.988 % of branches. The whole draw's survivors are
9, 18 and 19 (``top_pace.sv``, bit 1 of ``counted`` stuck at 1 in the
charge limit's compare), and the control draw's 92, 100 and 108. Survivor
19 is new to this draw and has no test.

Items listed as misses
======================

``make signoff`` at 21e4541 gave the figures below for the top, read from
the run's summary, which names three items of each check and counts the
rest. Each stands in ``signoff/pending`` with its figure. The unnamed items
are covered by the same rows' wildcards, on the reading that they are the
same pins and paths in the other modes and corners, which was not seen.

The table below gives each failing item with its bar.

==========================  ===============================================  ==========
Item                        Figure                                           Bar
==========================  ===============================================  ==========
setup, func SS              -99.7 ps, 306 endpoints, TNS -14.96 ns           0
                            (``ntf_ready`` to ``u_notify/ntf_data[33]``)
hold, func and shift FF     -0.9 ps, 1 endpoint (``u_intake/word[104]``      0
                            to ``u_hash.q[103]``), one more unnamed
clock slew, func            11 pins, worst 436.4 ps at SS, 6 more            320 ps
                            unnamed
port skew, core_clk         106.3 ps SS, 83.6 ps TT                          46.65 ps
port skew, ctl_clk          97.8 ps SS                                       93.3 ps
record, cell area           8,592.3 um2 against 7,786.55                     2 %
record, core area           2.5636e5 um2 against 148,405                     2 %
==========================  ===============================================  ==========

The setup and port skew misses are those of the top's clock latency, read
on T27S (``eighteenth_pass.rst``). The slew is worst at
``tree_trim_clkbuf_3_0__f_ctl_clk_regs_tap_0/A``, the first delay buffer
that ``tree_trim.tcl`` puts ahead of a moved register-tree buffer of
``ctl_clk``; the script places it at the moved buffer, so its input wire
runs from the tap net's driver. That cause is read from the script, not
measured on the layout. The two area records are T14C's, whose outline and
RTL came before the thirteenth pass. ``bench_latency_cycles`` was recorded
as 16 from a bench before the hash stage's skid; it was recorded again at
15 with ``--only bench --record`` on a5394d6.

``mac_bank``'s own mutant draw, which the list did not hold either, was run
again at 21e4541 and at a5394d6, with the new bench: 23 of 30 each time
(76.667 %, at least 85) and 16 of 20, with the survivors of F17. It is
listed too.

Not done
========

* The top of the current design was not laid out here, so the figures of
  its rows come from that run alone, and its hold, slew and skew misses are
  not mended.
* The survivors of ``mac_bank``'s draw have no tests yet.
