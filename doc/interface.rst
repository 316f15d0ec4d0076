=======================================
Cotopaxi-EVPN interface specification
=======================================

1. Ports
========

The ports of ``evpn_top`` are listed below, grouped by interface. Every
input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF at
integration.

===================  =====  =====  ==========  ===========================================
Port                 Dir    Width  Clock       Function
===================  =====  =====  ==========  ===========================================
clk                  in     1      \-          core clock
ctl_clk_en           in     1      core_clk    control clock enable, high before each
                                               control edge
rst_n                in     1      async       core reset, active low
ctl_rst_n            in     1      async       control reset, active low
desc_valid           in     1      core_clk    descriptor valid
desc_data            in     176    core_clk    descriptor (section 2)
desc_ready           out    1      core_clk    descriptor accepted when valid and ready
res_valid            out    1      core_clk    result valid
res_data             out    96     core_clk    result (section 3)
res_ready            in     1      core_clk    result taken when valid and ready
ntf_valid            out    1      core_clk    notification valid
ntf_data             out    128    core_clk    notification (section 4)
ntf_ready            in     1      core_clk    notification taken when valid and ready
axi_awvalid          in     1      ctl_clk     AXI4-Lite write address
axi_awready          out    1      ctl_clk
axi_awaddr           in     16     ctl_clk
axi_wvalid           in     1      ctl_clk     AXI4-Lite write data
axi_wready           out    1      ctl_clk
axi_wdata            in     32     ctl_clk
axi_wstrb            in     4      ctl_clk
axi_bvalid           out    1      ctl_clk     AXI4-Lite write response
axi_bready           in     1      ctl_clk
axi_bresp            out    2      ctl_clk
axi_arvalid          in     1      ctl_clk     AXI4-Lite read address
axi_arready          out    1      ctl_clk
axi_araddr           in     16     ctl_clk
axi_rvalid           out    1      ctl_clk     AXI4-Lite read data
axi_rready           in     1      ctl_clk
axi_rdata            out    32     ctl_clk
axi_rresp            out    2      ctl_clk
test_mode            in     1      static      test mode
scan_en              in     1      core_clk    scan shift enable
scan_in              in     12     core_clk    scan chain inputs
scan_out             out    12     core_clk    scan chain outputs
===================  =====  =====  ==========  ===========================================

The three wide interfaces stand on the west edge, from north to south, in the
forwarding pipe's field order: ``desc_valid``, ``desc_ready``,
``desc_data[175]`` down to ``desc_data[0]``, ``res_valid``, ``res_ready``,
``res_data[95]`` down to ``res_data[0]``, ``ntf_valid``, ``ntf_ready``,
``ntf_data[127]`` down to ``ntf_data[0]``. All other ports stand on the north
edge. The east and south edges have no pins.

Each handshake follows the AXI rule: a transfer happens on a clock edge at which
valid and ready are both high, valid never waits for ready, and data is held
while valid is high and ready is low.

2. Descriptor
=============

The descriptor fields are listed below, from bit 175 down.

=======  ========  ===========================================================
Bits     Field     Meaning
=======  ========  ===========================================================
175:160  tag       returned unchanged in the result
159:112  da        destination MAC; bit 152 is the group bit (first octet, bit 0)
111:64   sa        source MAC
63:52    bd        bridge domain; bits 11:10 select the engine
51:41    port      ingress port; 0x7FF marks a flood copy for the egress check
40:33    es        source ES index (0: none); the egress ES for a flood copy
32       remote    1 when the frame came from the core, 0 from a local port
31:0     entropy   flow entropy
=======  ========  ===========================================================

The group bit of the DA is the least significant bit of its first octet, which
is bit 40 of the 48-bit MAC field and bit 152 of the descriptor.

3. Result
=========

Each accepted descriptor gives exactly one result, in acceptance order. The
result fields are listed below.

