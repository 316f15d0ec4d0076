# Cotopaxi-EVPN

Cotopaxi-EVPN is the EVPN multihoming and MAC-mobility lookup engine of one
packet pipe of a carrier edge router. It takes one frame descriptor per core
clock, looks up source and destination MAC in four MAC banks, learns and moves
local MACs under the EVPN sequence-number rules, resolves the destination
through the ES, BD and aliasing-group tables with designated-forwarder and
split-horizon filtering, and returns one result per descriptor in order. It is
built in ASAP7 as three hardened levels: `evpn_top`, `mac_bank` (placed four
times) and `resolve`.

![evpn_top on its 2:1 outline after the clock tree, preview T23P](runs/img/evpn_top_t23p_cts.png)

## Status

Fifteenth pass (figures from commits 5323d9a to 0583a74, records in
`runs/fifteenth_pass.rst`). **`resolve` is signed off on run F12 (SIGNOFF
PASS at 1.071 GHz)**; run F13R rebuilt it from synthesis on this pass with
the same figures, and its RTL has not changed since. No layout of
`mac_bank` or of the top of the current design is signed off. The 1.116 GHz
timing ECO has not started.

What the current design does (specification sections 3, 5.5 and 6.9,
interface specification):

* A descriptor takes 15 cycles, and 16 when its SA and DA share a bank. The
  port takes no descriptor in the cycle after such a clash, and never holds
  one that it has taken. Commands and MAC installs wait for a cycle without
  a descriptor.
