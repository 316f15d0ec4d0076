# Cotopaxi-EVPN

Cotopaxi-EVPN is the EVPN multihoming and MAC-mobility lookup engine of one
packet pipe of a carrier edge router. It takes one frame descriptor per core
clock, looks up source and destination MAC in four MAC banks, learns and moves
local MACs under the EVPN sequence-number rules, resolves the destination
through the ES, BD and aliasing-group tables with designated-forwarder and
split-horizon filtering, and returns one result per descriptor in order. It is
built in ASAP7 as three hardened levels: `evpn_top`, `mac_bank` (placed four
times) and `resolve`.

![evpn_top on its 2:1 outline after the clock tree, preview T21P](runs/img/evpn_top_t21p_cts.png)

## Status

Thirteenth pass. **No layout of the current design is signed off.** The
RTL was repaired for six faults at the top's ports, and the top's outline,
west pin order and hand-off SDC were brought back to the requirements, so
every level is being laid out again. The sign-offs of the ninth pass
(`mac_bank` F6H, `resolve` F5E, `evpn_top` T14C, SIGNOFF PASS at 1.071 GHz,
configurations of commit be60d2d) are of the design before these repairs
and no longer stand for it (`runs/ninth_pass.rst`). The 1.116 GHz timing
ECO has not started.

What the current design does (specification sections 3, 5.5 and 6.9,
interface specification):

* A descriptor takes 15 cycles, and 16 when its SA and DA share a bank. The
  port takes no descriptor in the cycle after such a clash, and never holds
  one that it has taken. Commands and MAC installs wait for a cycle without
  a descriptor, and the port pauses where a bank may run short of free
  cycles for its writes and its walker (port pacing). A bank's write buffer
  has 14 entries and its event FIFO 32, so that no request waits in a bank
  and no operation waits for event room.
* Age ticks and the move window run whenever `AGE_PERIOD` is not zero; `CTRL`
  bit 3 enables aging only. `AGE_PERIOD` is 0, or at least 16 with aging
  enabled and 8 with it disabled.
* A core reset alone lets every accepted AXI transfer finish.
* DF by modulus gives the right residue for every BD.
* Each level's SDC constrains `func` when read with no variable set.
* The top is 359.64 x 719.28 um with its long edge west, which carries
  descriptor, result and notification from north to south.

Where the layouts stand (records in `runs/thirteenth_pass.rst`, run table in
`runs/index.rst`; 6 threads a level unless named):

* `resolve` F10 (RTL unchanged since e64907b, flow of 5199599, which
  HEAD's flow equals for this level): routed with no router violation, flow's
  final report setup +5.6 ps, hold +6.2 ps.
  Its whole sign-off run reads **SIGNOFF FAIL, 24 checks pass; failed:
  clocks, electrical, record**: clock-pin slew 80.9 ps at TT against 60 at
  four `rs_data` port registers 50 to 60 um from their leaf driver (the
  group that failed in F9), signal slew 326.2 ps at FF against 320 at 19
  pins in `u_context`, and the bench latency of 15 cycles against the 16
  that `runs/signoff.csv` holds from the ninth pass. Setup +5.6 ps at SS,
  hold +4.7 ps, IR 0.25 % and 0.24 %, power 82.85 mW, DRC, LVS, gate-level
  simulation and mutants pass.
* `mac_bank` F10P (RTL of a4485ee, which HEAD's `mac_bank` equals):
  global route without overflow (44.2 % of M2 to M5), setup +9.3 ps after
  the flow's repair there; detailed routing ended with no violation. On
  the routed parasitics the final stage's Vt step read setup -27.6 ps at
  SS (TNS -57.2 ps) and hold +4.5 ps, and its routed ECO was still running
  at this commit.
* `evpn_top` has been laid out only as preview T21P, through its clock
  tree, on views written from the partitions' clock-tree databases (F10P,
  F10). Placed with ideal clocks it missed setup by 275.4 ps (TNS -6.4 ns):
  scan outputs from bank 3 across the die to the north pins (-275.4 ps),
  the pacing counters behind a bank output and the dispatch arbitration
  (-190 ps) and the port's SA/DA clash behind the CRCs (-71 ps). After its
  tree the flow read -492.1 ps: the clock reaches the registers at a median
  of 1,054 ps, behind 27 delay buffers that the tree builder put on the
  register tree alone, so the specification's 5 % OCV derates most of each
  path between a register and a gated tree or a partition apart. Commit
  4e24953 rewrote the CRC and the pacing's next-state logic (same function,
  shallower logic). The same preview on that RTL (T22P, 4 threads) placed
  at -193.0 ps (TNS -1.2 ns): the port's clash paths meet, the pacing
  counters still miss by 65 ps, and the scan outputs are the worst
  endpoints.

