# Cotopaxi-EVPN

Cotopaxi-EVPN is the EVPN multihoming and MAC-mobility lookup engine of one
packet pipe of a carrier edge router. It takes one frame descriptor per core
clock, looks up source and destination MAC in four MAC banks, learns and moves
local MACs under the EVPN sequence-number rules, resolves the destination
through the ES, BD and aliasing-group tables with designated-forwarder and
split-horizon filtering, and returns one result per descriptor in order. It is
built in ASAP7 as three hardened levels: `evpn_top`, `mac_bank` (placed four
times) and `resolve`.

![evpn_top on its 2:1 outline after the clock tree, run T28](runs/img/evpn_top_t28_cts.png)

## Status

Twentieth pass (figures from commits 4a8d8b8 to 4236eaa, records in
`runs/nineteenth_pass.rst` and `runs/twentieth_pass.rst`). The top of the
current design now stands laid out through its clock tree on the
partitions' final layouts (run T28, `make` stage by stage), at -110.3 ps
of setup at SS after its tree stage, every miss a port path; it has not
been routed, so `make signoff` still fails at the top on the items that
`signoff/pending` lists with the figures of the run at 21e4541. The tree
step now lays out the chains behind that run's slew miss and balances the
port registers, and T28's tree reads within both bounds, which no routed
layout has shown yet; setup and the two area records stay missed. The
top's port paths lose about a tenth of the registers' clock latency, some
830 ps, to the 5 % derates, and no trunk tried here brings the partitions'
registers much under 750 ps; with 6 to 11 ps of slack at the ports before
the tree, the top needs faster port paths or less latency to close
(`runs/twentieth_pass.rst`). `mac_bank` of the current design is
not signed off: `make final-mac_bank` from synthesis at 4a8d8b8 (F17)
repeated F16V's layout, and its whole sign-off run passed 26 checks and
failed one, mutants (23 of 30 caught in its own whole draw, 85 %
required). `resolve` of the current design is
signed off: F16R, and its rebuild from synthesis at 4a8d8b8 (F17R) with the
same figures, each SIGNOFF PASS. The design as a whole is not signed off,
and the seven port mends are in no signed-off top layout. The 1.116 GHz
timing ECO has not started.

What the current design does (specification sections 3, 5.5 and 6.9,
interface specification):

* A descriptor takes 15 cycles, and 16 when its SA and DA share a bank. The
  port takes no descriptor in the cycle after such a clash, and never holds
  one that it has taken. Commands and MAC installs wait for a cycle without
  a descriptor. The hash stage has a skid register of one entry, so the
  intake takes a descriptor without waiting for the dispatch stage's
  grants in the same cycle.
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

* `mac_bank` F17 (RTL of 2e7a35c, equal at HEAD; `make final-mac_bank`
  from synthesis, flow of 4a8d8b8; 9 threads): after the tree +39.5 /
  +10.0 ps; global route 0 overflow (47.4 %), +14.9 ps; detailed route 0
  violations; on the routed parasitics -18.8 ps; Vt swaps, the failing
  endpoints' cells included, -2.1 ps; hold ECO: setup repair by sizing to
  +5.4 ps (8 cells), two hold rounds (83 buffers), 0 routing violations;
  final report setup +5.8 ps, hold +5.4 ps, 54,238 cells, SLVT 22.8 %, the
  figures and layout picture of F16V. It holds every mend of the bank (the
  write buffer of 14, the event FIFO of 32, `rsp_write`, the walker's
  counted ticks and read slot). **SIGNOFF FAIL** (`signoff run
  signoff/mac_bank.toml -j 12 --record`, build/signoff/mb19): 26 checks
  pass, among them slack (setup +5.8 ps, hold +4.7 ps), clocks, drc, lvs,
  equiv, gatesim and ir (0.19 % VDD, 0.21 % VSS); mutants fails, 23 of 30
  caught in the whole draw (76.7 %, at least 85 %) and 17 of 20 in the
  control draw.
