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

Fourteenth pass. **`resolve` is signed off on run F12 (SIGNOFF PASS at
1.071 GHz, commit b45aad5's configuration).** No layout of `mac_bank` or of
the top of the current design is signed off. The sign-offs of the ninth pass
(`mac_bank` F6H, `resolve` F5E, `evpn_top` T14C, configurations of commit
be60d2d) are of the design before the thirteenth pass's repairs and no
longer stand for it (`runs/ninth_pass.rst`). The 1.116 GHz timing ECO has
not started.

What the current design does (specification sections 3, 5.5 and 6.9,
interface specification):

* A descriptor takes 15 cycles, and 16 when its SA and DA share a bank. The
  port takes no descriptor in the cycle after such a clash, and never holds
  one that it has taken. Commands and MAC installs wait for a cycle without
  a descriptor, and the port pauses where a bank may run short of free
  cycles for its writes and its walker (port pacing, charged from
  registers). A bank's write buffer has 14 entries and its event FIFO 32,
  so that no request waits in a bank and no operation waits for event
  room.
* Age ticks and the move window run whenever `AGE_PERIOD` is not zero; `CTRL`
  bit 3 enables aging only, and each bank learns it at its `age_enable`
  input: with aging disabled a walker asks for no grant and works off its
  counted ticks with back-to-back window visits. `AGE_PERIOD` is 0, or at
  least 16 with aging enabled and 8 with it disabled.
* A core reset alone lets every accepted AXI transfer finish.
* DF by modulus gives the right residue for every BD.
* Each level's SDC constrains `func` when read with no variable set; the
  scan ports are timed over the 10 ns scan period in every mode.
* The top is 359.64 x 719.28 um with its long edge west, which carries
  descriptor, result and notification from north to south.

Where the layouts stand (records in `runs/fourteenth_pass.rst`, run table in
`runs/index.rst`):

* `resolve` F12 (RTL of ee17de5, which HEAD's `resolve` equals; flow of
  a3baf05): global route without overflow (33.3 %), detailed route with no
  violation; the routed ECO moved four far clock pins to a nearer leaf and
  gave four slow nets a driver twin. Flow's final report setup +18.3 ps,
  hold +7.6 ps. Its whole sign-off run reads **SIGNOFF PASS, 27 checks**:
  setup +18.3 ps and hold +7.1 ps, clock slew 45.9 ps at TT, IR 0.25 % and
  0.24 %, power 82.83 mW, mutants 29 of 30 and 20 of 20.
* `mac_bank` F11 (RTL of ee17de5, flow of a3baf05, 9 threads): global route
  without overflow (47.4 %), setup -21.0 ps there; detailed route with no
  violation; on the routed parasitics setup -26.1 ps and hold -28.6 ps,
  and 47 clock pins over 60 ps in 11 leaves (up to 91.5 ps). Its final
  stage stopped at that count and was started again with the limit as a
  setting (on the flow of a3baf05 with the setting of commit 61cabee). Its
  routed ECO (12 driver twins, 9 clock
  pins moved to a nearer leaf, 9 leaves parted, 32 hold buffers, every
  net routed again with no violation) left setup -92.7 ps, hold -68.6 ps
  and 16 clock pins over 60 ps (worst 74.6 ps) on the flow's extraction;
  the stage's later steps were still running at this commit, and no
  sign-off run was made.
* `evpn_top` has been laid out only as preview T23P (RTL of b560a16, flow
  of 2cfda09), through its clock tree, on views written from F11's and
  F12's clock-tree databases. Placed with ideal clocks it reads -3.1 ps:
  the pacing register and the scan outputs' scan-period timing took away
  T22P's misses. After its tree the flow read -128.8 ps (hold met after
  6,563 hold buffers). The tree reaches the registers at about 970 ps, set
  by the partitions (their pins at about 600 ps, their registers some 340
  ps inside), so the 5 % OCV derates most of every port path and every
  path between the top and a partition: `desc_valid` to
  `u_intake/tail_lap` misses by 113 ps with 510 ps of logic against a
  360 ps budget. Four faults of the tree balance were found and mended on
  the way, one of which had clocked the control registers on the core
  clock in T21P and in T23P's earlier runs.

