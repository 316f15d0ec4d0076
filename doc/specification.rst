===============================
Cotopaxi-EVPN specification
===============================

1. Design
=========

Cotopaxi-EVPN is the EVPN MAC lookup engine of one packet pipe of a carrier
edge router. It accepts one frame descriptor per core clock cycle, looks up the
source and destination MAC addresses in four MAC banks, learns and moves local
MAC addresses under the EVPN MAC mobility rules, resolves the destination
through the resolution tables, and returns one 96-bit result per descriptor in
arrival order. Learn, move, freeze, age-out and eviction events leave on a
128-bit notification port. Software installs remote MAC addresses and table
entries over AXI4-Lite.

The engine owns a quarter of the chip's bridge domains. Each bank holds 256
sets of six ways, so one engine holds 6,144 MAC entries and the chip 24,576.

The design is built as three hardened levels, listed below.

=================  ==========  ======  ===============================  =====================
Level              Module      Placed  SRAMs per copy                   Starting utilization
                                                                        (planned, built)
=================  ==========  ======  ===============================  =====================
Top                evpn_top    1       none                             see 9.3
MAC bank           mac_bank    4       6 x fakeram_256x128              52 %, 30 %
Resolution         resolve     1       1 x fakeram_256x128,             54 %, 35 %
                                       8 x fakeram_256x64
=================  ==========  ======  ===============================  =====================

Every SRAM stands behind the wrapper ``sram_256x128`` or ``sram_256x64``. The
number of ways per bank is the package parameter ``BANK_WAYS``, which may lie
between 6 and 10. It is 6, which gives 33 SRAMs in all (9.2).

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The engine has one clock input and derives the control clock from it, as the
following table shows.

=========  ===================================  ===========  ================
Clock      Source                               Period       Uncertainty
                                                             (setup / hold)
=========  ===================================  ===========  ================
core_clk   port ``clk``                         0.933 ns     28 ps / 8 ps
ctl_clk    clock gate on ``core_clk``, enabled  1.866 ns     56 ps / 8 ps
           by ``ctl_clk_en``
core_clk   port ``clk`` in shift and capture    10 ns        300 ps / 8 ps
=========  ===================================  ===========  ================

After the timing ECO the core period is 0.896 ns and the control period
1.792 ns.

The chip's clock controller drives ``ctl_clk_en`` high in the core cycle
before each control clock edge. The same controller clocks the AXI4-Lite
master, so the block and the master agree on the phase of ``ctl_clk``. The
AXI4-Lite master is reset with ``ctl_rst_n``. The clock gate (wrapper
``clock_gate``) sits in the core clock tree, and no reset of the block stops
the control clock. In the test modes the gate's test enable is held high, so
every register shifts and captures on ``core_clk``.

Only registered levels cross between the two domains. A core-domain signal
read by the control domain is held for at least two core cycles, because the
control domain samples every second core edge.

2.2 Resets
----------

The engine has two asynchronous active-low reset inputs. Each is brought into
its own domain by a two-stage synchronizer (wrapper ``reset_sync``) whose
flip-flops sample the raw input, and every other register resets
synchronously. Each domain sees the other domain's synchronized reset as a
registered level.

A core reset (``rst_n`` low) does the following:

* It clears the intake, the dispatch stage, the links, the bank pipelines, the
  reorder buffer, the notification queue, the credits and the event counters.
* It empties the install FIFO, clearing both of its pointers.
* After ``rst_n`` rises, every row of every SRAM is written to zero, one row
  per cycle, so every entry becomes invalid. ``desc_ready`` stays low until
  all banks and the resolution tables report that the sweep has ended, which
  takes at most 270 core cycles after ``rst_n`` rises.
* Commands written during the sweep wait in the install FIFO until it ends.

A control reset (``ctl_rst_n`` low) does the following:

* It returns every control register to its reset value (interface
  specification, section 5), except the counters, which only a core reset
  clears.
* It empties the install FIFO, clearing both of its pointers.

Commands that have left the FIFO before a control reset complete, an
aliasing-group install among them.

Every AXI transfer that the block accepts is answered, and its response
stays valid until the master takes it. A transfer belongs to the control
domain, so a core reset alone does not end it: a read returns the register
as it stands, and a write completes with OKAY. A ``COMMAND`` write that
completes while the core domain is in reset pushes nothing, because the
install FIFO is held empty. A control reset ends every transfer in flight,
together with the master. ``axi_awready``, ``axi_wready`` and
``axi_arready`` are low from the seventh core clock edge after ``rst_n``
falls and from the fourth control clock edge after ``ctl_rst_n`` falls, and
stay low while either domain is in reset. A transfer that they hold off is
offered again after the reset.

``desc_ready``, ``res_valid`` and ``ntf_valid`` are low within three core
clock cycles after ``rst_n`` falls, and stay low while the core domain is in
reset.