* `resolve` F16R (RTL of ee17de5, equal at HEAD; flow of afb78ab; 6
  threads): after the tree +48.3 / +9.9 ps; global route 0 overflow
  (33.3 %), +29.7 ps; detailed route 0 violations; Vt swaps -4.2 to
  +2.9 ps; routed ECO (ties parted, 4 driver twins, 34 hold buffers, every
  net routed again) -12.9 ps, its Vt step +18.3 ps; hold ECO 1 buffer;
  final report setup +18.3 ps, hold +7.6 ps, 20,645 cells, SLVT 24.9 %.
  **SIGNOFF PASS** (`signoff run signoff/resolve.toml --record`, 27 checks
  pass; setup +18.3 ps, hold +7.1 ps). It holds every mend of `resolve`
  (the DF residue). `make final-resolve` from synthesis at 4a8d8b8 (F17R,
  6 threads) gave the same figures at every stage and the same layout
  picture, and its whole sign-off run passed again (**SIGNOFF PASS**, 27
  checks, build/signoff/rs19; IR 0.25 % VDD, 0.24 % VSS).
* `evpn_top`: the last finished top layout is T14C (configurations of
  commit be60d2d, on the partitions F6H and F5E), signed off then with the
  RTL from before every port mend of the current design. It lacks all
  seven: the SA/DA clash masking the ready register at the pin, the port
  pacing with the bank's write buffer of 14 and event FIFO of 32, a write
  owed only for a decision that writes, the move window with aging
  disabled, the walker's counted ticks and read slot, the AXI channels
  kept through a core reset, and (in F5E) the DF residue. It also has the
  old outline, west pin order and SDC default. The current top is laid
  out through its clock tree in run T28 (placed at 704d248, tree at
  4236eaa, 12 threads, on the `mac_bank` of the nineteenth pass's
  rebuild, whose final report repeats F17's, and the `resolve` of F17R's):
  placed with ideal clocks at -6.2 ps, 41,724 cells, 7,040.5 um2; after
  its tree stage and the fast corner's hold stage, read at SS alone,
  setup -110.3 ps (`desc_valid`; `ntf_ready` -63.5 ps, `desc_data`
  -32.3 ps, no other miss), hold +10.0 ps at SS and at FF, one of 672
  core port registers and none of 91 control ones beyond the port skew
  bound, and no clock-net pin over 143.6 ps of slew. It has not been
  routed.