* The port pauses only where a bank may run short of free cycles: each
  local SA and install is an open charge until its response (or the SA's
  dispatch as a lookup) settles it, and only decisions that write (the
  bank's `rsp_write`) leave a write owed. A stream of known local hosts runs
  at one descriptor per cycle. A bank's write buffer has 14 entries and
  its event FIFO 32, so no request waits in a bank and no operation waits
  for event room; a bound checker (`make bank-slots`) shows it over the
  bench's twelve runs.
* Age ticks and the move window run whenever `AGE_PERIOD` is not zero;
  `CTRL` bit 3 enables aging only. `AGE_PERIOD` is 0, or at least 16 with
  aging enabled and 8 with it disabled. Specification 6.9 gives the rate
  that the port keeps with aging enabled.
* A core reset alone lets every accepted AXI transfer finish.
* DF by modulus gives the right residue for every BD.
* Each level's SDC constrains `func` when read with no variable set; the
  scan ports are timed over the 10 ns scan period in every mode.
* The top is 359.64 x 719.28 um with its long edge west, which carries
  descriptor, result and notification from north to south.

Where the layouts stand:

* `resolve` F12 signed off (27 checks: setup +18.3 ps, hold +7.1 ps, clock
  slew 45.9 ps at TT, IR 0.25 % and 0.24 %, power 82.83 mW); F13R, from
  synthesis at 5323d9a, gave the same cell count and slacks.
* `mac_bank` F13 (RTL of 5323d9a, equal at HEAD; 9 threads; clock leaves
  split at 50 ps after the tree): global route 0 overflow (49.8 %),
  +9.8 ps; detailed route 0 violations; on the routed parasitics setup
  -20.7 ps, hold +1.3 ps. Its routed ECO, which routes every net again,
  left -85.5 ps (0 clock pins over 60 ps), the slew swaps -34.2 ps and
  hold -0.8 ps, and the hold ECO's edit step stopped on an OpenROAD error.
  Not signed off.
* `evpn_top` preview T24P (on F13's and F13R's clock-tree views): placed
  -3.9 ps with ideal clocks; after its tree -231.9 ps at the enable of
  `u_intake`'s word clock gate, with the tree builder's 24 delay buffers in
  series on the register tree (registers at about 900 ps).

Verification on the current RTL: the bench's 12 runs pass (Verilator,
commit a232ab8; workload 1.0000 descriptors a cycle, latency 15);
`signoff run --only lock,design,bench,mutants,coverage` passed on 0583a74's
RTL (mutants 28 of 30 and 17 of 20). `make test` was last run whole in a
fresh clone at 9aa2ce7 (13 passed, 25 min 8 s); it now also runs the
bank-slot step, which passed alone on 0583a74.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup WNS at SS after routing, 1.071 GHz | 0 (met) at every level | resolve +18.3 ps (sign-off); mac_bank -20.7 ps before its final stage's ECOs, -34.2 ps after its routed ECO and slew swaps; evpn_top not routed | runs F12, F13 |
| Hold WNS after routing | 0 (met) | resolve +7.1 ps (sign-off); mac_bank +1.3 ps before its final stage's ECOs, -0.8 ps after them | runs F12, F13 |
| Whole `signoff run`, resolve | SIGNOFF PASS | SIGNOFF PASS, 27 checks; power 82.83 mW | run F12 |
| Whole `signoff run`, mac_bank | SIGNOFF PASS | not run: F13's final stage stopped in its hold ECO, setup -34.2 ps | run F13 |
| Whole `signoff run`, evpn_top | SIGNOFF PASS | not run: the top has not been routed | \- |
| Flat timing across the hierarchy | met in every mode and corner | not run on the current design | \- |
| Global routing overflow | 0 | resolve 0 (33.3 % used), mac_bank 0 (49.8 % used) | runs F12, F13 |
| Router violations | 0 | resolve 0; mac_bank 0 after its route and after its routed ECO's route | runs F12, F13 |
| Descriptors per cycle, sustained | at least 0.99 | 1.0000; 1.0000 from one known local host and from sixteen in one bank | bench `test=workload`, `test=learn`, commit a232ab8 |
| Descriptor to result without conflicts | at most 16 cycles | 15, and 16 with an SA/DA bank clash | bench `test=workload`, `test=conflict`, commit b560a16 |
| Line and branch coverage | at least 90 % | 99.17 % lines, 97.99 % branches (uncovered: the bank queue, which the pacing keeps empty) | `signoff run --only`, RTL of 0583a74 |
| Mutants | 85 % of 30, 70 % of 20 in control | 28 of 30 (93.3 %), 17 of 20 (85 %); resolve's own draw 29 of 30 and 20 of 20 | `signoff run --only`, RTL of 0583a74; run F12 |
| Cells, mac_bank | 22,000 planned | 47,611 synthesized | synthesis, commit 5199599 |
| Cells, resolve | 19,000 planned | 18,882 synthesized, 20,645 routed | run F12 |
| Cells, evpn_top | 12,000 planned | 41,847 placed | preview T23P |
| SRAMs | 41 in the brief | 33 (6 ways per bank) | specification 9.2 |
| SLVT share | at most 28 %, 20 % planned for the base | resolve 24.9 % routed | run F12, `judge_final` |
| Starting utilization | mac_bank 52 %, resolve 54 % | 35 %, 35 % | specification 9.3 |
| Top outline | 2:1, long edge west | 359.64 x 719.28 um, west edge 2.00 times the north edge | `scripts/floorplan_check.py`, `make test` |
| West pin order | descriptor, result, notification from north | met | `scripts/floorplan_check.py`, `make test` |
| Top channels | at most 12 um | 10.872 um widest, holding no rows | `scripts/checks/channels.py`, `make test` |
| Scan chains flushed, four-state reset check | every chain, all ten outputs | not run on the current design | \- |
| Static IR drop per rail | 3 %: 2 % top, 1 % each partition | resolve 0.25 % VDD, 0.24 % VSS; mac_bank and evpn_top not measured on the current design | run F12 |
| Die | derived from the utilizations | top 359.64 x 719.28 um, mac_bank 115.56 x 255.42 um, resolve 63.882 x 256.5 um | specification 9.3 |

Open:

