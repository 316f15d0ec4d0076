===========================
Ways per bank (P8 and P6)
===========================

The specification sets ``BANK_WAYS`` from the placed cell count of
``mac_bank``, so that it lies nearest the planned 22,000 cells. Runs P8 and
P6 placed the reworked bank RTL at 8 and 6 ways with post-placement repair,
from one checkout, with the flow settings of run B5. P6 used the 8-way outline
with one SRAM column removed, so its starting utilization was below 52 %;
the cell count depends on the netlist and the repair, not on the outline, so
the figure stands for the count. The outline for 6 ways is derived afresh in
the next run.

The judge lines were:

.. code-block:: text

   P8  judge: cells 24970  cell_area_um2 3739.2  flops 4793  slvt_pct 23.4
       judge: setup_wns_ps -4.1  setup_tns_ps -11.6  hold_wns_ps -0.6
   P6  judge: cells 22365  cell_area_um2 3388.1  flops 4514  slvt_pct 28.4
       judge: setup_wns_ps -0.1  setup_tns_ps -0.1  hold_wns_ps 0.4

=====  =======  ============  ==================
Ways   SRAMs    Placed cells  Against 22,000
=====  =======  ============  ==================
8      8        24,970        +13.5 %
6      6        22,365        +1.7 %
=====  =======  ============  ==================

A way costs about 1,300 placed cells, far more than the few hundred that the
plan assumed, because each way brings a 128-bit read register, a key compare,
pending-write selects and a place in the pairwise victim order. Six ways lie
nearest the plan, so ``BANK_WAYS`` became 6: 6,144 entries per engine and 33
SRAMs in the design instead of 41.

P6 shows an SLVT share of 28.4 %, over the 28 % cap and the plan's 20 % for
the base. Repair swaps cells to SLVT freely at this stage; the share is held
to the cap in the closure runs that follow, and is still open.
