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

Seventeenth pass (figures from commits afb78ab to f962552, records in
`runs/seventeenth_pass.rst`). `resolve` of the current design is signed
off (F16R, SIGNOFF PASS). `mac_bank` F16V met setup and hold on its final
report; `signoff run --only slack,clocks,electrical,routing,parasitics` on it passed all five (setup +5.8 ps, hold +4.7 ps), but its whole sign-off run has not been made, so it is not signed off. The top of the current design is not laid out past its
clock tree, so the design as a whole is not signed off, and the seven
port mends are in no signed-off top layout. The 1.116 GHz timing ECO has
not started.

What the current design does (specification sections 3, 5.5 and 6.9,
interface specification):

* A descriptor takes 15 cycles, and 16 when its SA and DA share a bank. The
  port takes no descriptor in the cycle after such a clash, and never holds
  one that it has taken. Commands and MAC installs wait for a cycle without
  a descriptor.
* The port pauses only where a bank may run short of free cycles: each
  local SA and install is an open charge until its response (or the SA's
  dispatch as a lookup) settles it, and only decisions that write (the
  bank's `rsp_write`) leave a write owed. Each free cycle pays back one
  write owed, or one walker read when no write is owed, and the bank spends
  it the same way, so walkers keep their ticks under write traffic. A
  stream of known local hosts runs at one descriptor per cycle. A bank's
  write buffer has 14 entries and its event FIFO 32, so no request waits
  in a bank and no operation waits for event room; a bound checker
  (`make bank-slots`) shows it over the bench's twelve runs.
* Age ticks and the move window run whenever `AGE_PERIOD` is not zero;
  `CTRL` bit 3 enables aging only. `AGE_PERIOD` is 0, or at least 16 with
  aging enabled and 8 with it disabled. Specification 6.9 gives the rate
  that the port keeps with aging enabled.
* A core reset alone lets every accepted AXI transfer finish.
* DF by modulus gives the right residue for every BD.
* Each level's SDC constrains `func` when read with no variable set; the
  scan ports are timed over the 10 ns scan period in every mode.
* The top's files give 359.64 x 719.28 um with the long edge west, which
  carries descriptor, result and notification from north to south; no
  finished top layout has them yet.

Where the layouts stand:

* `mac_bank` F16V (RTL of 2e7a35c, equal at HEAD; route of F16, flow of
  afb78ab; final stage of f962552; 9 threads): after the tree +39.5 /
  +10.0 ps; global route 0 overflow (47.4 %), +14.9 ps; detailed route 0
  violations; on the routed parasitics -18.8 ps; Vt swaps, the failing
  endpoints' cells included, -2.1 ps; hold ECO: setup repair by sizing to
  +5.4 ps (8 cells), two hold rounds (83 buffers), 0 routing violations;
  final report setup +5.8 ps, hold +5.4 ps, 54,238 cells, SLVT 22.8 %.
  It holds every mend of the bank (the write buffer of 14, the event
  FIFO of 32, `rsp_write`, the walker's counted ticks and read slot).
  `signoff run --only slack,clocks,electrical,routing,parasitics` on it
  (build/signoff/mb18) passed all five: setup +5.8 ps, hold +4.7 ps. Its
  whole sign-off run has not been made, so it is not signed off.
* `resolve` F16R (RTL of ee17de5, equal at HEAD; flow of afb78ab; 6
  threads; HEAD's flow made the same Vt step on its route, run F16Q): after the tree +48.3 / +9.9 ps;
  global route 0 overflow (33.3 %), +29.7 ps; detailed route 0
  violations; Vt swaps -4.2 to +2.9 ps; routed ECO (ties parted, 4 driver
  twins, 34 hold buffers, every net routed again) -12.9 ps, its Vt step
  +18.3 ps; hold ECO 1 buffer; final report setup +18.3 ps, hold +7.6 ps,
  20,645 cells, SLVT 24.9 %. **SIGNOFF PASS** (`signoff run
  signoff/resolve.toml --record`, 27 checks pass; setup +18.3 ps, hold
  +7.1 ps). It holds every mend of `resolve` (the DF residue).
* `evpn_top`: the last finished top layout is T14C (configurations of
  commit be60d2d, on the partitions F6H and F5E), signed off then with the
  RTL from before every port mend of the current design. It lacks all
  seven: the SA/DA clash masking the ready register at the pin, the port
  pacing with the bank's write buffer of 14 and event FIFO of 32, a write
  owed only for a decision that writes, the move window with aging
  disabled, the walker's counted ticks and read slot, the AXI channels
  kept through a core reset, and (in F5E) the DF residue. It also has the
  old outline, west pin order and SDC default. The current top is not
  laid out past its clock tree: preview T25P (on F14's and F14R's
  clock-tree views, with the clock gates moved to their registers, now
  the flow's `gate_place.tcl`) met the intake gate's enable, but the tree
  left -150.0 ps of setup and -215.3 ps of hold at SS, and the fast
  corner's hold repair left -395.2 ps of setup.

Verification on the current RTL: the bench's 12 runs pass (Verilator, commit
2e7a35c, 27.7 s; workload 1.0000 descriptors a cycle, latency 15); `signoff
run --only lock,design,bench,mutants,coverage` passed on 2e7a35c (mutants 28
of 30 and 18 of 20; coverage 99.17 % of lines, 97.99 % of branches); `make
bank-slots` passed on the walker repair. `.ci/run` (`make test`) passed
whole in a fresh clone at ee5a4db with an empty HOME (14 passed, 30 min 28
s).

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup WNS at SS after routing, 1.071 GHz | 0 (met) at every level | mac_bank +5.8 ps (flow's final report; -18.8 ps on its first route); resolve +18.3 ps (sign-off); evpn_top of the current design not routed | runs F16V, F16R |
| Hold WNS after routing | 0 (met) | mac_bank +5.4 ps (flow's final report; -17.5 ps after the first hold round); resolve +7.1 ps (sign-off) | runs F16V, F16R |
| Whole `signoff run`, resolve | SIGNOFF PASS | SIGNOFF PASS, 27 checks | run F16R |
| Whole `signoff run`, mac_bank | SIGNOFF PASS | not run whole: on F16V, `--only slack,clocks,electrical,routing,parasitics` passed all five (setup +5.8 ps, hold +4.7 ps); the other checks were not run | run F16V |
| Whole `signoff run`, evpn_top | SIGNOFF PASS | not run on the current design, which is not routed; the last finished top layout, T14C (be60d2d), passed with the RTL from before the seven port mends | run T14C |
| Flat timing across the hierarchy | met in every mode and corner | not run on the current design | \- |
| Global routing overflow | 0 | mac_bank 0 (47.4 % used), resolve 0 (33.3 %) | runs F16, F16R |
| Router violations | 0 | mac_bank 0 after its route and after each hold round's route; resolve 0 | runs F16V, F16R |
| Descriptors per cycle, sustained | at least 0.99 | 1.0000; 1.0000 from one known local host and from sixteen in one bank | bench `test=workload`, `test=learn`, commit 2e7a35c |
| Descriptor to result without conflicts | at most 16 cycles | 15, and 16 with an SA/DA bank clash | bench `test=workload`, `test=conflict`, commit b560a16 |
| Line and branch coverage | at least 90 % | 99.17 % lines, 97.99 % branches (uncovered: the bank queue, which the pacing keeps empty) | `signoff run --only`, commit 2e7a35c |
| Mutants | 85 % of 30, 70 % of 20 in control | 28 of 30 (93.3 %), 18 of 20 (90 %); resolve's own draw 29 of 30 and 20 of 20 | `signoff run --only`, commit 2e7a35c; run F12 |
| Cells, mac_bank | 22,000 planned | 47,611 synthesized, 54,238 routed | synthesis, commit 5199599; run F16V |
| Cells, resolve | 19,000 planned | 18,882 synthesized, 20,645 routed | run F16R |
| Cells, evpn_top | 12,000 planned | 41,847 placed | preview T23P |
| SRAMs | 41 in the requirements | 33 (6 ways per bank) | specification 9.2 |
| SLVT share | at most 28 %, 20 % planned for the base | resolve 24.9 % routed; mac_bank 22.8 % routed | runs F16R, F16V, `judge_final` |
| Starting utilization | mac_bank 52 %, resolve 54 % | 35 %, 35 % | specification 9.3 |
| Top outline | "Top: rectangle about 2:1, long edge west. The outline is fixed at RTL freeze." | missed in the last finished top layout: T14C (configurations of commit be60d2d) is 480.114 x 312.66 um, long edges north and south, 1.54:1. The current files give 359.64 x 719.28 um, west edge 2.00 times the north edge, on the CI floorplan only | run T14C; `scripts/floorplan_check.py`, `make test` |
| West pin order | "West edge: all three wide interfaces, in the forwarding pipe's field order" (descriptor, result, notification from north, interface specification 1) | missed in the last finished top layout: T14C (commit be60d2d) has notification, result, descriptor from the north. The current files give the written order, on the CI floorplan only | run T14C; `scripts/floorplan_check.py`, `make test` |
| Constraints as handed off | setup and hold met in every mode and corner; constraints by mode; the hand-off views include the SDC | missed in the last finished top layout: T14C (commit be60d2d) was closed with an SDC that, read with no variable set, false-paths every hold check between `core_clk` and `ctl_clk`. The current SDC constrains `func` with those checks, in no finished top layout | run T14C; `constraints/evpn_top.sdc` |
| Top channels | at most 12 um | 10.872 um widest, holding no rows | `scripts/checks/channels.py`, `make test` |
| Scan chains flushed, four-state reset check | every chain, all ten outputs | not run on the current design | \- |
| Static IR drop per rail | 3 %: 2 % top, 1 % each partition | resolve 0.25 % VDD, 0.24 % VSS (sign-off); mac_bank and evpn_top not measured on the current design | run F16R |
| Die | derived from the utilizations | top 359.64 x 719.28 um, mac_bank 115.56 x 255.42 um, resolve 63.882 x 256.5 um | specification 9.3 |

Open:

* `evpn_top` is not laid out past its tree. Its registers must be clocked
  about 440 ps after the partitions' clock pins (the partitions' own
  insertion delay), so the tree builder hangs some 24 delay buffers on the
  register tree, the registers are clocked at about 900 ps, and the 5 % OCV
  derates the long, largely separate clock paths apart. In T24P the intake
  word gate, left by the placer beside its enable logic and some 250 um
  from half of its registers, was clocked some 430 ps early and its enable
  missed by 231.9 ps; moving the gates to their registers (trial T25P) met
  that enable but left -150.0 ps of setup and -215.3 ps of hold after the
  tree. The intake's take path (`u_dispatch/stage_valid` through the hash
  and intake stages to `tail_lap` and `group_tag`, about 600 ps of logic)
  missed by about 100 ps on its own; the hash stage's skid now gives
  `stage_free` from a register, which ends that path at the hash stage, in
  no layout yet. The top needs a shallower partition tree or a common
  trunk, then its layout, flat timing and sign-off.
* `mac_bank` F16V's final stage gained two steps from this pass's
  evidence: the Vt swaps of the failing endpoints' cells and a second hold
  round. It ran them on F16's route, not from synthesis; the stages before
  it are those of F16 and unchanged at HEAD. A whole `make final-mac_bank` from synthesis
  at HEAD has not been run, nor its whole sign-off run.
* This machine's OpenROAD clones clock gates in its tree builder;
  `cts_post.tcl` takes the clones out again. The partitions of F14, F14R
  and F15 had none.
* The testbench's model guesses a victim when its age ranges overlap and
  corrects the guess only from an event that has arrived; under full-rate
  learns into full sets with aging on it flagged 22 correct RTL choices
  (a probe found all 2,049 of the RTL's choices right by specification
  6.7). No bench run drives that traffic.
* Mutants (commit 2e7a35c, 28 of 30 and 18 of 20): survivors 9 (the bank
  queue's read pointer; the queue holds a request only during the sweep or
  with a full write buffer, which the pacing rules out), 18 (the walker's
  `enable` term in `prefetch` stuck at 1, which moves a grant request by up
  to two cycles while aging is off, a timing that the specification leaves
  free), 99 (an age operation rewriting an invalid way; every invalid way
  is all zeros, so nothing reaches it) and 107 (a high bit of a walker-read
  count, which no run drives past 15). None has a test.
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