* `evpn_top` is not laid out past its tree. In T23P the tree reaches the
  registers at about 970 ps and the flow's repair leaves -128.8 ps: the
  partitions' pins are reached at about 600 ps through a trunk of their
  own and their registers some 340 ps later, and the 5 % OCV derates the
  long, largely separate clock paths of each port path and each path
  between the top and a partition apart. The worst endpoints are in
  `u_rob`, `u_notify` and `u_intake`, and the partitions' reset inputs.
  The top needs a shorter tree with a common trunk to the partitions and
  its register leaves (or the descriptor path's logic halved), then its
  layout, flat timing and sign-off.
* `mac_bank` F13 is not signed off. It routed without overflow or
  violation at +9.8 ps after global route and -20.7 ps on the routed
  parasitics, and its routed ECO, which routes every net again, lost
  64.8 ps (-85.5 ps; F11 lost 66 ps the same way); the hold ECO's edit step
  then stopped on an OpenROAD error (`vector::_M_range_check`). The level
  needs its final stage without the full reroute, or with the reroute's
  loss found, and the hold ECO's stop read.
* `evpn_top` is not laid out past its tree. In T24P the tree builder hung
  24 delay buffers in series on the register tree to meet the partitions'
  insertion delay, the registers are clocked at about 900 ps, and the
  enable of `u_intake`'s word clock gate, 577 ps of take logic after
  `u_dispatch/stage_valid`, misses by 231.9 ps; with that register
  ungated (a trial) the worst was -120.3 ps at `u_intake/group_tag`. The
  top needs a shorter tree with a common trunk to the partitions, and a
  shallower intake take path, then its layout, flat timing and sign-off.
* This machine's OpenROAD clones clock gates in its tree builder;
  `cts_post.tcl` takes the clones out again. The partitions of F13 and
  F13R had none.
* The testbench's model guesses a victim when its age ranges overlap and
  corrects the guess only from an event that has arrived; under full-rate
  learns into full sets with aging on it flagged 22 correct RTL choices
  (a probe found all 2,049 of the RTL's choices right by specification
  6.7). No bench run drives that traffic.
* Mutants (RTL of 0583a74, 28 of 30 and 17 of 20): survivors 9 (the bank
  queue's read pointer, no effect at the ports because the pacing keeps the
  queue empty), 18 (the walker's `enable` term in `prefetch` stuck at 1,
  with an effect only when `CTRL` bit 3 is set again during a visit that
  asked early), 90 (the walker's owed count reset, which shifts the
  walkers' set phase after a reset), 99 (an age operation rewriting an
  invalid way) and 107 (a high bit of a walker-read count). None has a
  test yet.
* `mac_bank` synthesizes to about 47,600 cells against 22,000 planned
  (within 1.5 times the locked 44,000): the event FIFO of 32 entries and
  the write buffer of 14. A smaller FIFO with learns refused for event
  room has not been tried.
* Flat timing, `scan-sim`, `xcheck` and the own checks have not run on the
  current design, and the 1.116 GHz timing ECO has not started.
* The starting utilizations of 35 % miss the planned 52 % and 54 %: at
  those values no layout routed globally on M2 to M5
  (`runs/first_routing.rst`), and `mac_bank` at 62 % did not (F10).
* `BANK_WAYS` is 6, set by the plan's rule from the placed bank counts. The
  design holds 6,144 MAC entries per engine and 33 SRAMs, not 8,192 and 41.
* The top's own logic is about 42,000 cells against 12,000 planned, because
  of the flip-flops of the notification queue and the reorder buffer.
* Every top database made before commit 2cfda09 may have control
  registers moved onto the core clock by `tree_trim`; none of them stands
  for the current design.
* Scripts of the top's ECO rounds that name cells of the T10 to T14C layouts
  stay in the tree outside the build and CI: `runs/scripts/t10_rounds` ran in
  the top's final stage of `make` up to commit 01c2a6c, and the hand-run
  scripts of `runs/scripts` at the commits that `runs/scripts/README.md`
  and the run records name.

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