=======  ==========  =========================================================
Bits     Field       Meaning
=======  ==========  =========================================================
95:80    tag         descriptor tag
79:78    action      0 forward, 1 flood, 2 drop
77:74    reason      reason code (table below)
73:72    out_kind    0 port, 1 next hop, 2 flood group, 3 none
71:58    out_index   port (10:0), next hop (13:0) or flood group (13:0),
                     0 for none
57:50    da_es       ES index of the DA entry (0 on a miss)
49:40    group       aliasing group of the DA entry (0 if none)
39:37    count       member count of that group (0 if none)
36:35    member      member chosen (0 if none)
34:32    sa_outcome  SA outcome (table below)
31       sa_hit      SA found in the table
30       da_hit      DA found in the table
29       da_local    DA entry is local
28       da_static   DA entry is static
27       da_frozen   DA entry is frozen
26       df          designated-forwarder result for the ES checked
25:14    bd          bridge domain of the descriptor
13:0     bd_flags    flags of the BD entry (0 if not valid)
=======  ==========  =========================================================

The reason codes are listed below.

====  ==============  ==============================================
Code  Name            Meaning
====  ==============  ==============================================
0     NONE            known unicast forwarded
1     BD_INVALID      BD entry not valid
2     FOREIGN_BD      BD belongs to another engine
3     DF_INGRESS      single-active segment, this PE is not the DF
4     DF_EGRESS       flood copy, this PE is not the DF of the segment
5     SPLIT_HORIZON   remote frame returning to its own segment
6     GROUP_INVALID   aliasing group count 0 or above 4
7     CORE_TO_CORE    remote frame to a remote destination
8     BUM             group DA, flooded
9     UNKNOWN         DA miss, flooded
10    EGRESS_PASS     flood copy, this PE is the DF of the segment
====  ==============  ==============================================

The SA outcomes are listed below.

====  ========  =======================================================
Code  Name      Meaning
====  ========  =======================================================
0     MISS      SA not found and not learned
1     HIT       SA found; a learn with the same attachment refreshed it
2     LEARNED   SA inserted
3     MOVED     SA moved to this attachment
4     FROZE     SA moved and frozen as a duplicate
5     PINNED    SA frozen, static or sticky; not moved
6     FULL      SA not found and no way free
====  ========  =======================================================

A plain SA lookup gives MISS or HIT.

4. Notification
===============

Each event from a bank gives one notification. The notification fields are
listed below.

=======  ========  ===========================================================
Bits     Field     Meaning
=======  ========  ===========================================================
127:125  event     1 learn, 2 move, 3 freeze, 4 age-out, 5 eviction
124:77   mac       MAC address
76:65    bd        bridge domain
64:33    seq       sequence number
32:25    es        ES index
24:10    dest      destination
9:7      moves     move count
6        frozen    frozen flag
5        sticky    sticky flag
4        static    static flag
3:0      way       way that held the entry
=======  ========  ===========================================================

For learn, move and freeze the fields are the entry as written. For age-out
and eviction they are the entry as it was before it was removed. An age-out
carries the entry as its visit read it, before that visit clears its moves.
Notifications from one bank leave in the order in which the bank decided them.
The order between banks is free.

5. Control registers
====================

The registers are 32 bits wide, in the ``ctl_clk`` domain, and decoded from
``axi_awaddr`` and ``axi_araddr`` bits 7:2. They are listed below.

======  =============  ======  ========== =========================================
Offset  Name           Access  Reset      Fields
======  =============  ======  ========== =========================================
0x00    ID             RO      0x45564E31 block identifier
0x04    CTRL           RW      0x00000000 1:0 engine, 2 learn enable, 3 aging enable
0x08    STATUS         RO      \-         0 ready, set when the core domain is
                                          out of reset and its SRAM sweep has
                                          ended. 3:1 install FIFO level. A group
                                          write that waits for a free
                                          reorder-buffer tag stays in the FIFO
                                          and counts in the level. 4
                                          aliasing-group install in flight, set
                                          from when the group write leaves the
                                          FIFO until it is written.
0x0C    AGE_PERIOD     RW      0x00010000 core cycles per age tick: 0, or at
                                          least 16 with aging enabled and at
                                          least 8 with it disabled
                                          (specification 6.9)
