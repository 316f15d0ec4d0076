# Cotopaxi-EVPN

Cotopaxi-EVPN is the EVPN multihoming and MAC-mobility lookup engine of one
packet pipe of a carrier edge router. It takes one frame descriptor per core
clock, looks up source and destination MAC in four MAC banks, learns and moves
local MACs under the EVPN sequence-number rules, resolves the destination
through the ES, BD and aliasing-group tables with designated-forwarder and
split-horizon filtering, and returns one result per descriptor in order. It is
built in ASAP7 as three hardened levels: `evpn_top`, `mac_bank` (placed four
times) and `resolve`.

![evpn_top routed, T14C](runs/img/evpn_top_routed.png)

## Status

Twelfth pass, after RTL freeze. **Every level has had SIGNOFF PASS at
1.071 GHz** from a whole `signoff run --record`: `mac_bank` on its F6H
layout and `resolve` on F5E (27 checks pass each, sixth pass), the top on
T14C (29 checks pass; log `runs/signoff_t14c.log`), with the
configurations of commit be60d2d. No layout that `make` builds from the
committed files at HEAD has been signed off, and the 1.116 GHz timing ECO
has not started.

In the twelfth pass (`runs/twelfth_pass.rst`):

* Run F9, the partitions' final stages with the clock leaves parted
  beside their drivers (commit 1158aef, run again from the routed
  databases at e5f6c07), reached GDS with no router violation: flow's
  final report `mac_bank` setup +4.4 ps, hold +2.9 ps; `resolve` +10.8
  ps, -1.3 ps. `mac_bank`'s whole sign-off run on F9 read **SIGNOFF FAIL,
  26 checks pass; failed: electrical**: clocks now pass (F7 had failed
  them), and 17 loads of one BUFx5 driving 59 pins read 331 ps of slew at
  SS against 320, misses that the Vt stage's slew pass had printed and
  cannot mend by a swap (`runs/signoff_f9_mac_bank.log`). `resolve`'s run
  read **SIGNOFF FAIL, 25 checks pass; failed: slack, clocks**: hold -4.6 ps at
  FF at 14 SRAM inputs, and port skew 59.7 ps at FF (52.4 ps at TT)
  against 46.65 ps, from five `rs_data` registers 50 to 60 um from the
  buffers that the routed ECO and the hold ECO put beside their leaf's
  driver (`runs/signoff_f9_resolve.log`). Parting a leaf beside its driver
  cuts its load, not the wire to a far group; at the group's centre (F8)
  the input wire made the group late instead. Neither rule serves a group
  that far from its leaf.
* Why the top built from synthesis misses (T15P, -96.6 ps at global
  route): its tree builder hangs the clock gates with the partitions on a
  trunk that parts from the register tree at the root, each behind its
  own chain of delay buffers, and the specification's 5 % OCV (derates of
  0.95 and 1.05) then puts some 700 ps of each clock path apart; on T15P
  the intake leaves had moved onto that trunk, and their capture clock
  came 93 ps before the launch. Five previews rebuilt the tree on T15P's
  placement with changes kept out of the flow
  (`runs/scripts/diag/tree_register.patch`, `run_tree_preview.sh`): late
  leaves moved only within the register tree, with their delay buffers
  spread along the wire (T17P: -38.6 ps after the tree and -80.4 ps at
  global route, TNS -22.7 ns, against T15P's -57.7 and -96.6 ps, -11.9
  ns), and the clock gates moved onto the register tree as well (T18P to
  T20P: -48.8 to -69.1 ps after the tree), where each move loaded the nets
  of the next and the register leaves spread over up to 123 ps. A common
  clock path for the gated and the register trees has to come from the
  tree's build; the flow does not build one yet.

In the eleventh pass (`runs/eleventh_pass.rst`):

* F7's two clock misses were traced to the partitions' routed ECO. It
  routes every net again, clock nets too, and `mac_bank`'s leaf
  `clknet_leaf_50_u_compare/_2964_` came out at 60.806 ps at TT where
  F6H's route of the same placement had read 48.2 ps; on `resolve` one
  buffer at the centre of eleven slow pins in two places left three of
  them over and two `rs_data` port registers late. The leaf split now
  groups the slow pins (`flow/lib/leaf_part.tcl`), and the hold ECO lists
  the clock pins over the bound after that route and parts their leaves
  too. Keeping the clock wires through the route instead stopped both
  partitions' routers (DRT-0206).