Verification on the current RTL (commit b560a16, Verilator): the bench's
12 runs pass, workload 0.9987 descriptors a cycle, latency 15. `make test`
passed in a fresh clone of commit 9aa2ce7 with an empty HOME (13 steps,
25 min 8 s, on a machine shared with a layout run): lint, model tests, the
bench, coverage (99.08 % of lines, 97.96 % of branches) and mutants (27 of
30, 17 of 20) through `signoff run --only`, `mac_bank` placed with its
floorplan check, early sign-off of every level, and the top's floorplan
with its floorplan check.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup WNS at SS after routing, 1.071 GHz | 0 (met) at every level | resolve +18.3 ps (sign-off); mac_bank -26.1 ps before its final stage's ECOs; evpn_top not routed | runs F12, F11 |
| Hold WNS after routing | 0 (met) | resolve +7.1 ps (sign-off); mac_bank -28.6 ps before its final stage's ECOs | runs F12, F11 |
| Whole `signoff run`, resolve | SIGNOFF PASS | SIGNOFF PASS, 27 checks; power 82.83 mW | run F12 |
| Whole `signoff run`, mac_bank | SIGNOFF PASS | not run: F11's final stage had not ended at this commit | run F11 |
| Whole `signoff run`, evpn_top | SIGNOFF PASS | not run: the top has not been routed | \- |
| Flat timing across the hierarchy | met in every mode and corner | not run on the current design | \- |
| Global routing overflow | 0 | resolve 0 (33.3 % used), mac_bank 0 (47.4 % used) | runs F12, F11 |
| Router violations | 0 | resolve 0; mac_bank 0 after its route | runs F12, F11 |
| Descriptors per cycle, sustained | at least 0.99 | 0.9987 | bench `test=workload`, commit b560a16; sign-off run F12 |
| Descriptor to result without conflicts | at most 16 cycles | 15, and 16 with an SA/DA bank clash | bench `test=workload`, `test=conflict`, commit b560a16 |
| Line and branch coverage | at least 90 % | 99.08 % lines, 97.96 % branches (uncovered: the bank queue, which the pacing keeps empty) | `make test`, commit 9aa2ce7 |
| Mutants | 85 % of 30, 70 % of 20 in control | 27 of 30 (90 %), 17 of 20 (85 %); resolve's own draw 29 of 30 and 20 of 20 | `make test`, commit 9aa2ce7; run F12 |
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
* `mac_bank` F11 is not signed off: after its routed ECO it read setup
  -92.7 ps and hold -68.6 ps (it had read -26.1 ps and -28.6 ps before),
  so routing every net again on this layout loses more than the ECO's
  edits gain. The level needs a new run from its clock tree, with the
  items below mended there.
* `mac_bank`'s tree leaves clock pins 50 to 70 um from their leaf driver
  in `u_decide` and `u_write_buffer` (47 pins over 60 ps after F11's
  route), and a register (`u_decide/_14141__9`) drives a net read at
  618.9 ps of slew on the routed parasitics, which no rule of the routed
  ECO serves. Its setup was -21.0 ps at global route even with the 50 ps
  margin.
* The testbench's model guesses a victim when its age ranges overlap and
  corrects the guess only from an event that has arrived; under full-rate
  learns into full sets with aging on it flagged 22 correct RTL choices
  (a probe found all 2,049 of the RTL's choices right by specification
  6.7). No bench run drives that traffic.
* Mutants: in CI at commit 9aa2ce7 six survive the draw (27 of 30 and 17
  of 20, above the bars). New against 4612512: survivor 19 (the walker's
  `enable` term in `prefetch` stuck at 1), which by the reasoning in
  `runs/fourteenth_pass.rst` has no effect
  at the ports except when `CTRL` bit 3 is set again during a visit that
  asked early, and survivor 90 (the walker's owed count reset to 4), which
  shifts the walkers' set phase by four ticks after a reset; neither has a
  test yet. Survivor 8 (the bank queue's read pointer) has
  no effect at the ports, because the pacing keeps the queue empty; that
  queue is also the only code that coverage does not reach. Survivor 99
  (an age operation rewriting an invalid way) is as before. Survivor 13 (a
  way bit of write-buffer entry 9 in bank 3) is reachable under the traffic
  of the item above, which the model cannot check yet, so no test kills
  it. Survivor 107 (a high bit of a walker-read count) has no test.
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