Verification on the current RTL: the bench's `test=learn` sends bursts of
evicting learns from all four banks against the top's landing turn, and
the sign-off's fault check plants a bank reset with a third event credit
(`tests/faults/credit_reset.patch`), which that run catches ("notification
mismatch in bank 2"); on a5394d6 the bench's 12 runs pass and `--only
coverage,mutants` passes (27 of 30 and 17 of 20; 99.169 % of lines,
97.988 % of branches). `make bank-slots` passes (the bench's 12
runs, commit 396e9bc, with the learn-check queue's bound checker);
`signoff run --only lock,design,bench,mutants,coverage` passed on 396e9bc
(workload 1.0 descriptors a cycle, latency 15; mutants 28 of 30 and 17 of
20; coverage 99.17 % of lines, 97.99 % of branches). `.ci/run` (`make
test`) passed whole in a fresh clone at ad04656, which holds every code
change of the nineteenth pass, with an empty HOME (14 passed, 35 min
52 s), and again at 704d248 (14 passed, 39 min 40 s); the commits after it
change the top's tree step, records and scripts outside CI.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup WNS at SS after routing, 1.071 GHz | 0 (met) at every level | mac_bank +5.8 ps, resolve +18.3 ps (sign-off of each); evpn_top of the current design not routed, -110.3 ps after its tree stage (port paths only) | runs F17, F17R, T28 |
| Hold WNS after routing | 0 (met) | mac_bank +4.7 ps (sign-off); resolve +7.1 ps (sign-off) | runs F17, F17R |
| Whole `signoff run`, resolve | SIGNOFF PASS | SIGNOFF PASS, 27 checks (F16R, and again on its rebuild F17R) | runs F16R, F17R |
| Whole `signoff run`, mac_bank | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; mutants fails, 23 of 30 caught in its own whole draw (76.7 %, at least 85 %), 17 of 20 in the control draw | run F17 |
| Whole `signoff run`, evpn_top | SIGNOFF PASS | not run here on the current design; `make signoff` at 21e4541 failed on setup -99.7 ps, hold -0.9 ps, clock slew 436.4 ps at 11 pins, port skew 106.3 ps (core) and 97.8 ps (control) and two area records, all listed as pending; the last top layout built here, T14C (be60d2d), passed with the RTL from before the seven port mends | `make signoff` at 21e4541; run T14C |
| Flat timing across the hierarchy | met in every mode and corner | not run on the current design | \- |
| Global routing overflow | 0 | mac_bank 0 (47.4 % used), resolve 0 (33.3 %) | runs F17, F17R |
| Router violations | 0 | mac_bank 0 after its route and after each hold round's route; resolve 0 | runs F17, F17R |
| Descriptors per cycle, sustained | at least 0.99 | 1.0000; 1.0000 from one known local host and from sixteen in one bank | bench `test=workload`, commit 396e9bc; `test=learn`, commit 2e7a35c |
| Descriptor to result without conflicts | at most 16 cycles | 15, and 16 with an SA/DA bank clash | bench `test=workload`, `test=conflict`, commit b560a16 |
| Line and branch coverage | at least 90 % | 99.17 % lines, 97.99 % branches (uncovered: the bank queue, which the pacing keeps empty) | `signoff run --only`, commit 396e9bc |
| Mutants | 85 % of 30, 70 % of 20 in control | 27 of 30 (90 %), 17 of 20 (85 %); resolve's own draw 29 of 30 and 20 of 20; mac_bank's own draw 23 of 30 (76.7 %, missed, pending) and 16 of 20 | `signoff run --only`, commit a5394d6; run F17R; `--only mutants` at 21e4541 |
| Cells, mac_bank | 22,000 planned | 47,611 synthesized, 54,238 routed | synthesis, commit 5199599; run F17 |
| Cells, resolve | 19,000 planned | 18,882 synthesized, 20,645 routed | run F17R |
| Cells, evpn_top | 12,000 planned | 41,724 placed | run T28 |
| SRAMs | 41 in the requirements | 33 (6 ways per bank) | specification 9.2 |
| SLVT share | at most 28 %, 20 % planned for the base | resolve 24.9 % routed; mac_bank 22.8 % routed | runs F17R, F17, `judge_final` |
| Starting utilization | mac_bank 52 %, resolve 54 % | 35 %, 35 % | specification 9.3 |
| Top outline | "Top: rectangle about 2:1, long edge west. The outline is fixed at RTL freeze." | missed in the last finished top layout: T14C (configurations of commit be60d2d) is 480.114 x 312.66 um, long edges north and south, 1.54:1. The current files give 359.64 x 719.28 um, west edge 2.00 times the north edge, on the CI floorplan only | run T14C; `scripts/floorplan_check.py`, `make test` |
| West pin order | "West edge: all three wide interfaces, in the forwarding pipe's field order" (descriptor, result, notification from north, interface specification 1) | missed in the last finished top layout: T14C (commit be60d2d) has notification, result, descriptor from the north. The current files give the written order, on the CI floorplan only | run T14C; `scripts/floorplan_check.py`, `make test` |
| Constraints as handed off | setup and hold met in every mode and corner; constraints by mode; the hand-off views include the SDC | missed in the last finished top layout: T14C (commit be60d2d) was closed with an SDC that, read with no variable set, false-paths every hold check between `core_clk` and `ctl_clk`. The current SDC constrains `func` with those checks, in no finished top layout | run T14C; `constraints/evpn_top.sdc` |
| Top channels | at most 12 um | 10.872 um widest, holding no rows | `scripts/checks/channels.py`, `make test` |
| Scan chains flushed, four-state reset check | every chain, all ten outputs | not run on the current design | \- |
| Static IR drop per rail | 3 %: 2 % top, 1 % each partition | resolve 0.25 % VDD, 0.24 % VSS (sign-off); mac_bank 0.19 % VDD, 0.21 % VSS (sign-off); evpn_top not measured on the current design | runs F17R, F17 |
| Die | derived from the utilizations | top 359.64 x 719.28 um, mac_bank 115.56 x 255.42 um, resolve 63.882 x 256.5 um | specification 9.3 |

Open:

* `make signoff` fails at the top on the items listed in
  `signoff/pending` (setup, hold, clock slew, port skew, two area
  records), with the figures of the run at 21e4541, which named three
  items of each check and counted the rest. No routed top layout of the
  current design has been built here, so those figures are that run's
  alone. The slew was at the first of the delay buffers that `tree_trim.tcl`
  puts at a moved pin of the tree: the top's post-tree step now lays each
  such chain out from the tap net's driver to the pin and puts a repeater
  halfway along any clock wire whose far pin reads over 150 ps at SS
  (`flow/lib/top_cts_post.tcl`), which took the worst such pin on P49's
  tree from 357.8 ps to 250.3 ps; that is not yet measured on a routed
  layout.
* The top's setup at SS. Its port budgets count from the reference
  register's late clock arrival and are captured at a port register's
  early one, so the 5 % derates take about a tenth of the registers'
  clock latency from every port path, with no reconvergence credit. That
  latency, some 830 ps, is the partitions' clock pins (reached at 472 to
  669 ps from the clock port in the north-west corner) plus their own
  insertion delay (`mac_bank` 300 to 391 ps at SS). On P49's placement
  the ports had 6 to 11 ps with ideal clocks (`desc_valid` +6.1 ps,
  `desc_data` +6.9 ps, `ntf_data` out +10.5 ps, `ntf_ready` -1.6 ps), and
  a trunk of the partitions' own reached `u_bank3` no sooner than 396 ps
  even with its wires estimated on M7 (`runs/twentieth_pass.rst`). The
  port registers' leaves balanced against each clock's mean and a second
  repair took the tree step on P49's placement from -96.7 ps to -57.8 ps;
  T28's tree step, on the final views, ended at -110.8 ps (-110.3 ps read
  at SS alone after the hold stage), with only port paths missing. Closing it
  needs port paths some 75 to 85 ps faster before the tree (the intake's
  tag allocation behind `desc_valid`, whose registers stood 264 to 501 um
  from its pin on P49's placement, and the notification register's load
  behind `ntf_ready`, a fan-out of 128) or less clock
  latency (a faster partition tree, or the partitions' clock pins reached
  sooner), then the top's route, flat timing and sign-off.
* `mac_bank`'s own mutant draw leaves 7 of 30 survivors in the whole
  draw (run F17, and again with `--only mutants` at 21e4541 and at a5394d6), so its
  sign-off fails on mutants alone, a miss that `signoff/pending` lists: 3
  and 20 (`mac_bank_compare.sv`, the source-way compare of `source_latest`
  and `bypass`), 4 and 18 (`mac_bank_events.sv`, the second write into the
  event FIFO's slots), 10 and 15 (`mac_bank_decide.sv`, `old_source`) and
  24 (`mac_bank_queue.sv`, `push`). The control draw passes with 16 of 20
  at 21e4541 (96, `push_slot`; 99, `cmp_order`; 107, the walker's
  `prefetch` term; 110, the queue's count). None has a test or a proof of
  equivalence yet.
* This machine's OpenROAD clones clock gates in its tree builder;
  `cts_post.tcl` takes the clones out again. The partitions of F14, F14R
  and F15 had none.
* The partitions' ECO and view scripts read the SDC before their wire
  parasitics, so the port budgets' reference register is chosen on a tree
  without wire delay. `hold_fast.tcl`, the top's, now reads them first; on
  T26P's tree the two choices stood 9.2 ps apart.
* The testbench's model guesses a victim when its age ranges overlap and
  corrects the guess only from an event that has arrived; under full-rate
  learns into full sets with aging on it flagged 22 correct RTL choices
  (a probe found all 2,049 of the RTL's choices right by specification
  6.7). No bench run drives that traffic.
* Mutants (commit a5394d6, 27 of 30 and 17 of 20): survivor 19 (bit 1
  of `top_pace.sv`'s `counted` stuck at 1 in the charge limit's compare)
  is new to this draw. `landing_bursts` stands ahead of the learn test's
  random traffic and `known_host_stream`, and moves the bank that
  `known_host_stream` draws, which alone caught 19 before. With the task at
  the end of the learn test instead (not landed), a scratch run caught 28
  of 30 again. 19 has no test of its own. Nothing below the ports guards
  the top's landing buffers against an overwritten spare entry, and
  `churn_banks` overwrote none under the credit fault, although its comment
  has all four banks compete for the landing turn. Survivors 9 (the bank
  queue's read pointer; the queue holds a request only during the sweep or
  with a full write buffer, which the pacing rules out), 18 (the walker's
  `enable` term in `prefetch` stuck at 1, which moves a grant request by up
  to two cycles while aging is off, a timing that the specification leaves
  free), 92 (the hash skid's load enable without `take`, which matters only
  with the skid full while the hash register is held; stage 3 never holds
  a descriptor two cycles running while the pacing keeps credits, so no
  port input reaches it, by the argument in the eighteenth pass's record,
  not proved), 100 (an age operation rewriting an invalid way; every
  invalid way is all zeros, so nothing reaches it) and 108 (a high bit of a
  walker-read count, which no run drives past 15). None has a test.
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
| `tests/` | unit tests of the reference model; `tests/cases/` generated vectors; `tests/models/` simulation models of the SRAMs; `tests/faults/` faults that the sign-off plants and the bench must catch |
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