* Run F8 placed each part buffer at its group's centre, which made its
  registers' clock late through a long input wire: `mac_bank`'s final
  report read setup -49.5 ps and hold -29.4 ps, `resolve` -10.6 ps before
  its hold ECO (stopped). The part buffers now stand beside the leaf
  driver, in parallel with it (commit 1158aef). Run F9, the partitions'
  final stages on that commit, was still running when this pass was
  landed (its end is in the twelfth pass).
* T15P, a preview of the top built by `make` from synthesis on F7's views
  (three threads), first diverged in global placement (GPL-0305, after 26
  rounds of its routability loop); the loop now stops at a congestion of
  1.12 (`GLOBAL_PLACEMENT_ARGS` of the top). Run again, it read setup -57.7
  ps after its tree and **-96.6 ps at global route** (T10: -15.9 and -16.2
  ps), and was stopped there. The top as `make` builds it from synthesis
  does not close.

In the tenth pass (`runs/tenth_pass.rst`):

* `resolve`'s reorder-buffer head inputs (`hd_valid`, `hd_tag`,
  `hd_data`) have a port budget of their own, input delay 250 ps and hold
  budget 100 ps (were 190 and 20), because flat timing of T14C missed
  setup on them through about 130 ps of `resolve`'s hold buffers that the
  20 ps budget had asked for. F5E was signed off under the old budget; no
  `resolve` built on the new one has been signed off yet.
* `make signoff` has begun from a clean checkout (a fresh clone, an
  empty build folder; run F7). `mac_bank`'s floorplan, placement, tree and
  detailed route came out byte for byte as F6's databases (its netlist
  and global routes the same but for path names). Both partitions' whole
  sign-off runs from that build read **SIGNOFF FAIL on clocks alone** (26
  checks pass each, DRC and LVS among them): clock-pin slew 60.806 ps at
  one `mac_bank` pin and 60.375 ps at three `resolve` pins against 60 ps
  at TT, and `resolve`'s port skew 46.844 ps against 46.65 ps at FF. Setup
  +0.4 and +2.2 ps, hold +3.4 and +4.1 ps. `resolve`'s hold ECO route had
  left 45 router violations, which sign-off's DRC did not find; that stage
  now routes the named nets again, which has not run on a layout yet. The
  top has not been built from synthesis.
* Named ECO edits of the top (the trunk split and the later rounds) now
  carry the print of the layout they were chosen on
  (`flow/lib/layout_print.tcl`) and are left out on any other, so that a
  top built again cannot edit another cell of the same name.
* Run T10M, the top's whole final stage of `make` on T10's route, found
  that the clock ECO wrote a database whose wires its own extraction had
  stripped of the router's patches (1.1 million violations in the next
  detailed route); the chain now takes the parasitics from a final report.
  Started again, T10M ran to GDS: the print gate left rounds 2 to 4 out,
  and its hold ECO's route left 136 violations after a DRT-1231 retry.
  Routing the nets that they name again, as `eco_hold.tcl` now does, took
  them to 0 in a trial on that database (`runs/scripts/diag/retry_route.tcl`).

The top's newest layout is **T14C** (`runs/ninth_pass.rst`): T10's routed
database after four routed ECO rounds, every net wired and the detailed
route clean.

* T13, the second round, had a whole sign-off run with SIGNOFF FAIL: 27
  checks pass; failed: clocks (clock-pin slew 62.8 ps against 60 at TT at
  three pins of one reorder-buffer leaf); open: slack (setup -8.8 ps at
  SS, 35 endpoints, all from `u_hash.slot_valid` into `u_intake`).
