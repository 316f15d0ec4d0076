===========================
Six-way bank floorplan (B6)
===========================

With ``BANK_WAYS`` at 6 the bank holds three SRAM pairs. They stand as MY/R0
pairs with their pin edges facing 11.88 um logic gaps, two pairs along the
south edge and one above the eastern pair, which leaves the north-west corner
for the port registers and the way select next to the north port edge. The
outline of 92.88 um by 174.15 um gives a starting utilization of 51.7 %:

.. code-block:: text

   starting utilization 51.7% (3309 um2 of cells over 6404 um2 free), target 52%
   mac_bank: PASS, 0 problems

The power grid check of the CI placement failed at first:

.. code-block:: text

   ci: FAIL check_power_grid -net VDD: PSM-0069

The SRAM grid had M5 straps of its own that stopped inside the halo, 1.7 um
short of the core's straps on the same tracks, so each SRAM and its straps
formed an island with no path to the partition's supply pins. The SRAM grid
now keeps only its M4 to M5 connection, and the core's M5 straps run on over
the SRAMs. The same fault and fix apply to ``resolve``. After the fix the CI
placement passed from an empty build folder in 8 minutes 23 seconds.

Placed with post-placement repair, the bank met setup with 0.5 ps to spare:

.. code-block:: text

   judge: cells 22435  cell_area_um2 3391.6  flops 4514  slvt_pct 28.3
   judge: setup_wns_ps 0.5  setup_tns_ps 0  hold_wns_ps 1.0
   u_compare/cmp_same_set -> u_decide/old_entry[111]   +0.5 slack (MET)

The worst path is the bypass select of the 128-bit old entry, broadcast over
the bank through two placement buffers. The SLVT share of 28.3 % is over the
28 % cap and the plan's 20 % for the base. It comes from synthesis, where
34.9 % of the mapped cells are SLVT, not from repair, and it is open.
