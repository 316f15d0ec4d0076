=====================================
Bank merge and compare (B2 to B5)
=====================================

The first bank RTL merged the SRAM read data with the four write-buffer
entries and the previous decision 128 bits wide for every way before the
compare. Placed at 8 ways (B2) the bank held 33,839 cells against 22,000
planned, about 9,100 of its synthesized cells were multiplexers of that
merge, and setup failed by 86.7 ps:

.. code-block:: text

   u_issue.read_data[117] -> u_compare/cmp_match[1]
   952.6 arrival  865.9 required  -86.7 slack (VIOLATED)
   22 cells, 6 of them placement buffers

The read-data register drove every way's compare across the logic gaps, so a
third of the path was wire and buffering. Post-placement repair (B3) brought
it to -0.5 ps, but with the cell count unchanged.

The merge was rebuilt from small fields: the pending-write matches and victim
costs are chosen per way, the victim order is one bit for each pair of ways,
and only the hit and old entries are selected in full after the compare. The
rework was checked against a serialized model and, cycle by cycle, against
the previous RTL at 6, 8 and 10 ways, with no mismatch.

======================  ========  ========  ========
Figure                  B2        B3        B5
======================  ========  ========  ========
synthesized cells       32,018    32,018    22,857
placed cells            33,839    33,887    24,356
cell area (um2)         4,517     4,524     3,680
setup WNS (ps)          -86.7     -0.5      -1.5
setup TNS (ps)          -6,479    -0.5      -5.8
hold WNS (ps)           -8.3      +0.3      +1.0
======================  ========  ========  ========

B5's worst path is now the bank loop itself,
``u_compare/cmp_hit_source[1]`` to ``u_decide/decided_data[27]`` (22 cells,
6 of them placement buffers), with 1.5 ps left to find.