* T14, the third round (`runs/scripts/run_t14.sh`, `t14_env.sh`): the two
  reorder-buffer leaves nearest the slew bound parted (their far pins now
  read 12 to 23 ps at TT: the slew had been the wire's), six placement and
  repair buffers taken out of the `slot_valid` paths and three gates on
  them resized, seven top drivers of the `hd_data` paths into `resolve`
  resized for flat timing, 89 hold buffers counted at FF and SS with those
  edits in place. Setup -1.3 ps at SS in its own reading.
* T14B, on T14: one more repair buffer out and one resized on the last
  setup paths. Its sign-off run, stopped after its timing checks, read
  clocks met (18 of 18 items) and slack failed at two input-port paths
  (-11.5 ps at `u_notify/array_count[4]` from `ntf_ready`, -0.007 ps at a
  clock gate's enable from `res_ready`) that the flow's sessions read as
  met: the port budgets' reference register, which each session chooses,
  read 12 ps later in sign-off.
* T14C, on T14B (`runs/scripts/run_t14c.sh`): four named Vt swaps on those
  two paths (two of T14's hold buffers and two cells to SLVT,
  `flow/lib/eco_vt.tcl`), no new routing.

T14C's whole sign-off run (`signoff run --record`, with `mac_bank` F6H
and `resolve` F5E): **SIGNOFF PASS, 29 checks pass**: setup +0.9 ps at SS
(`ntf_ready` into `u_notify/ntf_data[79]`), hold +6.2 ps at FF, clock-pin
slew 57.2 ps against 60 at TT, port skew 43.0 ps against 46.65 ps, DRC,
LVS, routing, parasitics, electrical, IR (1.69 % VDD, 1.94 % VSS against
2 %), power 381.7 mW, equiv, crossings, bench, gatesim, mutants, coverage,
levels and goals. Its figures are in `runs/signoff.csv`. The margins are
thin (see Open).

Figures come from the runs named below (`runs/index.rst`,
`runs/ninth_pass.rst`, `runs/eighth_pass.rst`, `runs/seventh_pass.rst`,
`runs/sixth_pass.rst`). F6 ran on the flow of commit dd4e6e1, F6H's
closing steps on 2bfe4b4, F5E on 6277a6e, T10 on the flow of its commits
(fifth pass) with its final stage by `runs/scripts/run_top10_route.sh`;
T12S to T13 by the run scripts in `runs/scripts` (T12V with the route
script of fbd5f11, T13's slack and count steps on the flow of f7a78b0 and
its edit, Vt and final steps on edf2a32); T14 and T14B on the flow of
e015703 (`run_t14.sh` with `t14_env.sh`, `t14b_env.sh`), T14C on that of
d6b569a (`run_t14c.sh`). The flow at HEAD holds every fix found since.
Its `make` chain runs the top's later rounds after the first
(`flow/lib/eco_round.sh` with the round files `flow/evpn_top/eco_round2.sh`
to `eco_round4.sh`, which hold the edits of T13, T14, T14B and T14C), each
only on the layout that its edits were chosen on; on a top built again
from synthesis they are left out, and that top needs its own survey. The
top's final stage of `make` has run on T10's route (run T10M, below and
in `runs/tenth_pass.rst`). `make signoff` from a clean checkout has
rebuilt the partitions and run their sign-off (run F7, SIGNOFF FAIL on
clocks at both; F8 in `runs/eleventh_pass.rst`, F9 in
`runs/twelfth_pass.rst`) and has not yet built the top past its global
route (T15P); the F7 and F9 figures below say so.
The bench, mutant and
coverage figures are from the partitions' runs and the top's whole runs
(signoff 1.6d). `make test` passed in a fresh clone with an empty HOME at
commit a53a7eb (10 steps, 1,340 s); the later commits touch the records
and this README.

| Target | Required | Measured | Source |
|---|---|---|---|
| mac_bank setup WNS at SS after routing, 0.933 ns | 0 (met) | +0.7 ps (met) | run F6H, `signoff run` |
| resolve setup WNS at SS after routing | 0 (met) | met | run F5E, `signoff run` |
| Hold WNS after routing | 0 (met) | mac_bank +3.9 ps at FF (F6H); resolve +2.1 ps (F5E); evpn_top +6.2 ps at FF (T14C) | runs F6H, F5E, T14C, `signoff run` |
| evpn_top setup and hold | met | T14C, sign-off: setup +0.9 ps at SS in func (`ntf_ready` into `u_notify/ntf_data[79]`), hold +6.2 ps at FF, met at every corner in every mode; T14B: setup -11.5 ps at SS (two input-port endpoints); T13: setup -8.8 ps at SS (35 endpoints) | runs T14C, T14B, T13, `signoff run` |
| Flat timing across the hierarchy | met in every mode and corner | T14C with F6H and F5E: func SS setup -33.3 ps (TNS -0.16 ns; `u_rob/hd_data[21]` into `resolve`'s aliasing-group SRAM), hold met in every mode and corner (func FF +0.9 ps, test modes +18.9 ps at SS, +0.9 ps at FF). T14C with the clean build's F7 partitions (`resolve` on the new head budget, with 45 routing violations): func SS setup -12.8 ps at one endpoint (`u_intake.word[14]` into `resolve`'s BD table), hold met (+2.6 ps at FF) | `scripts/timing/timing.py flat` (`runs/scripts/flat_t14.sh`, `flat_t14c_clean.sh`), runs T14C, F6H, F5E, F7 |
| Whole `signoff run`, mac_bank | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks pass, setup +0.7 ps, hold +3.9 ps, IR 0.20 % / 0.28 %, power 70.3 mW (run with `--record`); F7 (clean checkout): SIGNOFF FAIL, 26 pass, failed: clocks (slew 60.806 ps at one pin); F9 (clean checkout, leaves parted): SIGNOFF FAIL, 26 pass, failed: electrical (signal slew 331 ps against 320 at 17 pins at SS), setup +4.4 ps, hold +2.2 ps | runs F6H, F7, F9 |
| Whole `signoff run`, evpn_top | SIGNOFF PASS | **SIGNOFF PASS** on T14C: 29 checks pass, setup +0.9 ps, hold +6.2 ps, clock-pin slew 57.2 ps, port skew 43.0 ps, IR 1.69 % / 1.94 %, power 381.7 mW (run with `--record`); T14B: stopped after slack failed (-11.5 ps, two input-port endpoints); T13: FAIL, 27 pass, failed: clocks, open: slack | runs T14C, T14B, T13 |
| Whole `signoff run`, resolve | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks pass, setup +3.2 ps, hold +2.1 ps, power 82.6 mW (run with `--record`, signed again into the default folder in the sixth pass); F7 (clean checkout, new head budget): SIGNOFF FAIL, 26 pass, failed: clocks (slew 60.375 ps at three pins, port skew 46.844 ps at FF); F9: SIGNOFF FAIL, 25 pass, failed: slack (hold -4.6 ps at FF, 14 SRAM inputs), clocks (port skew 59.7 ps at FF) | runs F5E (flow 6277a6e), F7, F9 |
| Global routing overflow | 0 | mac_bank 0 (F6), resolve 0 (F5E); evpn_top 0 (T10, and the ECO rounds' routes) | runs F6, F5E, T10, T14B |
| Router violations | 0 | mac_bank 0 (F6, and F6H's hold ECO), resolve 0 (F5E); evpn_top 0 (T14: 756 after the first pass of its ECO route, then 46, 29, 2, 2, 0; T14B: 70, 7, 8, 2, 2, 0; T14C adds no wire), every net wired | runs F6, F6H, F5E, T14, T14B |
| Descriptors per cycle, sustained | at least 0.99 | 1.0 | `signoff run`, F5E |
| Descriptor to result without conflicts | at most 16 cycles | 16 (15 without an SA/DA bank clash) | `signoff run`, F5E |
| Line and branch coverage | at least 90 % | 100 % lines and branches, mac_bank and resolve | `signoff run`, F5E |
| Mutants | 85 % of 30, 70 % of 20 in control | mac_bank 28 of 30 and 20 of 20; resolve 29 of 30 and 20 of 20 | `signoff run`, F5E |
| Cells, mac_bank | 22,000 planned | 21,838 synthesized, 24,787 routed | run F6H |
| Cells, resolve | 19,000 planned | 18,876 synthesized, 20,754 routed | run F5E |
| Cells, evpn_top | 12,000 planned | 34,854 synthesized | run T10 |
| SRAMs | 41 in the brief | 33 (6 ways per bank) | specification 9.2 |
| SLVT share | at most 28 %, 20 % planned for the base | mac_bank 26.54 % (F6H), resolve 21.33 % (F5E), evpn_top 12.18 % (T14C, 47,179 cells), all routed | `scripts/checks/slvt_share.py` |
| Starting utilization | mac_bank 52 %, resolve 54 % | 30 %, 35 % | specification 9.3 |
| Top channels | at most 12 um | 10.872 um widest, holding no rows | `scripts/checks/channels.py` on the T10 floorplan |
| Scan chains flushed | every chain | all 12 through the routed T14C top with F6H and F5E (9,884 shift cycles); mac_bank and resolve alone | `make scan-sim`, T14C, F6H, F5E |
| No control output unknown after reset, four-state | all ten | pass on the routed T14C with F6H and F5E | `make xcheck` |
| Static IR drop per rail | 3 %: 2 % top, 1 % each partition | mac_bank 0.20 % VDD, 0.28 % VSS (F6H); resolve 0.28 %, 0.20 % (F5E); top 1.69 % VDD, 1.94 % VSS (T14C; T10 read the same); sum at most 2.215 % (VSS through mac_bank, summed on T10) | `signoff run` (F6H, F5E, T14C, T10), `scripts/checks/ir_sum.py` |
| Die | derived from the utilizations | top 480.114 x 312.66 um, mac_bank 81.432 x 255.42 um, resolve 63.882 x 256.5 um | specification 9.3 |

Open:

* The top's margins at sign-off are thin: setup +0.9 ps at SS on an
  input-port path, clock-pin slew 2.8 ps under its bound at TT on a
  reorder-buffer leaf that no round touched (`u_rob/g_entry[2]`), port
  skew 3.6 ps under its bound. The 1.116 GHz timing ECO of the plan has
  not started.
* Flat timing misses setup by 33.3 ps at SS (TNS -0.16 ns, T14C with F6H
  and F5E) from the reorder buffer's `hd_data` into `resolve`'s
  aliasing-group SRAMs, a path that the top's sign-off times against
  `resolve`'s view and passes. The path holds a chain of repeaters across
  the reorder buffer (`hd_data[21]`) and, inside F5E, about 130 ps (at SS)
  of hold buffers ahead of the SRAM's address, which `resolve`'s former
  hold budget of 20 ps asked for. The budget is now 100 ps for these
  inputs, and the clean build's `resolve` (F7) has no hold buffer behind
  them after its tree stage (F5E: 123). T14C read flat with F7's
  partitions misses setup by 12.8 ps at one endpoint (`u_intake.word[14]`
  through a weak INVx1 at the top and `resolve`'s BUFx2 input buffer into
  its BD table); a top built on F7's views has not been run.
* The flow's own sessions read the top's input-port paths about 12 ps
  looser in setup (and tighter in hold) than sign-off does: the port
  budgets' reference register is chosen in each session by
  `/opt/signoff/sdc.tcl` on that session's parasitics and corners, and the
  choices differ. T14's hold buffers on `ntf_ready`'s path were counted on
  the flow's reading, and T14C's Vt swaps were named from sign-off's. The
  worst setup left at SS, +0.9 ps, is such a path (`ntf_ready` into
  `u_notify/ntf_data[79]`).
* The clock tree's upper nets carry slow edges where no register sits:
  `clknet_4_6_0_clk_regs` reads 133 to 177 ps of slew at TT at its leaf
  buffers' inputs (`runs/scripts/leaf_slew_t13.sh`, T13). Sign-off bounds
  slew at register clock pins only, where it is met.
* The top's ECO rounds name cells of the hand-run layouts (`wire12058` of
  T10 in the first; T12V's, T13's and T14's cells in the later rounds), so
  `make` applies them only on those layouts: a top built again from
  synthesis gets the first round's own counts and swaps and needs its own
  survey for the rest. `mac_bank` (F6H) and `resolve` (F5E) are signed off
  on layouts of older flows than HEAD's (dd4e6e1 with 2bfe4b4's closing
  steps, and 6277a6e); the clean build rebuilt both on the flow of
  afcad4b (F7, SIGNOFF FAIL on clocks) and again with the leaves parted
  (F8, setup and hold missed; F9: `mac_bank` SIGNOFF FAIL on slew at
  17 pins, 331 ps against 320, `resolve` SIGNOFF FAIL on
  hold at FF, -4.6 ps, and port skew, 59.7 ps). The partitions' final
  stage parts a slow clock leaf beside its driver, which leaves a group of
  registers 50 to 60 um from that driver late (F9 `resolve`); a rule that
  serves such a group is open.
* The top built by `make` from synthesis (T15P, on F7's views) reads
  setup -96.6 ps at SS after its global route (TNS -11.9 ns, 572
  endpoints), against T10's -16.2 ps: T10 closed through its hand-tuned
  floorplan and four hand-chosen ECO rounds on that one layout. The
  resizer cannot choose such rounds by itself yet
  (`runs/scripts/diag/eco_survey.tcl` on T10M: four resizes, -9.8 to -8.3
  ps; its unbuffer move crashes on a routed database). Its worst paths
  run between the gated trees and the register tree, which part at the
  root, so that 5 % OCV costs each about 70 ps; moving leaves or gates
  after the tree is built did not mend it (T16P to T20P,
  `runs/twelfth_pass.rst`).
* In `mac_bank`'s clean build, the Vt stage's hold pass (on the slew
  stage) printed setup -484.9 ps after taking back a swap that had cost
  setup; the database it wrote holds only the setup and slew swaps, and
  the next stage read +0.4 ps on it. The printed figure is most likely
  timing that the session did not bring up to date; the cause was not
  looked into.
* About 200 partition input pins read over 120 ps of slew at SS (up to
  about 300 ps on the dispatch stage's `req_data` into the banks; counted on
  T12V), which sign-off's electrical check does not count; T13 and T14
  mended the worst on `hd_data` and the age inputs and left the `req_data`
  drivers, through which flat timing's worst FF hold runs.
* The starting utilizations of 30 % and 35 % miss the planned 52 % and 54 %:
  at those values no layout routed globally on M2 to M5
  (`runs/first_routing.rst`).
* `BANK_WAYS` is 6, set by the plan's rule from the placed bank counts. The
  design holds 6,144 MAC entries per engine and 33 SRAMs, not 8,192 and 41.
* The top's own logic is about 35,000 cells against 12,000 planned, because
  of the flip-flops of the notification queue and the reorder buffer.
* SLVT is over the plan's 20 % for the base in both partitions (28 % cap met).
* The top's runs T5 to T14C were run stage by stage through
  OpenROAD-flow-scripts in variants of their own (`runs/scripts`), so the
  top's stage stamps do not match them; `make final-evpn_top` runs the top
  from synthesis on the partitions' final views.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `evpn_pkg.sv` holds sizes and field positions |
| `tb/` | self-checking top-level testbench `evpn_tb` with its reference model |
| `model/` | Python reference model, vector generator, Murphi protocol models |
| `tests/` | unit tests of the reference model; `tests/cases/` generated vectors; `tests/models/` simulation models of the SRAMs |
| `constraints/` | SDC of each level, by clock and interface, modes `func`, `shift`, `capture` |
| `flow/` | Tcl flow library over OpenROAD-flow-scripts and per-level floorplan, power grid and settings |
| `scripts/` | CI driver, floorplan check, bump feed points, and the own checks: `gatesim/`, `timing/`, `checks/`, `coverage/` |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off; only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog, OpenSTA (`sta`), KLayout, Python 3
with pytest, and rumur for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI checks (`scripts/ci.sh`): model unit tests, lint, `signoff run --only lock,design,bench,mutants,coverage`, `mac_bank` through global placement with the floorplan check, `signoff run --early` on `mac_bank` placed, `resolve` synthesized and `evpn_top` synthesized with black-box partitions, and the floorplan check on `evpn_top`'s floorplan over abstracts of the partitions' CI floorplans |
| `make final-LEVEL` | one level from synthesis to GDS, netlist and SPEF (`build/LEVEL/final.*`) |
| `make views-LEVEL` | abstract LEF and one timing model a corner of a partition, from its routed database |
| `make signoff` | every level rebuilt to GDS, a whole `signoff run` of each, then the own checks |
| `make own-checks` | `checks` (SLVT, utilization, floorplan, channels, IR sum), `flat-timing`, `clock-report`, `scan-sim`, `xcheck` |
| `make model` | Murphi models (outside CI) |