The minimum reset lengths are listed below. They cover the two synchronizer
stages, the register at each partition port and the sampling of the other
domain's reset level on every second core edge.

============  ===========================================  ==================
Reset         Minimum low time                             Counted in
============  ===========================================  ==================
rst_n         8 cycles of ``core_clk``                     core clock cycles
ctl_rst_n     4 cycles of ``ctl_clk`` (8 ``core_clk``      control clock
              cycles with ``ctl_clk_en`` toggling)         cycles
============  ===========================================  ==================

Both resets may be asserted together, in any order, and released in any order.
The first transfer after a reset may be offered in the first cycle after the
corresponding ready output rises.

2.3 Modes
---------

The engine has three timing modes. In ``func`` both test inputs are low. In
``shift`` (``test_mode`` = 1, ``scan_en`` = 1) every register shifts on
``core_clk`` at 100 MHz. In ``capture`` (``test_mode`` = 1, ``scan_en`` = 0)
every register captures on ``core_clk``.

2.4 Clock trees
---------------

Each level builds its own tree from its ``clk`` port with LVT buffers of
sizes 8, 12 and 16. The tree passes through the clock gates that synthesis
inserts, and at the top through the gate of ``ctl_clk``, so both clocks
share one root. The SRAMs are taken off the tree while it is built, and each
then gets a leaf buffer of its own, driven from the net above the register
leaf nearest to it, so that it is clocked with the registers around it.
Clock nets route on M4 and M5, and the wire estimates of every stage use
the resistance of M5. In the partitions every clock net takes a rule of twice
the width and twice the spacing. At the top only the clock nets that drive no
register clock pin take that rule (``EVPN_CLOCK_NDR`` set to ``trunk`` in
the top's flow settings, applied by the global-route setup), because the
top's many small gated trees would otherwise fill the horizontal tracks of
the band.

A partition's insertion delay is whatever its tree gives, and reaches the
top through the clock-tree arcs of its timing views. The top's tree builder
reads those arcs and balances the top's registers against each partition's
clock pin. The figures measured at each level stand in the run records.

3. Pipeline and latency
=======================

One descriptor without bank conflicts passes the stages listed below. The
cycle is the core clock edge at which the stage is registered, counting the
edge that takes the descriptor into the intake register as cycle 1.

=====  ===========================================================  ========
Cycle  Stage                                                        Level
=====  ===========================================================  ========
1      Intake register with skid buffer                             top
2      CRC of {SA, BD} and {DA, BD}; BD and ES table address        top,
       latched by the SRAMs                                         resolve
3      BD entry registered; foreign-BD and learn checks             resolve
4      Dispatch register (bank, set, tag, request kind)             top
5      Link register near the bank                                  top
6      Bank input register                                          mac_bank
7      SRAM address latched                                         mac_bank
8      SRAM data compared per way; hit vector and entries           mac_bank
       registered
9      Way select, read-modify-write decision, response register    mac_bank
10     Link register back                                           top
11     Reorder-buffer write                                         top
12     Reorder-buffer head register                                 top
13     Aliasing-group SRAM address latched; head registered         resolve
14     Member choice and result assembly registered                 resolve
15     Result output register                                       top
=====  ===========================================================  ========

``res_valid`` for a descriptor therefore rises 15 cycles after its
``desc_valid`` and ``desc_ready`` were both high, and 16 cycles after when
its SA and DA select the same bank (5.1), as long as ``res_ready`` is high.
No stage holds a descriptor once it has been taken: where a bank or a
command needs a cycle, the port takes no descriptor in that cycle instead
(5.1, 5.5). The hash stage has a skid register of one entry and takes an
item whenever its skid is empty, so the intake does not wait for the
dispatch stage's grants; should the dispatch stage hold a descriptor, the
one behind it waits in the skid. The pipe reserves 16 slots. The
designated-forwarder election runs in ``resolve`` during the bank round trip
and is held under the reorder-buffer tag until the head reaches it.

4. Hashing
==========

The bank and set of a MAC address are taken from a CRC-16 of the 64-bit word
{4'b0000, BD[11:0], MAC[47:0]}. The CRC uses the polynomial 0x1021, an
initial value of 0xFFFF, no reflection and no final XOR, and shifts the word
in from bit 63 down to bit 0. The bank is CRC[1:0] and the set is CRC[9:2].
Installs of MAC entries use the same hash.

5. Dispatch, credits and ordering
=================================

5.1 Requests
------------

Each descriptor takes one reorder-buffer tag and makes two bank requests, a
DA lookup and an SA request, each to its own hashed bank. The SA request is a
learn when all of the following hold, and a plain lookup otherwise:

* the frame is local (``remote`` = 0) and the ingress port is not 0x7FF,
* the BD entry is valid and has learning enabled,
* BD[11:10] equals the engine number in ``CTRL``,
* learning is enabled in ``CTRL``,
* two notification entries can be reserved (5.3).

An SA request that is a plain lookup only because no notification entries
could be reserved is counted in ``CNT_NO_SPACE``. The designated-forwarder
filter is decided after dispatch, so a frame that it drops may still learn.
The group bit of the SA is not checked.

When the DA and SA requests of one descriptor select the same bank, the DA
lookup is dispatched first and the SA request in the next cycle. The port
finds such a clash from the CRC of the descriptor on its pins, and
``desc_ready`` is low in the cycle after the descriptor is taken, so that the
descriptors behind it are never held. ``desc_ready`` is a register output
masked by the registered clash. The DA result shows the table before
that frame's own learn. All requests of one descriptor are dispatched before
any request of the next descriptor.

A command from the install FIFO enters the intake in a cycle in which the
port takes no descriptor: while a command waits, ``desc_ready`` is low for
one cycle. A MAC install is dispatched to its bank in a cycle in which no
descriptor needs that bank. When it finds the bank taken, ``desc_ready`` is
low for one cycle, which gives it the next cycle.

5.2 Credits
-----------

Each bank has an input queue of 8 entries, and the top holds 8 credits for it.
A request is dispatched only with a credit, and the bank returns one credit
(``req_credit``) each time it takes a request from its queue into the SRAM
read. The credit round trip is 5 cycles, so one request per cycle is
sustained. Because of the port pacing of 5.5 a bank reads every request in
the cycle in which it arrives, so its queue holds nothing and the credits
never run out.

5.3 Notification reservations
-----------------------------

The notification queue has 32 entries. An event enters it only against an
entry reserved earlier, so the queue never overflows and no event is dropped.
Reservations are made as follows:

* A learn reserves 2 entries, for its learn, move or freeze event and for an
  eviction event.
* A MAC install reserves 1 entry, for an eviction event.
* A bank's aging walker asks for a grant, and the top grants it when it can
  reserve ``BANK_WAYS`` entries, one for each way of the set. Grants go to
  the banks round-robin. A walker holds at most 12 entries (twice
  ``BANK_WAYS``) reserved at once. Besides the grant of its visit in
  progress, whose entries the responses of that visit's age operations free,
  it keeps at most one unused grant, which it asked for during the visit or
  which arrived after a tick, and spends it on the next set.

Each bank response states how many of its reservations were not used
(``release``), and the top frees them. Each bank holds its events in its own
event FIFO and sends at most one event per cycle, and two in five cycles
sustained against its 2 credits for the top's landing buffer of that bank,
so learns of new MACs into one bank faster than that are refused for
notification space (5.1) even while ``ntf_ready`` is high. The event FIFO has 32 entries, as many as the
notification queue. Since no more than 32 events are reserved at once, all
of them may belong to one bank and still fit, so a bank never holds an
operation back for event room.

5.4 Reorder buffer
------------------

The reorder buffer has 32 entries. A descriptor's result leaves when its tag
is the oldest in flight and both of its bank responses have arrived. Intake
stops when all 32 tags are in flight. Output backpressure (``res_ready`` low)
stops the head, then the dispatch, then the intake.

An install to the ES or BD table takes the intake slot of one descriptor and is
written into the table in cycle 2. An install to the aliasing-group table
takes a reorder-buffer tag of its own, is staged in ``resolve`` and is
written when its tag reaches the head, in the slot of a result that it
replaces. Only one aliasing-group install is in flight at a time.

5.5 Port pacing
---------------

A bank reads one request per cycle, and a decided write or an age operation
takes a cycle with no request. While descriptors keep a bank busy it has no
such cycle, so the top paces the port. For each bank it counts the writes
that may come (open charges), the writes that the bank has decided and not
yet been given a cycle for (writes owed), and the walker reads that it is
owed. Every dispatch cycle that sends the bank nothing pays back one write
owed, or one walker read when no write is owed. The bank spends a cycle
without a request in the same way, on a buffered write if it has one and on
a walker read otherwise (6.10).

==========================================================  ===========  ======  ============================
Event, for the bank concerned                               Counts       Reads   From, until
==========================================================  ===========  ======  ============================
Descriptor taken whose SA is local (SA bank)                1 open       0       cycle after it is taken, until
                                                                                 settled
MAC install or delete dispatched                            1 open       0       its grant, until settled
Response to a learn, install or delete                      settles one  0       cycle after it arrives
SA sent to its bank as a lookup (not a learn)               settles one  0       two cycles after its dispatch
Response whose decision writes the bank (any operation,     1 owed       0       cycle after it arrives, until
walker's age operations included)                                                paid by a free cycle
Aging visit, at its grant                                   \-           6       1 cycle
Window visit (6.9), at its tick                             \-           6       1 cycle
==========================================================  ===========  ======  ============================

A charge stands for a write that may come, so it is counted from the cycle
after its descriptor is taken, whatever ``CTRL`` says then, and it is
settled exactly once: by the dispatch stage when it sends the SA as a
lookup (learning disabled, BD learning off, or no notification space), or
by the bank's response to the learn. Only a response that says that its
decision writes (``rsp_write``) leaves a write owed, so a learn that hits
with the same attachment and a fresh age (6.4), or an age operation that
changes nothing, costs no free cycle. A descriptor's charge is counted for
eleven cycles, from cycle 1 to the registered response in cycle 11, so a
stream of local SAs in every cycle keeps ten charges open and one arriving.
With aging enabled, a window visit is charged at the tick that finds its
walker still waiting for a grant; with aging disabled, every tick charges
every bank one window visit. A grant or tick follows the bank's ``age_req``
across the die, so a visit's reads are charged from a register, one cycle
after the grant or tick.

``desc_ready`` is low in the next cycle in either of two cases:

* a bank's open charges and writes owed, counted up to the descriptor taken
  in the cycle before, are 12 or more;
* a bank is owed walker reads, and the cycles without a descriptor already
  on their way to the dispatch stage are fewer than those reads and the
  writes owed ahead of them.

A MAC install is dispatched only while its bank's open charges and writes
owed are fewer than 10. A bank's count therefore never exceeds 13: the
count that stops the port leaves room for the descriptor taken in the cycle
of the decision and the one in the next. Every write in a bank's write
buffer was decided for a counted charge, or by its walker, which reads only
while the write buffer is empty, so that at most four of the walker's writes
are on their way at once. Should every counted charge write, the last of
them is decided two cycles after the first cycle without a request, sent
when the port stopped, has reached the bank and written one. The write buffer has 14 entries. A checker bound into every bank
(``make bank-slots``) counts each cycle in which a request waits in a bank
queue or a full write buffer takes a cycle, over the bench's twelve runs,
and fails on either; neither has occurred.

The pacing costs throughput only where a bank needs more free cycles than
the traffic leaves it: for the writes that its decisions make, and for its
walker's reads. A stream of descriptors whose learns write nothing runs at
one per cycle.

6. MAC bank
===========

6.1 Entry
---------

Each bank holds 256 sets of ``BANK_WAYS`` ways, one SRAM per way. An entry is
128 bits, laid out as follows.

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
127:80     mac         MAC address
79:68      bd          bridge domain
67:36      seq         MAC mobility sequence number
35:28      es          Ethernet segment index (0: no segment)
27:13      dest        destination (6.2)
12         valid       entry in use
11         local       learned on a local port
10         static      installed as static
9          sticky      installed as sticky
8          frozen      frozen as a duplicate MAC
7:5        moves       moves in the current window
4:3        age         3 when fresh; expires at a tick when 0
2:0        stamp       window number of the last counted move
=========  ==========  ==================================================

6.2 Destination
---------------

The destination field is a prefix code, listed below.

=================  ==========================================
Bits 14:13         Meaning
=================  ==========================================
1x                 next hop, bits 13:0
01                 aliasing group, bits 9:0 (bits 12:10 zero)
00                 local port, bits 10:0 (bits 12:11 zero)
=================  ==========================================

A local learn sets the destination to the ingress port.

6.3 Lookup
----------

A lookup compares {mac, bd} with every valid way of its set. At most one way
matches (6.10). A lookup changes nothing.

6.4 Learn
---------

A learn carries the source MAC, the BD, the ingress port and the source ES
index. Its outcome follows the first matching row below. The attachment of
the frame is its ES index and its port destination.

=========================================  =====================================  =======
Case                                       Action                                 Outcome
=========================================  =====================================  =======
hit, same attachment (6.5)                 age set to 3                           HIT
hit, entry frozen                          none                                   PINNED
hit, entry static or sticky                none                                   PINNED
hit, another attachment                    move (6.6)                             MOVED or
                                                                                  FROZE
miss, an invalid way                       insert into the lowest invalid way     LEARNED
miss, a local way that is not static       evict the victim (6.7), insert         LEARNED
miss, otherwise                            none                                   FULL
=========================================  =====================================  =======

A new entry has valid and local set, seq 0, the frame's ES index and port
destination, age 3, moves 0 and the current window as stamp. A LEARNED
outcome sends a learn event. An eviction sends an eviction event for the
victim's old contents after the learn event.

6.5 Same attachment
-------------------

A hit has the same attachment when the entry's ES index equals the frame's and
is not zero, or when both ES indices are zero and the entry's destination
equals the frame's port destination. A local frame on the same nonzero ES as
an entry learned by a peer is the normal case of an all-active segment, so it
only refreshes the age and leaves the entry remote.

6.6 Move and freeze
-------------------

A move makes the entry local with the frame's ES index and port destination,
sets seq to the entry's seq plus 1 (modulo 2^32), and sets age to 3. If the
entry's stamp equals the current window, moves rises by one (saturating at 7);
otherwise moves becomes 1 and the stamp becomes the current window. When moves
reaches 5 the entry is frozen, the outcome is FROZE and a freeze event is
sent; otherwise the outcome is MOVED and a move event is sent. A frozen entry
keeps its destination until software deletes or reinstalls it, or it ages out.

6.7 Victim
----------

The victim of an insert is the lowest-numbered invalid way. If no way is
invalid, it is the valid way that is local and not static with the lowest
age, the lowest-numbered way among equal ages. Remote and static entries are
never evicted by an insert.

6.8 Install and delete
----------------------

A MAC install carries mac, bd, seq, es, dest and the static and sticky flags,
and writes an entry with valid set, local clear, age 3, moves 0 and the
current window as stamp. Its outcome follows the first matching row below.

=======================================================  ============  ========
Case                                                     Action        Outcome
=======================================================  ============  ========
hit, entry local and not static, install seq not newer   none          OLDER
hit, otherwise                                           replace       REPLACED
miss, a victim exists (6.7)                              insert        INSERTED
miss, otherwise                                          none          FULL
=======================================================  ============  ========

Sequence numbers are compared in 32-bit serial-number arithmetic: ``a`` is
newer than ``b`` when ``(a - b) mod 2^32`` lies between 1 and 2^31 - 1. An
install that evicts a local entry sends an eviction event for it.

A MAC delete invalidates the matching entry, whatever its kind (DELETED), or
does nothing (ABSENT). Neither sends an event. Install outcomes are counted in
the control registers.

6.9 Aging and the move window
-----------------------------

The top sends an age tick every ``AGE_PERIOD`` core cycles and counts windows
of ``WINDOW`` ticks. Values of ``WINDOW`` below 37 act as 37. The window
number is 3 bits and wraps. The ticks run whenever ``AGE_PERIOD`` is not
zero, with aging enabled or not. With ``AGE_PERIOD`` 0 no tick is sent, so
neither the walkers nor the move window advance, and every move counts in
the window that was current when the ticks stopped.

At each tick the walker of every bank moves to its next set, so a full pass
over the 256 sets takes 256 ticks and at most 7 windows. A walker that is
still busy when a tick arrives counts the tick, up to 7, asks for the next
set's grant during the visit, and starts the next visit as soon as the
current one ends. It keeps at most one grant that answers no waiting
request, and spends it on the next set. Each bank learns from its
``age_enable`` input whether aging is enabled (``CTRL`` bit 3). With aging
enabled the walker asks the top for a grant of ``BANK_WAYS`` notification
entries. If the grant arrives before the next tick, the visit is an aging
visit, otherwise it is a window visit. With aging disabled the walker asks
for no grant, drops a request that it has made, and starts a window visit
as soon as it moves to the next set, and the top gives no grant. A grant
already on its way when aging is disabled is kept and spent on one more
aging visit, because the top has reserved its entries. A visit issues one age operation per way
through the same decision stage and write buffer as every other request.

In every visit, an entry whose stamp differs from the current window has its
moves cleared. In an aging visit, a valid local entry that is not static
expires if its age is 0, which invalidates it and sends an age-out event;
otherwise its age falls by one. Remote and static entries do not age. An age
operation writes its way only when the entry changes.

Clearing stale move counts in every visit, aging or not, means that an
entry's stamp is never older than 7 windows when the window number wraps, so
a single move after a quiet period never counts against an old window.

A visit needs a free cycle of its bank for each of its six reads and for
each way that it writes. The walker reads only while the write buffer is
empty (6.10), so it reads four ways, waits while their writes are written,
and then reads the other two. A visit that writes all six ways therefore
takes 12 free cycles, and 6 when it writes nothing. A bank to which every
descriptor sends a lookup is free only in the cycles in which the port takes
nothing, and the port pacing of 5.5 stops the port for its walker's reads
and writes owed at each tick. The port then gives up about 13 cycles a tick
when every visit writes all six ways, and 8 when no visit writes. With
aging enabled and every visit writing all six ways, the port keeps at least
0.99 descriptors per cycle of clash-free lookups from an ``AGE_PERIOD`` of
1344 up.

The following table gives the rates of lookups whose DAs all fall in bank 0
and whose SAs fall in the other banks, with six local entries in every set
of every bank (every visit writes six ways) and with no entries to age (no
visit writes). They were measured by bench ``test=aging_rate +da_bank=0``
with ``+fill=f`` and ``+fill=0``, at commit 2e7a35c. At 16, lookups spread
over all four full banks keep 0.3085 (``+fill=f`` alone).

==============  ===========================  ================
``AGE_PERIOD``  Every visit writes six ways  No visit writes
==============  ===========================  ================
16              0.2393                       0.5005
20              0.3514                       0.6006
64              0.7972                       0.8752
256             0.9493                       0.9688
1024            0.9873                       0.9922
1344            0.9903                       0.9940
1536            0.9915                       0.9948
2048            0.9937                       0.9961
4096            0.9968                       0.9980
==============  ===========================  ================

The smallest ``AGE_PERIOD`` other than 0 that the design supports with aging
enabled is 16 core cycles, and smaller values must not be used: the walkers
then fall behind the ticks, drop ticks once 7 are counted, and a pass takes
more than 7 windows. The figure is the length of the slowest visit without
other traffic, in a bank whose set holds six local entries, counted in
cycles after the cycle in which the top sends the tick:

* The tick reaches the bank's port register in cycle 1, and the walker asks
  for its grant at the end of cycle 1.
* The top sees the request in cycle 2 and grants one walker per cycle,
  round-robin in a fixed order, so the fourth bank is granted in cycle 5.
* The grant passes the top's grant register and the bank's port register,
  and the visit starts in cycle 8.
* The walker reads ways 0 to 3 in cycles 8 to 11, waits while their four
  writes, decided in cycles 11 to 14, are written in cycles 12 to 15, and
  reads ways 4 and 5 in cycles 16 and 17.

The next tick reaches the walker 16 cycles after this one, in cycle 17,
when the visit ends. With aging disabled no grant is asked for, and a
visit starts in cycle 2 and reads its six ways in cycles 2 to 7, so periods
of 8 and more keep the move window correct. Under traffic the walker of a
busy bank may run behind, and the port pacing of 5.5 gives it a free cycle
for each of its reads and for each write that it decides. Such a bank
still gets the 12 free cycles a tick that its visits take at an
``AGE_PERIOD`` of 16, so its walker keeps its ticks, and the port gives
way at the rates of the table.

6.10 Read-modify-write pipeline
-------------------------------

A request is read in the cycle in which it reaches the bank. A decided write
waits in a write buffer of 14 entries and is written in a cycle with no
request. The walker's age operations read in a cycle with neither a request
nor a buffered write, also while a decision is entering the empty buffer,
since that write cannot be written before the next cycle. The port
pacing of 5.5 keeps the buffer from filling. Should it fill all the same,
the cycle in which a decided write waits to enter it is given to a write.

Every read is merged with each write that has been decided but is not yet in
the SRAM data that it returned: the entries of the write buffer and the
decision of the previous cycle. The decision therefore always sees the table
as left by every earlier request, in request order. Two back-to-back inserts
into a set with two invalid ways therefore take different ways. In a full set
whose local entries all have one age, the second insert evicts the first one's
way again, because 6.7 applies to the table as the first insert left it.

A write replaces the whole 128-bit entry of one way.

6.11 Events
-----------

Each event carries the entry as written (for an age-out or an eviction, as it
was before), in the notification format of the interface specification. A
bank sends one event per cycle.

7. Resolution
=============

7.1 Tables
----------

The resolution partition holds three tables, listed below. Their entry layouts
are given in the interface specification.

=================  ===================  ===============  ================================
Table              SRAMs                Index            Entry
=================  ===================  ===============  ================================
ES                 1 x 256x128          source ES        valid, all-active, HRW, local
                                                         ordinal, peer count, 4 digests
Aliasing group     4 x 256x64           group (10 bits)  count and 4 next hops
BD                 4 x 256x64           BD[9:0]          valid, learn, flood group, flags
=================  ===================  ===============  ================================

BD[11:10] of a descriptor must equal the engine number. A frame in another
engine's BD is a foreign frame.

7.2 Designated forwarder
------------------------

The election is made for one ES index ``e`` and the frame's BD ``v``. It gives
DF = 1 when ``e`` is zero, or when the ES entry is not valid. Otherwise the
number of PEs on the segment is ``n = peers + 1``, with peer counts above 4
taken as 4, and the election follows the entry's method.

* Modulus: DF = 1 when ``v mod n`` equals the local ordinal.
* Highest random weight: each PE ``i`` with digest ``d_i`` gets the weight
  ``W_i = (1103515245 * (d_i XOR {v, e}) + 12345) mod 2^31``, where
  ``{v, e}`` is the 20-bit concatenation of the BD and the ES index. The
  local PE uses the digest in ``DIGEST``, and the peers use the first ``n - 1``
  digests of the entry. DF = 1 when, for every peer, the local weight is
  greater, or equal with a local digest at least as large.

The filter applies as follows:

* A local frame (``remote`` = 0, ingress port not 0x7FF) whose source ES is
  single-active and whose election gives DF = 0 is dropped (reason
  DF_INGRESS). A frame on an
  all-active ES is never filtered at ingress.
* A descriptor with ingress port 0x7FF is a flood copy that the pipe offers
  before sending it to a local segment. Its ES field names that egress
  segment, and the copy is forwarded when the election for that segment gives
  DF = 1 (reason EGRESS_PASS) and dropped otherwise (reason DF_EGRESS). Such a
  descriptor never learns.

7.3 Result
----------

The result follows the first matching row of the table below. Each row names
the action, the reason code and the output.

===============================================  =======  ================  ============
Case                                             Action   Reason            Output
===============================================  =======  ================  ============
BD entry not valid                               drop     BD_INVALID        none
foreign BD                                       drop     FOREIGN_BD        none
ingress filter (7.2)                             drop     DF_INGRESS        none
egress copy, DF = 0                              drop     DF_EGRESS         none
egress copy, DF = 1                              forward  EGRESS_PASS       none
DA group bit set (DA[40])                        flood    BUM               flood group
DA miss                                          flood    UNKNOWN           flood group
remote frame, source ES nonzero and equal to     drop     SPLIT_HORIZON     none
the DA entry's ES
remote frame, DA entry remote                    drop     CORE_TO_CORE      none
DA destination a group with count 0 or above 4   drop     GROUP_INVALID     none
DA destination a group                           forward  NONE              next hop
DA destination a next hop                        forward  NONE              next hop
DA destination a port                            forward  NONE              port
===============================================  =======  ================  ============

The member of an aliasing group is the flow entropy modulo the group's count.
The DA fields, group, count and DF fields are reported whatever the action.
``count`` is the group entry's raw value, and ``member`` is 0 unless the count
lies between 1 and 4. ``df`` is the election for the descriptor's ES field.
The result also carries the DA entry's fields, the SA outcome, the DF result
for the source ES, the BD and the BD flags, as the interface specification
lists.

8. Test and scan
================

Every register is a scan flip-flop, and every clock gate has a test enable. The
top has 12 scan chains: chains 0 to 7 run through the banks (two each), chains
8 and 9 through ``resolve`` and chains 10 and 11 through the top's own
registers. ``scan_en`` and ``test_mode`` reach every level. The scan inputs
and outputs are read only in the test modes, so the constraints time them
over the 10 ns scan period in every mode; in ``func`` the scan outputs carry
no function.

Flip-flops are swapped for scan flip-flops at the floorplan, and the chains
are stitched once the clock tree is built. The flops of one clock leaf stay
together, so that a shift path sees almost no skew, and the leaves follow a
serpentine over the level. Each level's flops are cut into chains of equal
length, which are listed below. Every flop is clocked on the rising edge
from the level's ``clk`` port, so no chain needs a lockup latch. The first
stage of each reset synchronizer heads one of the top's chains, with the
scan input port as its scan data. ``SDFHx`` has only an inverted output, so
each stage inverts the shifted data.

==========  ======  ======================
Level       Chains  Flops per chain
==========  ======  ======================
mac_bank    2       2,257
resolve     2       1,693
evpn_top    2       4,942
==========  ======  ======================

9. Floorplan and sizes
======================

9.1 Starting utilization
------------------------

Starting utilization is the standard-cell area after scan insertion divided by
the core area left free by the SRAMs and their halos. The flow's own figure
counts the macros, so the project measures this one with
``scripts/floorplan_check.py``.

9.2 Ways and planned sizes
--------------------------

Cells are counted after the first synthesis and again after the first
placement with post-placement repair, without fill, taps or decaps. The
placed count of ``mac_bank`` sets ``BANK_WAYS`` to the value whose count lies
nearest the planned 22,000 cells. The placed counts are listed below.

=========  ============  ==================  =====================
Ways       Placed cells  Difference          Source
=========  ============  ==================  =====================
8          24,970        +2,970 (+13.5 %)    runs table, run P8
6          22,365        +365 (+1.7 %)       runs table, run P6
=========  ============  ==================  =====================

Each way costs about 1,300 placed cells, because a way brings its read-data
register, its key compare, its pending-write selects and its place in the
pairwise victim order, as well as its SRAM. With six ways the bank lies
within 2 % of its planned size, so ``BANK_WAYS`` is 6. The engine then holds
6,144 entries, a quarter less than the 8,192 that eight ways would give, and
the design holds 33 SRAMs instead of 41. Throughput does not change.

9.3 Outline
-----------

The SRAMs obstruct M1 to M4, and the partitions route no higher than M5, so
no route crosses an SRAM on a horizontal layer. Each partition therefore
stands its SRAMs in two columns along its west and east edges, pins facing
the logic between them, which forms one region from the south edge to the
north edge. Every port stands on the north edge over that region. The SRAMs carry
halos of 1.08 um. At the planned starting utilizations of 52 % and 54 % no
layout routed globally (runs/, first routing record), so the outlines below
are sized for routing on M2 to M5 and the starting utilizations are lower.

==========  ================  ==========  =====================================
Level       Die (um)          Starting    Derivation
                              util.
==========  ================  ==========  =====================================
mac_bank    115.56 x 255.42   35 %        two columns of three 256x128 SRAMs,
                                          253 um tall; 6,881 um2 of cells
                                          over 19,670 um2 free, a logic
                                          region 77.7 um wide
resolve     63.882 x 256.5    35 %        the ES table and the BD ways in a
                                          west column, the group ways in an
                                          east column; 2,840 um2 over
                                          8,117 um2 free, a logic region
                                          26 um wide
evpn_top    359.64 x 719.28   \-          two rows of partitions about a
                                          spine of 204.93 um, 10.8 um
                                          channels, a west strip of at least
                                          40 um
==========  ================  ==========  =====================================

``mac_bank``'s cells of 6,881 um2 are those of synthesis with scan flip-flops;
the event FIFO of 32 entries takes 2,881 um2 of them (section 5.3).

The top's die is 359.64 um by 719.28 um, twice as tall as wide, with its long
edge west as the requirements ask. South of the spine stand ``resolve`` and
banks 2 and 3, west to east, their ports on their north edges; north of it
stand banks 0 and 1, mirrored, so that their ports face the spine too. Each
row stands flush with the core's east edge. The spine holds the dispatch,
reorder buffer and notification queue, the west strip the intake and output
registers, and the corner west of banks 0 and 1 the register block.
``resolve`` stands at the west end of its row, next to the result pins.

The west edge carries the three wide interfaces in the forwarding pipe's
field order from north to south: descriptor, result, notification. They take
the northern two thirds of the edge, level with the north row and the spine,
so that their port registers stand within about 200 um of the spine. The
control, clock, reset and test pins stand on the north edge over the corner
west of banks 0 and 1; the east and south edges have no pins. Channels are
10.8 um wide, within the 12 um limit, and hold no top cells. The top routes
over the partitions on M6 and M7. The floorplan check
(``scripts/floorplan_check.py``) holds the top to the 2:1 outline, the long
west edge, the west pin order and the channel limit.

9.4 Partition port budgets
--------------------------

Every partition port is registered inside the partition, and meets a top
register across at most about 120 um of link wire, which costs about 0.2 ns
at the slow corner. Each partition input therefore has an input delay of
190 ps and each output an output delay of 170 ps in the partition's
constraints, and the top's link registers stand next to the partition edge.
An input's hold budget is 20 ps, the fastest clock to output of a top
register at FF.

The reorder-buffer head (``hd_valid``, ``hd_tag``, ``hd_data``) is the
exception. Its registers stand in the reorder buffer, across the spine from
``resolve``, and reach its edge through repeated wire: 163 ps after their
clock at FF and about 340 ps at SS in run T14C. ``resolve`` latches
``hd_data`` straight into its aliasing-group SRAMs, so at the common 20 ps
hold budget it placed about 130 ps (at SS) of hold buffers there, and flat
timing missed setup by 33.3 ps on that path. These inputs therefore have an
input delay of 250 ps and a hold budget of 100 ps.

9.5 Planned sizes against measured
----------------------------------

The placed counts of the first full pass are listed below. The top's own
logic is far over its planned 12,000 cells, because the 32-entry notification
queue, its landing buffers and the reorder buffer hold about 9,900 flip-flops,
which the plan's estimate did not cover. It stays within the sign-off size
bar of 1.5 times the locked 24,000 cells at synthesis.

``mac_bank`` has since grown: the event FIFO of 32 entries and the write
buffer that let no request wait in a bank (sections 5.3 and 5.5) bring its
synthesis to 47,611 cells (RTL of commit 5199599, write buffer of 12), within
1.5 times the locked 44,000 cells. Its outline grew with it (section 9.3).

==========  =======  ===========  ===========
Level       Planned  Synthesized  Placed
==========  =======  ===========  ===========
mac_bank    22,000   21,797       22,435
resolve     19,000   18,904       19,054
evpn_top    12,000   33,399       33,470
==========  =======  ===========  ===========

10. RTL freeze
==============

The RTL is frozen from the commit that gave both partitions their
two-column floorplans. Two changes came before it, each from a report of
the first full pass. ``top_rob`` resets the bank, tag and response
registers that steer its done flags, because the four-state simulation of
the top's netlist showed ``res_valid`` unknown after reset. The move count
of ``mac_bank_decide`` no longer saturates at 7, because the coverage run
showed that branch unreachable: a count stops at ``MOVE_LIMIT`` (5), where
the entry freezes. Any later RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI with the mutants.

Changes after freeze:

* ``top_notify`` forms the next value of every register that depends on
  ``ntf_ready`` for each level of it from registers, and ``ntf_ready``
  selects between the two last. Reason: the top's timing after the clock
  tree in run T5, where the path from ``ntf_ready`` through the output
  register's load condition to ``ntf_data[38]`` missed setup by 85.9 ps at
  the slow corner. The registers and their behaviour are unchanged:
  ``scripts/checks/equiv_rev.sh`` proves all 15,849 equivalence points of
  the module against the frozen revision (and leaves one unproven when a
  next-state term is altered).
