==========
Run table
==========

Every flow run that decided something is listed below, newest last. Timing
is at the slow corner (SS, 0.63 V, 100 C) with scan flip-flops, clock gates,
5 % OCV and the clock uncertainty of the specification, with ideal clocks
and placement parasitics, as ``flow/lib/judge.tcl`` reports it in func mode.
Cells are standard cells without fill, taps or decaps; area is their area.
T2 was placed with partition views from before the SRAM grid fix of B7 and
R6. B6 and B7 differ only in the grid and place the same netlist 34 ps
apart, which shows how far placement alone moves the bank's slack. From run C1 on, clocks are propagated through the built tree, runs G1 and
F1 give the flow's figures after timing repair at global routing, and F2
the flow's final report on the routed database with extracted parasitics
(``judge_final``). T3's overflow is that of its last reported round (about 320); its
global routing did not converge. The
overflow is the sum that the congestion report lists. T5 to T8 are the
flow's own figures after its repair at the stage named (slow corner,
estimated parasitics; T5's hold at the slow corner alone, T8's at both);
T5 and T6 ran the flow at the slow corner alone. T11 and T12 stopped in
detailed routing with nothing written; T12S's row is read on its final
database and SPEF one corner a session (setup and TNS at SS after the
swaps, from the swap stage's log; hold at FF with the hold checks between
the two clocks); its nine ECO clock nets have no wires and read as ideal, as
in T12T and T12U, whose routes of those nets left them without wires. T12V's and T13's
rows are their whole sign-off runs' (setup at SS, worst hold, every net
routed). T14's row is read on its final database and SPEF one corner a
session (setup and TNS at SS, hold at FF); T14B's is that of its sign-off
run, stopped after its timing checks, and T14C's that of its whole
sign-off run, SIGNOFF PASS (``ninth_pass.rst``). F7 is ``make`` from a
clean checkout on HEAD's flow (``tenth_pass.rst``), its routed rows the
flow's final report (``judge_final``); ``resolve`` F7's 45 are the
violations that its hold ECO's route left. T10M's first row is its first
start, stopped; its second is the Vt stage's reading (SS, mixed
parasitics) and the 136 violations that its hold ECO's route left. F5E
is F5 after the
final stage's routed ECO (every signal net routed again). T8's routed row
has no flow figures: its timing was read flat, with the partitions
(``fourth_pass.rst``). F8 is the final stages of F7 run again with the
clock leaves parted (``eleventh_pass.rst``): ``mac_bank``'s row is its
final report, ``resolve``'s the Vt stage's reading before its hold ECO,
stopped. T15P is a preview of the top from synthesis on F7's views (three
threads, the flow's figures after its repair at each stage), stopped
after its global route. F9 is F7's final stages with the clock leaves
parted beside their drivers, its rows the flow's final report
(``twelfth_pass.rst``). T16P to T20P build the top's tree again on T15P's
placement with changes to ``tree_trim`` that are not in the flow
(``runs/scripts/diag/tree_register.patch``); their tree rows are the
tree step's repair at SS (setup, and hold after the repair at SS, before
the fast corner's hold stage). F10 to F10P are the partitions of the
thirteenth pass (6 threads): their global-route rows are the flow's figure
after repair there (F10 did not converge and has no figure), F10's routed
row the flow's final report. T21P and T22P are previews of the top on the
2:1 outline with views from the partitions' clock-tree databases (T21P at
6 threads, T22P at 4): placed rows with ideal clocks (``judge.txt``), the
tree row the tree step's repair. F11 and F12 are the partitions of the
fourteenth pass, from synthesis on the flow of a3baf05 (F11 at 9 threads,
F12 at 6): global-route rows the flow's figure after repair there, F12's
routed row its final report, F11's routed row the final stage's Vt step
reading on the routed parasitics before its routed ECO. T23P is the top
on F11's and F12's clock-tree views (4 threads): its placed row is read by
``runs/scripts/diag/module_worst.tcl`` (SS, ideal clocks; cells as the
detailed placer counts them), its tree row the tree step's repair after
the fifth run of that stage. F14, F14R, T25P and F15 are the sixteenth
pass (F14 and F15 at 9 threads, F14R at 6, T25P at 4): global-route rows
the flow's figure after repair there, F14's and F15's routed rows their
Vt steps' readings on the routed parasitics (cells as that step counts
them), F14R's routed row and F15's final row their final reports with the
router's violations left in the DRC column, T25P's tree
row the tree step's repair at SS (setup, and hold before the fast corner's
hold stage). F16, F16R and F16V are the seventeenth pass (F16 and F16V at
9 threads, F16R at 6): global-route rows the flow's figure after repair
there, F16's routed row its Vt step's reading before its swaps, the final
rows the final reports (``judge_final``). The records give the causes and
fixes. F17, F17R, T26P, T27P and T27Q are the eighteenth pass (F17 at 9
threads, F17R at 6, the top previews at 4): tree and global-route rows the
flow's figures after its repair there, F17's routed row its Vt step's
reading before its swaps, the final rows the final reports; the top's tree
rows are the tree step's figures, T26P's with hold repair alone after its
setup repair was stopped, T27P's with hold repair alone, T27Q's with the
flow's repair, each before the fast corner's hold stage; T27S's row is
read at SS alone (setup) and FF (hold, the hold stage's figure) after
T27Q's hold stage done again with the chain ahead of ``core_up_ctl``.
P49, P49B and T28 are the twentieth pass: P49 a preview of the top on
``mac_bank``'s clock-tree views and ``resolve``'s final views (6 threads;
its placed row the flow's repair there, cells as the detailed placer
counts them), its tree row the flow of 3dc783e (the shared repair, then
the tap chains laid out), P49B its placement with the post-tree steps of
c7943c2 (4 threads; setup after the second repair, hold at FF after the
fast corner's hold stage), T28 the top through ``make`` on the partitions'
final layouts (12 threads; its placed row ``judge.txt``, its tree row
read at SS alone after the fast corner's hold stage, hold at SS and FF).

=========  ========  ======================= =========  ========  ========  ========  =========  ========  ========  =====  =========
Run        Level     RTL                     Stage      Synth     Placed    WNS       TNS        Hold WNS  Overflow  DRC    Area
                                                        cells     cells     (ps)      (ps)       (ps)                        (um2)
=========  ========  ======================= =========  ========  ========  ========  =========  ========  ========  =====  =========
B2         mac_bank  first, 8 ways           placed     32,018    33,839    -86.7     -6,479     -8.3      \-        \-     4,517
B3         mac_bank  first, 8 ways           repaired   32,018    33,887    -0.5      -0.5       +0.3      \-        \-     4,524
B5         mac_bank  merge rework, 8 ways    repaired   22,857    24,356    -1.5      -5.8       +1.0      \-        \-     3,680
P8         mac_bank  merge rework, 8 ways    repaired   \-        24,970    -4.1      -11.6      -0.6      \-        \-     3,739
P6         mac_bank  merge rework, 6 ways    repaired   21,797    22,365    -0.1      -0.1       +0.4      \-        \-     3,388
R2         resolve   first                   placed     18,904    19,042    +12.0     0          -0.4      \-        \-     2,847
R3         resolve   first                   repaired   18,904    19,054    +10.8     0          0.0       \-        \-     2,848
T1         evpn_top  first                   placed     33,072    33,736    -222.2    -18,826    +0.6      \-        \-     5,935
B6         mac_bank  6 ways, own outline     repaired   21,797    22,435    +0.5      0          +1.0      \-        \-     3,392
R5         resolve   group staging fix       repaired   18,876    19,051    -0.0      -0.0       +0.1      \-        \-     2,846
T2         evpn_top  ready inputs registered repaired   33,399    33,470    +15.7     0          +1.1      \-        \-     5,926
B7         mac_bank  6 ways, SRAM grid fixed repaired   21,797    22,350    +34.2     0          +0.3      \-        \-     3,383
R6         resolve   SRAM grid fixed         repaired   18,904    19,027    +2.0      0          0.0       \-        \-     2,847
C1         mac_bank  as B7                   tree       21,797    \-        -37.7     \-         +5.7      \-        \-     \-
C3         mac_bank  as B7                   tree       21,797    \-        +1.0      0          +2.5      \-        \-     \-
C3         resolve   as R6                   tree       18,904    \-        +1.0      0          +10.0     \-        \-     \-
G1         mac_bank  as B7                   global rt  21,797    \-        \-        \-         \-        46,335    \-     \-
G1         resolve   as R6                   global rt  18,904    \-        \-        \-         \-        27,556    \-     \-
F1         mac_bank  frozen, two columns     global rt  21,838    22,223    +1.4      0          +10.0     0         \-     3,370
F1         resolve   frozen, two columns     global rt  18,876    19,127    +3.5      0          +10.0     0         \-     2,865
F2         mac_bank  as F1                   routed     21,838    22,223    -48.5     -2,406     +0.3      0         0      3,712
F2         resolve   as F1                   routed     18,876    19,127    -37.6     -240       -0.1      0         0      3,076
T3         evpn_top  frozen, row of blocks   tree       33,947    \-        -511.9    \-         -887.9    320       \-     \-
F3         mac_bank  frozen, M6 grid         routed     21,838    \-        -53.2     -1,247     +1.7      0         0      3,730
F3         resolve   frozen, M6 grid         routed     18,876    \-        -21.2     -167       +7.7      0         0      3,074
T4         evpn_top  frozen, 54 um band      tree       33,952    \-        -349.8    \-         -237.0    \-        \-     \-
T4         evpn_top  frozen, 54 um band      global rt  33,952    \-        -306.9    -36,640    \-        0         \-     \-
F4         mac_bank  frozen, M4 links        global rt  21,838    \-        +12.0     0          +10.0     0         \-     \-
F4         resolve   frozen, M4 links        global rt  18,876    \-        +24.6     0          +10.0     0         \-     \-
F4         mac_bank  frozen, M4 links        routed     21,838    \-        -27.9     -139       +2.0      0         0      3,739
T5         evpn_top  ntf_data ungated, SS    tree       35,275    \-        -68.1     \-         +10.1     \-        \-     \-
T6         evpn_top  as T5, fast hold stage  global rt  35,275    \-        -96.8     \-         \-        0         \-     \-
T8         evpn_top  notify fix, two corners tree       34,854    \-        -23.4     \-         -41.7     \-        \-     \-
T8         evpn_top  notify fix, two corners global rt  34,854    \-        -112.4    \-         -56.6     0         \-     \-
F5         mac_bank  frozen, links clear     global rt  21,838    \-        +20.0     0          +9.7      0         \-     \-
F5         resolve   frozen, links clear     global rt  18,876    \-        +28.5     0          +10.0     0         \-     \-
F5         mac_bank  frozen, links clear     routed     21,838    \-        -9.1      -35        -1.9      0         0      3,754
F5E        mac_bank  frozen, routed ECO      routed     21,838    \-        -27.3     -460       -12.0     0         0      3,755
F5E        resolve   frozen, routed ECO      routed     18,876    \-        +3.2      0          +5.0      0         0      3,103
T8         evpn_top  notify fix, two corners routed     34,854    \-        \-        \-         \-        0         0      \-
T9         evpn_top  pins moved, leaves      tree       34,854    \-        -42.5     \-         +9.9      \-        \-     \-
T9         evpn_top  pins moved, leaves      global rt  34,854    \-        -46.8     -5,687     +5.3      0         \-     \-
T10        evpn_top  west pins north, gate   tree       34,854    \-        -16.6     \-         +9.9      \-        \-     \-
T10        evpn_top  west pins north, gate   global rt  34,854    \-        -16.2     -414       +1.4      0         \-     \-
F6         mac_bank  frozen, flow of dd4e6e1 global rt  21,838    \-        +12.4     0          \-        0         \-     \-
F6         mac_bank  frozen, flow of dd4e6e1 routed     21,838    \-        +0.7      0          -9.6      0         0      \-
F6H        mac_bank  F6, hold ECO            routed     21,838    \-        +0.7      0          +6.2      0         0      3,756
T10        evpn_top  west pins north, gate   routed     34,854    \-        \-        \-         \-        0         0      \-
T11        evpn_top  T10, routed ECO         stopped    34,854    \-        \-        \-         \-        \-        \-     \-
T12        evpn_top  T10, ECO, trunk split   stopped    34,854    \-        \-        \-         \-        \-        \-     \-
T12S       evpn_top  T12, DRT-1231 cell      routed     34,854    \-        -10.3     -145.5     -2.5      0         0      \-
T12T       evpn_top  T12S, 9 nets again      routed     34,854    \-        \-        \-         \-        \-        0      \-
T12U       evpn_top  T12S, 9 nets as signal  routed     34,854    \-        \-        \-         \-        \-        0      \-
T12V       evpn_top  T12U, plain global rt   routed     34,854    \-        -26.7     -283       -30.3     0         0      \-
T13        evpn_top  T12V, second ECO round  routed     34,854    \-        -8.8      -95        +5.9      0         0      \-
T14        evpn_top  T13, third ECO round    routed     34,854    \-        -1.3      -3.9       +1.3      0         0      \-
T14B       evpn_top  T14, one buffer out     routed     34,854    \-        -11.5     -11.5      +6.2      0         0      \-
T14C       evpn_top  T14B, four Vt swaps     routed     34,854    \-        +0.9      0          +6.2      0         0      \-
F7         mac_bank  frozen, clean checkout  global rt  21,838    \-        +12.4     0          \-        0         \-     \-
F7         resolve   head budget, clean      global rt  18,876    \-        +23.6     0          \-        0         \-     \-
F7         mac_bank  frozen, clean checkout  routed     21,838    \-        +0.4      0          +5.4      0         0      3,759
F7         resolve   head budget, clean      routed     18,876    \-        +2.2      0          +5.6      0         45     3,093
T10M       evpn_top  T10, make final stage   stopped    34,854    \-        \-        \-         \-        \-        \-     \-
T10M       evpn_top  T10, make final stage   routed     34,854    \-        -9.8      -124       \-        \-        136    \-
F8         mac_bank  frozen, leaves parted   routed     21,838    \-        -49.5     -1,051     -29.4     0         0      3,759
F8         resolve   head budget, parted     stopped    18,876    \-        -10.6     -13        \-        \-        \-     \-
T15P       evpn_top  preview, F7 views       repaired   \-        \-        +4.1      0          \-        \-        \-     \-
T15P       evpn_top  preview, F7 views       tree       \-        \-        -57.7     -7,981     +10.0     \-        \-     \-
T15P       evpn_top  preview, F7 views       global rt  \-        \-        -96.6     -11,882    +10.0     0         \-     \-
F9         mac_bank  frozen, parted (driver) routed     21,838    \-        +4.4      0          +2.9      0         0      3,760
F9         resolve   head budget, parted     routed     18,876    \-        +10.8     0          -1.3      0         0      3,094
T16P       evpn_top  T15P, leaves in tree    tree       \-        \-        -33.4     -1,997     -159.8    \-        \-     \-
T17P       evpn_top  T15P, spread leaf moves tree       \-        \-        -38.6     -4,214     -30.3     \-        \-     \-
T17P       evpn_top  T15P, spread leaf moves global rt  \-        \-        -80.4     -22,674    +10.0     0         \-     \-
T18P       evpn_top  T17P, gates on reg tree tree       \-        \-        -50.2     -5,877     -23.7     \-        \-     \-
T19P       evpn_top  T18P, six leaf passes   tree       \-        \-        -48.8     -7,349     +10.0     \-        \-     \-
T20P       evpn_top  T18P, gates balanced    tree       \-        \-        -69.1     -10,924    -11.1     \-        \-     \-
F10        mac_bank  repaired ports, old FP  global rt  \-        \-        \-        \-         \-        no conv.  \-     \-
F10M       mac_bank  b71df17, 115.56 um      global rt  \-        \-        +19.2     \-         \-        0         \-     \-
F10P       mac_bank  a4485ee, 115.56 um      global rt  \-        53,154    +9.3      \-         \-        0         \-     \-
F10        resolve   e64907b                 routed     18,882    \-        +5.6      0          +6.2      0         0      3,095
T21P       evpn_top  a4485ee, 2:1 outline    placed     \-        42,132    -275.4    -6,424     \-        \-        \-     7,077
T21P       evpn_top  a4485ee, 2:1 outline    tree       \-        \-        -492.1    \-         -134.6    \-        \-     \-
T22P       evpn_top  4e24953, 2:1 outline    placed     \-        41,957    -193.0    -1,198     \-        \-        \-     7,038
F12        resolve   ee17de5                 global rt  \-        \-        +29.7     \-         \-        0         \-     \-
F12        resolve   ee17de5                 routed     \-        20,645    +18.3     0          +7.6      0         0      3,095
F11        mac_bank  ee17de5, 50 ps margin   global rt  \-        \-        -21.0     \-         \-        0         \-     \-
F11        mac_bank  ee17de5, 50 ps margin   routed     \-        \-        -26.1     -267.8     -28.6     0         0      \-
T23P       evpn_top  b560a16, 2:1 outline    placed     \-        41,847    -3.1      \-         \-        \-        \-     \-
T23P       evpn_top  b560a16, 2:1 outline    tree       \-        \-        -128.8    -42,740    +9.6      \-        \-     \-
F13        mac_bank  5323d9a, leaf split 50  global rt  \-        \-        +9.8      \-         \-        0         \-     \-
F13        mac_bank  5323d9a, leaf split 50  routed     \-        \-        -20.7     -124.5     +1.3      0         0      \-
F13R       resolve   ee17de5 (= 5323d9a)     routed     \-        20,645    +18.3     0          +7.6      0         0      3,095
T24P       evpn_top  a232ab8                 placed     \-        41,437    -3.9      -4.3       \-        \-        \-     \-
T24P       evpn_top  a232ab8                 tree       \-        \-        -231.9    \-         +10.0     \-        \-     \-
F14        mac_bank  5323d9a, ties pre-GRT   global rt  \-        \-        +12.5     \-         \-        0         \-     \-
F14        mac_bank  5323d9a, ties pre-GRT   routed     \-        \-        -28.1     -47.1      -4.8      0         0      \-
F14R       resolve   ee17de5 (= 5323d9a)     routed     \-        20,614    +8.6      0          +6.3      0         7      3,093
T25P       evpn_top  a232ab8, gates moved    tree       \-        \-        -150.0    \-         -215.3    \-        \-     \-
F15        mac_bank  2e7a35c                 global rt  \-        \-        +14.9     \-         \-        0         \-     \-
F15        mac_bank  2e7a35c                 routed     \-        54,148    -11.9     -17.4      -3.6      0         0      \-
F15        mac_bank  2e7a35c, hold ECO       final      \-        54,193    -45.3     -813.8     -17.3     0         0      \-
F16        mac_bank  2e7a35c                 global rt  \-        \-        +14.9     \-         \-        0         \-     \-
F16        mac_bank  2e7a35c                 routed     \-        54,148    -18.8     -139.5     -3.6      0         0      \-
F16R       resolve   ee17de5                 global rt  \-        \-        +29.7     \-         \-        0         \-     \-
F16R       resolve   ee17de5                 final      \-        20,645    +18.3     0          +7.6      0         0      3,095
F16V       mac_bank  2e7a35c, F16's route    final      \-        54,238    +5.8      0          +5.4      0         0      8,041
F17        mac_bank  4a8d8b8 (= 2e7a35c)     tree       \-        \-        +39.5     \-         +10.0     \-        \-     \-
F17        mac_bank  4a8d8b8 (= 2e7a35c)     global rt  \-        \-        +14.9     \-         \-        0         \-     \-
F17        mac_bank  4a8d8b8 (= 2e7a35c)     routed     \-        54,148    -18.8     -139.5     -3.6      0         0      \-
F17        mac_bank  4a8d8b8 (= 2e7a35c)     final      \-        54,238    +5.8      0          +5.4      0         0      8,041
F17R       resolve   4a8d8b8 (= ee17de5)     tree       \-        \-        +48.3     \-         +9.9      \-        \-     \-
F17R       resolve   4a8d8b8 (= ee17de5)     final      \-        20,645    +18.3     0          +7.6      0         0      3,095
T26P       evpn_top  4a8d8b8                 tree       \-        \-        -351.4    \-         -17.7     \-        \-     \-
T27P       evpn_top  396e9bc, hash skid      placed     \-        41,894    \-        \-         \-        \-        \-     \-
T27P       evpn_top  396e9bc, hash skid      tree       \-        \-        -150.5    \-         +9.9      \-        \-     \-
T27Q       evpn_top  396e9bc, hash skid      tree       \-        \-        -118.8    \-         +9.9      \-        \-     \-
T27S       evpn_top  396e9bc, hold chain     tree       \-        \-        -115.4    \-         +10.0     \-        \-     \-
P49        evpn_top  2031888                 placed     \-        41,907    +1.3      \-         \-        \-        \-     \-
P49        evpn_top  2031888, flow 3dc783e   tree       \-        \-        -96.7     \-         +10.0     \-        \-     \-
P49B       evpn_top  2031888, flow c7943c2   tree       \-        \-        -57.8     \-         +10.0     \-        \-     \-
T28        evpn_top  704d248                 placed     \-        41,724    -6.2      -14.7      0.0       \-        \-     7,040.5
T28        evpn_top  704d248, flow 4236eaa   tree       \-        \-        -110.3    \-         +10.0     \-        \-     \-
=========  ========  ======================= =========  ========  ========  ========  =========  ========  ========  =====  =========

Records:

* ``model_check.rst``: the Murphi models of the credit links and the bank loop.
* ``bank_rework.rst``: runs B2 to B5, the bank's merge and compare.
* ``bank_ways.rst``: runs P8 and P6, which set ``BANK_WAYS``.
* ``top_first_placement.rst``: runs T1 and T2, the result-ready path.
* ``mutants.rst``: the first mutant run and its survivors.
* ``six_way_floorplan.rst``: run B6, the bank floorplan at six ways and the
  SRAM supply.
* ``first_routing.rst``: runs C1 to C3, G1, F1, F2 and T3, the clock trees,
  the floorplans that global routing refused, the routed partitions and the
  top's tree.
* ``first_signoff.rst``: the whole sign-off runs of both partitions on F2.
* ``second_pass.rst``: the grid split by the SRAM columns, the trees'
  balance after the tree builder, runs F3 and T4, and the sign-off runs on
  them.
* ``third_pass.rst``: F4 routed and its sign-off run, the supply short and
  DRC of the M4 links, the threshold-voltage ECO script, the clock clusters,
  and the top's runs T5, T6 and T8 (clock gates on late ports, hold between
  the two clocks, the fast corner).
* ``fourth_pass.rst``: the routed ECO stage and the F5E sign-off runs of
  both partitions, T8 routed with flat timing, scan flush and four-state
  reset on it, and run T9 (pins, scan ports, register leaves).
* ``fifth_pass.rst``: the top's first whole sign-off run (T8), the IR drop
  at the partitions and the LEF taps, run T10 to global routing with its
  flat timing, and ``mac_bank`` run F6 with the slew work of the ECO
  stages.
* ``seventh_pass.rst``: the top's routed ECO (runs T11, T12 and T12S on
  T10's layout: clock leaf and slow load, trunk split behind cell delay,
  hold buffers counted one corner a session), the router's DRT-1231 stop,
  and T12S's sign-off run without DRC and the RTL-only checks.
* ``eighth_pass.rst``: T12V routed whole and its sign-off run (port skew
  against the mean of all registers), and run T13, a second routed ECO
  round (resizes of slow partition-input drivers, the trunk shortened,
  dispatch-tap leaves delayed, hold counted with them in place).
* ``ninth_pass.rst``: runs T14, T14B and T14C, third and fourth routed ECO
  rounds of the top (clock leaves parted for clock slew, buffers taken out
  of the last setup paths, the top's ``hd_data`` drivers resized, named Vt
  swaps for two input-port paths that sign-off read tighter than the
  flow), with their sign-off runs and flat timing.
* ``tenth_pass.rst``: the layout print of named ECO edits, ``resolve``'s
  reorder-buffer head budget, run F7 (``make`` from a clean checkout) and
  its flat timing with T14C, and run T10M (the top's final stage of
  ``make`` on T10's route).
* ``eleventh_pass.rst``: F7's clock misses read, the clock leaves parted
  after the routed ECO's route, runs F8 and F9, the top's placement
  routability target and its preview from synthesis (T15P), and a setup
  survey of T10M.
* ``twelfth_pass.rst``: run F9 and ``resolve``'s sign-off run on it, why
  the top's capture clocks come early (the gated trunk and the register
  tree part at the root, and 5 % OCV derates the parts apart), and the
  tree previews T16P to T20P.
* ``thirteenth_pass.rst``: the repairs at the top's ports and their tests,
  the port pacing in four rounds, ``mac_bank``'s growth and wider outline,
  the 2:1 top floorplan in CI, runs F10, F10M, F10P, the top previews T21P
  and T22P on the new outline, and ``resolve``'s sign-off run on F10.
* ``fourteenth_pass.rst``: the walker's ``age_enable``, the pacing charge
  from a register, the scan outputs over the scan period, the routed ECO's
  moves to a nearer leaf and driver twins, four faults of the top's tree
  balance, runs F11, F12 and T23P, and ``resolve``'s sign-off run on F12.
* ``fifteenth_pass.rst``: the pacing's writes counted as they happen
  (``rsp_write``), the bound bank-slot check, clock gate clones taken out
  after the tree, runs F13, F13R and T24P.
* ``sixteenth_pass.rst``: walker reads paid once and the walker's read
  slot, the port rate under aging with full sets, ties parted before
  global routing, ``mac_bank`` without the full reroute and with a setup
  repair in its hold ECO, SRAM clock repeaters, runs F14, F14R, T25P and
  F15.
* ``seventeenth_pass.rst``: ties parted only in ``mac_bank``, the hold
  ECO's setup repair by sizing alone, endpoint cells in the Vt swaps, a
  second hold round, the clock gates moved ahead of the top's tree, runs
  F16, F16R (signed off), F16V and F16Q.
* ``eighteenth_pass.rst``: the hash stage's skid and the learn-check
  queue of four, the control clock gate's region on the site grid and left
  in place ahead of the tree, parasitics before the SDC in the fast corner's
  hold stage, runs F17 (the whole sign-off run failing on mutants alone),
  F17R (signed off again) and the top previews T26P, T27P and T27Q, with
  the misses left on T27Q's tree.
* ``nineteenth_pass.rst``: the bench's event bursts against the landing
  turn with the fault check of a third event credit, and the items that
  ``make signoff`` at 21e4541 failed, listed with their figures.
* ``twentieth_pass.rst``: the top's clock latency measured on preview P49
  (the partitions' insertion delay, a trunk of their own, the port paths'
  slack before the tree), the tap chains laid out, long clock wires
  repeated, port registers' leaves against each clock's mean and a second
  repair in the top's tree step (P49B), ``mac_bank``'s rebuild finished
  and the top of the current design through its tree (T28).
* ``sixth_pass.rst``: the hold ECO stage and ``mac_bank`` run F6H signed
  off, ``resolve`` signed again, T10 routed with its flat timing and its
  whole sign-off run, and T10H (the hold ECO with design repair at the
  top).
