Protocol model check
====================

Two Murphi models check the protocols that simulation reaches only by chance,
the credit links between the top and the banks and the read-modify-write loop
inside a bank. Both are checked with rumur v2025.02.02 on 4 threads, and each
check must end within 300 seconds. ``model/run_models.sh`` generates,
compiles and runs them in the build folder, prints rumur's summary lines and
exits non-zero on any error, deadlock, failed property, cover point not hit,
compile failure or time-out.

Credit links and reorder buffer
-------------------------------

``model/credit_link.m`` models two banks, each with two credits and a
two-entry input queue, a reorder buffer of three tags and a notification
queue of three entries. A descriptor takes a tag on entering dispatch and
sends a DA lookup and an SA request to their banks, which may be the same
bank. Each bank arbitrates round-robin among the DA lookup, the SA request
and a pending install, one request per step and only with a credit. A
learn-capable SA request reserves two notification entries, or goes as a
plain lookup when two are not free. An install reserves one and waits until
it can. The aging walker is granted when two entries (``BANK_WAYS`` scaled to
2) can be reserved, and its op goes ahead of the bank queue without a credit.
The bank's decision uses any number of its op's reserved entries, releases
the rest with its response and sends the events one at a time later.
Results leave in tag order once both responses are in, and both outputs may
be held off for any time.

The model is asynchronous. Every component step is atomic and may be delayed
for any time, which includes the design's cycle timing. The request and
response link registers are folded into the dispatch and decision steps,
while credit returns and events travel with arbitrary delay, so every event
can arrive after the response that released the unused entries.

.. list-table::
   :header-rows: 1

   * - Check
     - Form
   * - Credits per bank plus queued requests plus returning credits equal 2
     - invariant
   * - Request into a full bank queue
     - assertion
   * - Response to an unallocated tag, or a second response for one half
     - assertion
   * - Reserved count equals the entries held by queued ops, pending walker
       ops and events on their way
     - invariant
   * - Queued events plus reservations fit the notification queue
     - invariant
   * - Event with no reservation, or into a full queue
     - assertion
   * - Allocated tags are exactly the entries from the head, so results
       leave in descriptor order
     - invariant
   * - From every state, all queues and the reorder buffer can drain
     - liveness

No event is lost, since every transfer of an event is checked for space and
the reservations are conserved. The model leaves out the cycle timing of the
links, the descriptor fields beyond the two banks and the learn bit, and
fairness. The liveness check shows that some schedule drains every state,
not that round-robin serves each source in time.

Bank read-modify-write pipeline
-------------------------------

``model/bank_rmw.m`` models one set of two ways, cycle by cycle, with three
MAC keys, two attachments, sequence numbers modulo 4, a move limit of 2, an
age of 0 or 1 and a write buffer of two entries. A request in the input
register drives the SRAM address, the SRAM returns the row in the next cycle
to the compare stage, and the decision follows one cycle later. The decided
write enters the write buffer at the end of the decision cycle. The buffer
drains its oldest entry in a cycle with no request in the input register, and
a full buffer takes the port in a cycle in which a decided write waits to
enter it, while the request waits.

The read data is merged twice. The compare stage lays the write buffer
entries present in that cycle over the row, including an entry that drains
in that cycle, and registers the result. The decision stage then lays the
previous cycle's decision over it.

Requests are DA lookups, SA learns, control-plane installs and the walker's
per-way age ops, with an idle cycle possible at any time. An atomic reference
table applies each request in request order.

.. list-table::
   :header-rows: 1

   * - Check
     - Form
   * - Row seen by each decision equals the reference
     - assertion
   * - SRAM with the write buffer laid over it equals the reference
     - invariant
   * - No two valid ways hold one key
     - invariant
   * - Every key named by a learn, move or freeze event is in the SRAM or
       write buffer until an eviction or age-out event names it
     - invariant
   * - Write buffer overflow
     - assertion
   * - Eight idle cycles empty the pipeline and the write buffer
     - invariant

Keys and attachments are symmetric. The complete model does not end within
the limit (over 42 million states in 300 seconds), so it is checked in two
ways. A copy without installs runs to the end, and the complete model runs to
a depth of 8 cycles. The model leaves out a second set, so the set match of
the bypass is not checked, and it leaves out static and sticky entries, the
window stamp, the BD field and the precomputed victims, which are taken as
equal to the victim chosen from the merged row. The drain bound is the
model's, not a latency figure. Six idle cycles are not enough when a full
buffer stalls a read.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - States
     - Rules fired
     - Time
     - Result
   * - ``credit_link``
     - 2,250,420
     - 14,085,918
     - 60 s
     - no error
   * - ``bank_rmw_learn`` (no installs, complete)
     - 6,613,843
     - 25,803,670
     - 73 s
     - no error
   * - ``bank_rmw_depth8`` (all requests, 8 cycles)
     - 17,874,603
     - 29,836,177
     - 76 s
     - no error

The bank figures are from the run after the write-force rule changed: a full
write buffer now takes the port only when a decided write waits to enter it,
because forcing a write whenever the buffer was full took a hot-bank lookup
to 17 cycles in the bench's conflict run. Under the earlier rule the two
bank checks passed with 4,161,090 and 9,238,434 states. The depth-9 run below
was made under the earlier rule only.

The depth-bounded count changes from run to run (10,750,557 states in a
second run under the earlier rule), because the threads reach states at the bound in different
orders. The complete model also ran once to a depth of 9 cycles, with
29,863,558 states and 62,214,174 rules fired in 207 s and no error, which is
too close to the limit for the script.

All cover points were hit, among them both requests of one descriptor in one
bank queue, a learn sent as a plain lookup, a full notification queue, a full
reorder buffer, a full write buffer, a read stalled by it and a decision that
used the previous decision.

To show that the script fails on a bad model, a copy of the credit model
that took no credit at dispatch was run through a copy of the script. It
reported ``invariant "credits conserved per bank" failed`` after 9 states
and the script exited with status 1.

Cases
-----

The cases below came from copies of the bank model with the merge changed,
and each should become a directed test. Cycle 0 is the cycle in which X sits
in the input register and reads the SRAM, so X decides in cycle 2 and its
write waits in the buffer from cycle 3. The design as modelled passes both.

1. Two learns to one set with one free way, previous decision bypassed only.
   Key C is learned first and written, leaving one free way. Learn X reads
   in cycle 0 and learn Z of another key in cycle 2 (or 3), before X reaches
   the SRAM. X takes the free way and sends a learn event. Z decides in
   cycle 4 (or 5), and the only decision it bypasses is the one made in
   cycle 3 (or 4), which is not X's. Z finds the way free, overwrites X and
   sends its own learn event, so X's event names a key no longer in the
   table. At distance 1 the bypass of the previous decision is enough. Rule:
   every read is merged with all write buffer entries as well as the
   previous decision.

2. Write buffer looked up in the decision stage. Learn X reads in cycle 0
   in an empty set. A lookup or learn Y of the same set reads in cycle 3,
   which keeps X in the buffer. The input register is empty in cycle 4, so X
   drains in cycle 4. Y decides in cycle 5 and finds X neither in its read
   data nor in the buffer, and a learn of X's key would insert it a second
   time. Rule: the compare stage matches the write buffer in the cycle after
   the read, counting an entry that drains in that cycle, and registers the
   merged data for the decision.

With the design's merge, learns X and Z at distances 1, 2 and 3 cycles into
a set with one free way all end with both keys in the table.