0x10    WINDOW         RW      0x00000040 15:0 ticks per move window
0x14    DIGEST         RW      0x00000000 28:0 local PE digest
0x20    STAGE0         RW      0x00000000 staging word 0
0x24    STAGE1         RW      0x00000000 staging word 1
0x28    STAGE2         RW      0x00000000 staging word 2
0x2C    STAGE3         RW      0x00000000 staging word 3
0x30    STAGE4         RW      0x00000000 staging word 4
0x34    COMMAND        WO      \-         2:0 command; a write pushes the command and
                                          the staging words into the install FIFO
0x40    CNT_DESC       RO      0          descriptors accepted
0x44    CNT_LEARN      RO      0          learn events
0x48    CNT_MOVE       RO      0          move and freeze events
0x4C    CNT_AGE_OUT    RO      0          age-out events
0x50    CNT_EVICT      RO      0          eviction events
0x54    CNT_INSTALL    RO      0          MAC installs inserted or replaced
0x58    CNT_REFUSED    RO      0          MAC installs refused (OLDER or FULL)
0x5C    CNT_NO_SPACE   RO      0          SA requests not learned for lack of
                                          notification space
0x60    CNT_CONFLICT   RO      0          descriptors whose SA and DA met in a bank
======  =============  ======  ========== =========================================

Counters wrap at 2^32 and are cleared by a core reset. Byte strobes apply to
RW registers. Bits outside the listed fields of ``CTRL``, ``WINDOW`` and
``DIGEST`` read as 0 and ignore writes. Reads of unmapped offsets return 0
with OKAY. A read of ``COMMAND`` returns 0 with OKAY. A write to a read-only
or unmapped offset is ignored with OKAY. Age ticks run while ``AGE_PERIOD``
is not zero, and each moves the walkers on by one set and counts towards
the move window. ``CTRL`` bit 3 enables aging: while it is clear, entries
neither age nor expire and the walkers' visits only clear stale move counts.
An aging visit already granted when the bit is cleared still runs, so each
bank may age one more set after the write. With ``AGE_PERIOD`` 0 the walkers and the move window stand still.

6. Install commands
===================

A write to ``COMMAND`` pushes one command into a 4-entry install FIFO. The
commands and their use of the staging words (``S0`` to ``S4``) are listed
below.

====  ==============  ===============================================================
Code  Command         Staging words
====  ==============  ===============================================================
1     MAC install     mac = {S1[15:0], S0}, bd = S1[27:16], static = S1[28],
                      sticky = S1[29], seq = S2, es = S3[7:0], dest = S3[22:8]
2     MAC delete      mac = {S1[15:0], S0}, bd = S1[27:16]
3     ES write        entry = {S3, S2, S1, S0}, index = S4[7:0]
4     BD write        entry = {S1, S0}, index = S4[9:0]
5     group write     entry = {S1, S0}, index = S4[9:0]
====  ==============  ===============================================================

Codes 0, 6 and 7 are ignored and push nothing. While the FIFO is full, every
write is held off, and ``axi_awready`` and ``axi_wready`` stay low until an
entry frees. Reads go on. Commands are carried out in FIFO order. A MAC
install or delete takes effect at its bank in dispatch order with the
descriptors around it.

The ES, BD and aliasing-group entries are laid out as follows.

============  =======  ===========================================================
Table         Bits     Field
============  =======  ===========================================================
ES            124      valid
ES            123      all-active (0 single-active)
ES            122      method (0 modulus, 1 highest random weight)
ES            121:119  local ordinal
ES            118:116  peer count
ES            115:0    peer digests, peer ``p`` at bits 29p+28:29p
BD            29       valid
BD            28       learning enabled
BD            27:14    flood group
BD            13:0     flags
Group         58:56    member count
Group         55:0     next hops, member ``m`` at bits 14m+13:14m
============  =======  ===========================================================

7. Requests that meet
=====================

The outcome where requests meet on one address or resource is given below.

