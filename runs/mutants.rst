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
