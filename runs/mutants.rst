===============
Mutant run
===============

The bench passed all 12 runs on the RTL at commit 8409e4a, so sign-off's
mutants were run on it (``signoff run signoff/evpn_top.toml --only mutants
-j 8``, 704 s). The check passed both bars with four survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 704 s
   survivor 10 (all): rtl/sram_256x64.sv:14: u_resolve.g_ag_table[0].u_ag_table.addr[4]
     stuck at 1 at pin addr_in of u_resolve.g_ag_table[1].u_ag_table.u_ram
   survivor 16 (all): rtl/top_aging.sv:59: bit 1 of the value after
     'if (ticks_next >= window_length) begin' stuck at 1
   survivor 98 (control): rtl/mac_bank_decide.sv:292: u_bank3.u_decide.entry[12] stuck at 1
     in 'entry[E_VALID] && (ages || (stale && entry_moves != 3'd0))'
   survivor 100 (control): rtl/top_dispatch.sv:231: u_dispatch.sa_grant[3] stuck at 1
     as the condition of 'turn[b] <= 2'd2;'

Two survivors got better tests. ``test=resolve`` now writes 32 pairs of
groups whose rows differ in one address bit, covering every bit of all four
group SRAMs, and reads every pair after each round; with survivor 10 on it
reads group 0x186's partner 0x196 and fails. ``test=aging`` now moves eight
MACs again exactly four windows after their first move, which the
specification counts as a first move; with survivor 16 on, the window number
repeats every four windows and half of the moves report a count of 2. Both
mutants were rerun singly against the new bench and fail it, and all 12
runs still pass without them (12.3 s of simulation in all).

Two survivors have no effect that the specification lets the ports show,
and stay listed:

* Survivor 98 lets an age operation rewrite a way that is already invalid.
  The entry stays invalid, and no lookup, learn or victim choice reads an
  invalid way's other fields. The only trace is one extra write-buffer entry,
  and the specification sets no latency bound while the walker runs.
* Survivor 100 changes the round-robin turn of bank 3 only when an install
  meets a DA or SA request there in the same cycle, and then lets the
  install go first. The interface specification leaves that order free.

The mutants of the new bench have not been drawn again as a whole; the next
CI run does that.

Thirteenth pass
===============

The repairs of the thirteenth pass changed the RTL, so the draw changed
too. On the RTL of commit 8bcbdb4 the CI run (``make test``) passed both
bars with six survivors, 28 of 30 and 16 of 20. Two got tests, each written
from the specification and seen to fail with the mutant applied by hand to
a copy of the RTL, and with sign-off's own mutated netlist:

* Survivor 97 dropped an eviction written into slot 22 of bank 1's event
  FIFO. ``test=learn`` now runs 32 rounds of an evicting insert and a
  learn into an empty set in every bank, three events a round, so that an
  eviction lands on every FIFO entry. With the mutant: ``ERROR: notification
  mismatch in bank 1`` and ``CNT_EVICT reads 000002b2, expected 000002b3``.
* Survivor 90 reset bank 1's walker with four visits owed. After a core
  reset, ``test=reset_core`` and ``test=reset_both`` now set ``AGE_PERIOD``
  to 0, fill a set of every bank, enable aging, refresh way 0 and insert a
  seventh MAC, which must evict way 0. With the mutant: ``insert in bank 1
  with AGE_PERIOD 0 evicted f8f0d9dd8603 from way 1, expected way 0``.

The CI run at commit 4612512 (RTL of 4e24953) drew again: 28 of 30 and 18
of 20, with four survivors.

* Survivor 8 (the old 9) keeps bank 1's queue read pointer from moving. The
  queue holds a request only while the write buffer is full and another
  decision waits, and the pacing bounds the writes owed to 11 plus 3 of the
  walker's against 14 entries, so the queue never holds one. A probe saw
  no queue entry over the 12 runs, and coverage misses exactly that code.
* Survivor 13 (the old 14) holds a way bit of bank 3's write-buffer entry 9
  at 1. The entry is reachable: the buffer reached 10 entries under a
  full-rate stream of new-MAC learns into nearly full sets with aging on
  at ``AGE_PERIOD`` 300. That traffic is not a test yet, because the
  testbench's model flagged victim choices under aging there even without
  the mutant; whether the model or the RTL is wrong has not been found.
* Survivor 99 is the earlier survivor 98, unchanged.
* Survivor 107 loses 16 of bank 0's owed walker reads when 16 or more are
  owed, so the port pauses less than specification 5.5 asks. Showing it
  at the ports needs the cycle of each grant; no test does that yet. The
  ``aging`` run already drives that count to its saturation value of 31 at
  ``AGE_PERIOD`` 16, where the RTL's comment says the count saturates only
  below the smallest supported period; that has not been looked into.
