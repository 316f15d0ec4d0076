=============================
Cotopaxi-EVPN design review
=============================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second review of the plan added cases 14 to 17, and case 18 was
found by the bench after the plan was fixed. Each fault found
is listed below with its severity, the fix taken into the specification, and
the test or run that covers it. Bench runs are named by their plusargs.

1. Findings
===========

The findings and their cover are listed in the following table.

====  ============================================  ========  =============================================  ==============================================
No.   Failing case                                  Severity  Fix                                            Cover
====  ============================================  ========  =============================================  ==============================================
1     Learns X and Z to one set two requests        high      every read merged with all decided writes      Murphi ``bank_rmw``; ``test=learn``
      apart with one free way: Z overwrote X;                 not yet in its data; first and second          (distances 1, 2, 3, one free way, full set,
      two inserts chose one way; the walker                   victims; walker through the same decision      walker visit)
      wrote back a stale entry                                stage and write buffer
2     Five inserts then DAs to one hot bank:        high      reads before writes; 4-entry write buffer      ``test=conflict`` (latency at most 16 with
      DA read 17 to 19 cycles after intake                    drained in idle cycles                         learns and a hot DA bank)
3     Control clock phase unknown at the            high      ``ctl_clk`` made by a gate enabled by          ``test=reset_ctl``, ``test=reset_both``;
      boundary; divider stopped in core reset                 ``ctl_clk_en``; AXI readies low in either      AXI port timing against ``ctl_clk``
      while AXI readies stayed high                           reset
4     Install FIFO pointers cleared by different    high      either reset clears both pointers; pops and    ``test=reset_core``, ``test=reset_ctl``,
      resets: stale or replayed installs                      AXI readies held until both domains are out    ``test=reset_both`` (FIFO partly full)
5     Age-out events with the notification          high      walker starts an aging visit only against a    ``test=aging`` (``ntf_ready`` held low)
      port stalled: dropped or blocking results               grant of ``BANK_WAYS`` reserved entries
6     All-active host seen on two PEs counted       high      a local hit on the same nonzero ES only        ``test=learn``; model unit tests
      as moves and frozen                                     refreshes the age
7     SRAM arrangement needed rotated macros        high      SRAMs in R0 and MY only, mirrored pairs        CI floorplan check (orientation, pin sides)
                                                              around vertical logic gaps
8     Utilization undefined; outline too small      high      utilization over the core left free by         CI floorplan check (utilization)
      with macros counted                                     SRAMs and halos; outline from synthesized
                                                              areas
9     Bank input path too short for the SRAM        medium    request registered at the bank port, SRAM      placed timing of ``mac_bank``
      address at 0.896 ns                                     addressed in the next cycle
10    ``BANK_WAYS`` set from a synthesized count    medium    set from the placed count                      cell counts after synthesis and placement in
      against a placed estimate                                                                              the runs table
11    BD learning bits did not reach the learn      medium    BD entry read in cycle 2 and checked before    ``test=resolve`` (disabled, invalid, foreign
      decision                                                dispatch, with the foreign-BD check            BD)
12    Aliasing-group installs had no SRAM slot      medium    install takes its own reorder-buffer tag and   ``test=backpressure``
      under result backpressure                               is written at the head
13    Member count of zero gave an unknown next     medium    counts 0 and above 4 drop with reason          ``test=resolve``; model unit tests
      hop                                                     GROUP_INVALID
14    Remote frame between single-homed hosts       high      split horizon only for a nonzero source ES     ``test=resolve``; model unit tests
      dropped by split horizon (ES 0 = ES 0)
15    DF filter on the source ES dropped frames     high      ingress filter only on single-active           ``test=resolve`` (single-active ingress, egress
      on all-active segments and passed                       segments; flood copies to a segment checked    copies); model unit tests
      duplicate flood copies                                  on that egress ES (port 0x7FF)
16    A learn that evicts a local MAC never         high      two reservations per learn; eviction event     ``test=learn`` (eviction notifications)
      reports the evicted MAC                                 for the victim of a learn or install
17    3-bit window stamp wraps and freezes a        high      every walker visit clears moves of entries     ``test=aging`` (window wrap); model unit tests
      MAC that moved once                                     whose stamp is not the current window; a pass
                                                              takes at most 7 windows
18    Five inserts then a stream of DAs to one      high      a full buffer takes a cycle only when a        ``test=conflict``; Murphi ``bank_rmw`` under
      bank: a full write buffer took a read slot              decided write waits to enter it                the new rule
      for every write, so DAs took 17 cycles
====  ============================================  ========  =============================================  ==============================================