Verification on the current RTL: the bench's 12 runs pass at commit 4e24953
(Verilator, workload 0.9987 descriptors a cycle, latency 15). `make test`
passed in a fresh clone with an empty HOME at commit 4edb360 (13 steps,
1,814 s on a machine shared with a layout run; 1,421 s at 4612512): lint,
model tests, the bench, coverage and mutants through `signoff run --only`,
`mac_bank` placed with its floorplan check, early sign-off of every level,
and the top's floorplan with its floorplan check. The later commits change
records and documents only.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup WNS at SS after routing, 1.071 GHz | 0 (met) at every level | resolve +5.6 ps (flow's final report); mac_bank and evpn_top not routed | run F10 |
| Hold WNS after routing | 0 (met) | resolve +6.2 ps (flow's final report) | run F10 |
| Whole `signoff run`, resolve | SIGNOFF PASS | SIGNOFF FAIL, 24 pass; failed: clocks (slew 80.9 ps at four pins at TT), electrical (326.2 ps at 19 pins at FF), record (latency 15 against 16 recorded); setup +5.6 ps, hold +4.7 ps, power 82.85 mW | run F10 |
| Whole `signoff run`, mac_bank | SIGNOFF PASS | not run yet: F10P was in its final stage at this commit | run F10P |
| Whole `signoff run`, evpn_top | SIGNOFF PASS | not run: the top has not been routed | \- |
| Flat timing across the hierarchy | met in every mode and corner | not run on the current design | \- |
| Global routing overflow | 0 | resolve 0 (F10), mac_bank 0 (F10M, RTL of b71df17), mac_bank 0 (F10P, 44.2 % used) | runs F10, F10M, F10P |
| Router violations | 0 | resolve 0 (F10) | run F10 |
| Descriptors per cycle, sustained | at least 0.99 | 0.9987 | bench `test=workload`, commit 4e24953 |
| Descriptor to result without conflicts | at most 16 cycles | 15, and 16 with an SA/DA bank clash | bench `test=workload`, `test=conflict`, commit 4e24953 |
| Line and branch coverage | at least 90 % | 99.08 % lines, 98.36 % branches (uncovered: the bank queue, which the pacing keeps empty) | `make test`, commits 4612512 and 4edb360 |
| Mutants | 85 % of 30, 70 % of 20 in control | 28 of 30 (93.3 %), 18 of 20 (90 %); resolve's own draw 29 of 30 and 20 of 20 | `make test`, commits 4612512 and 4edb360; run F10 |
| Cells, mac_bank | 22,000 planned | 47,611 synthesized | synthesis, commit 5199599 |
| Cells, resolve | 19,000 planned | 18,882 synthesized, 20,643 routed | run F10 |
| Cells, evpn_top | 12,000 planned | 42,132 placed | preview T21P |
| SRAMs | 41 in the brief | 33 (6 ways per bank) | specification 9.2 |
| SLVT share | at most 28 %, 20 % planned for the base | resolve 24.9 % routed | run F10, `judge_final` |
| Starting utilization | mac_bank 52 %, resolve 54 % | 35 %, 35 % | specification 9.3 |
| Top outline | 2:1, long edge west | 359.64 x 719.28 um, west edge 2.00 times the north edge | `scripts/floorplan_check.py`, `make test` |
| West pin order | descriptor, result, notification from north | met | `scripts/floorplan_check.py`, `make test` |
| Top channels | at most 12 um | 10.872 um widest, holding no rows | `scripts/checks/channels.py`, `make test` |
| Scan chains flushed, four-state reset check | every chain, all ten outputs | not run on the current design | \- |
| Static IR drop per rail | 3 %: 2 % top, 1 % each partition | resolve 0.25 % VDD, 0.24 % VSS; mac_bank and evpn_top not measured on the current design | run F10 |
| Die | derived from the utilizations | top 359.64 x 719.28 um, mac_bank 115.56 x 255.42 um, resolve 63.882 x 256.5 um | specification 9.3 |

Open:

* `evpn_top` is not laid out past its tree. Preview T21P's tree reaches the
  registers at a median of 1,054 ps, the register tree behind 27 delay
  buffers parted from the gated and partition side right after the clock
  port, so 5 % OCV derates most of each path between the two apart (-492.1
  ps after the tree). The register side needs a common trunk with the
  gated trees and the partitions. The twelfth pass's previews on the old
  outline found the same structure (`runs/twelfth_pass.rst`).
* The scan outputs of the far partitions miss setup in `func` (-193.0 ps
  placed, T22P): a chain that ends in bank 3 drives a north-edge pin about
  700 um away within half a core period. The chains need to end in top
  registers near the pins.
* The pacing counters miss by 65 ps placed (T22P): the dispatch stage's
  grants, which follow a bank's `age_req` across about 160 ps of wire, still
  feed ten gates of the counters after synthesis. The grants need a
  register ahead of the counters, with the pacing's bound of specification
  5.5 derived again for a charge one cycle late.
* `resolve` F10: clock-pin slew at the far `rs_data` group and signal slew
  at FF in `u_context` (above); listed in `signoff/pending`.
* `mac_bank`: no layout of the current RTL (the walker's `age_enable`
  input is newer than F10P).
* The testbench's model guesses a victim when its age ranges overlap and
  corrects the guess only from an event that has arrived; under full-rate
  learns into full sets with aging on it flagged 22 correct RTL choices
  (a probe found all 2,049 of the RTL's choices right by specification
  6.7). No bench run drives that traffic.
* Mutants: four survive the draw at commit 4612512 (`runs/mutants.rst`).
  Survivor 8 (the bank queue's read pointer) has no effect at the ports,
  because the pacing keeps the queue empty; that queue is also the only
  code that coverage does not reach. Survivor 99 (an age operation
  rewriting an invalid way) is as before. Survivor 13 (a way bit of
  write-buffer entry 9 in bank 3) is reachable under the traffic of the
  item above, which the model cannot check yet, so no test kills it.
  Survivor 107 (a high bit of a walker-read count) has no test; that count
  saturates at `AGE_PERIOD` 16 when a walker catches up with back-to-back
  visits, each charged six reads, without a bound broken in the run that
  showed it.
* `mac_bank` synthesizes to 47,611 cells against 22,000 planned (within
  1.5 times the locked 44,000): the event FIFO of 32 entries and the write
  buffer of 14. A smaller FIFO with learns refused for event room has not
  been tried.
* Flat timing, `scan-sim`, `xcheck` and the own checks have not run on the
  current design, and the 1.116 GHz timing ECO has not started.
* The starting utilizations of 35 % miss the planned 52 % and 54 %: at
  those values no layout routed globally on M2 to M5
  (`runs/first_routing.rst`), and `mac_bank` at 62 % did not (F10).
* `BANK_WAYS` is 6, set by the plan's rule from the placed bank counts. The
  design holds 6,144 MAC entries per engine and 33 SRAMs, not 8,192 and 41.
* The top's own logic is about 42,000 cells against 12,000 planned, because
  of the flip-flops of the notification queue and the reorder buffer.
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