========================================================  =====================================================
Case                                                      Outcome
========================================================  =====================================================
two learns to one set                                     decided in dispatch order; the second sees the
                                                          first's write, as if the two were far apart
learn and install on one MAC                              decided in dispatch order by 6.4 and 6.8 of the
                                                          specification
install and lookup on one MAC                             the lookup sees the install when the install was
                                                          dispatched first; which goes first is free between
                                                          commands and descriptors that arrive together
walker and learn on one set                               decided in the bank's read order; each sees the
                                                          other's write, so no update is lost
DA and SA of one descriptor on one MAC                    the DA lookup is decided first
aliasing-group write and a result using it                results whose tags are older see the old entry,
                                                          newer ones the new entry
ES or BD write and a descriptor                           descriptors accepted before the write see the old
                                                          entry, later ones the new entry
CTRL or DIGEST write, or control reset, and descriptors   each field takes effect at one descriptor and for
                                                          every later one, and the fields of one write may
                                                          take effect at different descriptors
========================================================  =====================================================

8. Partition ports
==================

Every partition input is registered inside the partition before use, except
the address, data and control pins of the ``resolve`` table SRAMs, whose own
latches stand as the boundary register. The field positions are in
``rtl/evpn_pkg.sv``.

The ports of ``mac_bank`` are listed below.

===========  =====  =====  ===================================================
Port         Dir    Width  Function
===========  =====  =====  ===================================================
clk          in     1      core clock
rst_n        in     1      synchronized core reset
test_mode    in     1      test mode
scan_en      in     1      scan enable
scan_in      in     2      scan chain inputs
scan_out     out    2      scan chain outputs
req_valid    in     1      request valid
req_data     in     132    request (op, tag, set, mac, bd, seq, es, dest, flags)
req_credit   out    1      one request taken from the queue
rsp_valid    out    1      response valid
rsp_data     out    39     response (tag, kind, hit, outcome, release, entry fields)
rsp_write    out    1      the response's decision writes the bank
evt_valid    out    1      event valid
evt_data     out    128    event, in the notification format
evt_credit   in     1      one landing-buffer entry freed in the top
age_tick     in     1      age tick
age_enable   in     1      aging enabled (CTRL bit 3)
age_window   in     3      current window number
age_req      out    1      walker asks for a grant
age_grant    in     1      grant of BANK_WAYS notification entries
init_done    out    1      SRAM sweep ended
===========  =====  =====  ===================================================

Every decision of a bank gives exactly one response. Its kind is 0 for a
lookup, 1 for a learn, 2 for an install or delete (the outcome tells which)
and 3 for an age operation of the walker. Only kinds 0 and 1 carry a
reorder-buffer tag. ``release`` gives the notification reservations of that
decision that no event used: 0 to 2 for a learn, 0 or 1 for an install or
an age operation of an aging visit, and 0 otherwise. Window visits reserve
nothing and send no event.

The ports of ``resolve`` are listed below.

==============  =====  =====  ================================================
Port            Dir    Width  Function
==============  =====  =====  ================================================
clk             in     1      core clock
rst_n           in     1      synchronized core reset
test_mode       in     1      test mode
scan_en         in     1      scan enable
scan_in         in     2      scan chain inputs
scan_out        out    2      scan chain outputs
in_valid        in     1      intake slot valid
in_kind         in     2      0 lookup, 1 ES write, 2 BD write, 3 group staging
in_tag          in     5      reorder-buffer tag
in_data         in     138    lookup fields or table index and data
cfg_engine      in     2      engine number
cfg_digest      in     29     local PE digest
lk_valid        out    1      BD check valid (cycle 3)
lk_learn        out    1      SA may learn: BD valid, learning on, not foreign
hd_valid        in     1      reorder-buffer head valid
hd_tag          in     5      head tag
hd_data         in     32     DA and SA results, or group write
rs_valid        out    1      result valid
rs_data         out    96     result
init_done       out    1      SRAM sweep ended
==============  =====  =====  ================================================
