# Cotopaxi-EVPN

Cotopaxi-EVPN is the EVPN multihoming and MAC-mobility lookup engine of one
packet pipe of a carrier edge router. It takes one frame descriptor per core
clock, looks up source and destination MAC in four MAC banks, learns and moves
local MACs under the EVPN sequence-number rules, resolves the destination
through the ES, BD and aliasing-group tables with designated-forwarder and
split-horizon filtering, and returns one result per descriptor in order. It is
built in ASAP7 as three hardened levels: `evpn_top`, `mac_bank` (placed four
times) and `resolve`.

![resolve routed](runs/img/resolve_routed.png)

## Status

Fourth pass, after RTL freeze. **`resolve` is signed off**: its F5E layout
had SIGNOFF PASS from a whole `signoff run --record` (27 checks pass; record
in `runs/signoff.csv`). `mac_bank` and the top are not signed off. Both
partitions went through a routed ECO stage in the final flow stage
(`flow/lib/eco_route.tcl`, run F5E on the F5 layouts: a tie cell per tie
load, hold buffers, split clock leaves, M4 supply links pulled back from
SRAM pins, every signal net routed again). `mac_bank` F5E: SIGNOFF FAIL, 25
checks pass (LVS, routing, DRC, grid and clocks among them); it fails on
slew at 4 pins that the new routing made longer, and stays open on setup
-27.3 ps and hold -5.6 ps, because the ECO hung its new clock buffers below
the leaf drivers (mended in the flow at commit cfb85a0, not yet run). The
top's run T8 was routed in detail with 0 violations and has a final database
and GDS; flat timing over it and the F5E partitions reads func SS setup
-136.4 ps and FF hold -65.7 ps, its 12 scan chains flush and no control
output is unknown after reset. The top has no whole sign-off run; with
`--only`, its LVS, routing and grid checks pass, and slack (ports of the
notification interface and the scan inputs), clocks (port skew 167 ps,
clock-pin slew 82 ps at 76 pins), slew at 2 pins and static IR drop
(11.3 % VDD, 13.1 % VSS against 2 %, over `resolve`) fail. Run T9 (notification pins next to their queue,
each partition's scan ports above it, register leaves balanced) reached
global routing with setup -46.8 ps and hold +5.3 ps (T8: -112.4 ps, -56.6
ps), and flat timing with T9's top (placement estimate) reads func SS setup
-35.8 ps and FF hold -5.6 ps.

`resolve`'s signed-off layout was built by `make final-resolve` on the flow
of commit 6277a6e. The flow at HEAD has changed since (commits 8abff43,
7d82b88, ad380cc, cfb85a0: link pull-back at the floorplan, tree trim,
ECO clock buffers), so `make` at HEAD rebuilds `resolve` from its floorplan
and that layout has not been signed off yet.

Figures come from the runs named below (`runs/index.rst`,
`runs/fourth_pass.rst`, `runs/third_pass.rst`). F5E and T9 ran on the flow
of commit 6277a6e (T9 with the top changes of commit 7d82b88; T8 on the
flow of commit aafd19b, routed and finished by the scripts in
`runs/scripts`); the flow at
HEAD holds the fixes found since (commits 8abff43, ad380cc, cfb85a0), so
`make` would rebuild both partitions from their floorplans. The bench,
mutant and coverage figures are from the F5E sign-off runs (signoff 1.6d),
which ran the bench through the top with the frozen RTL. `make test` passed
in a fresh clone with an empty HOME at commit d5044cb (10 steps, about 40
min on a loaded machine).

| Target | Required | Measured | Source |
|---|---|---|---|
| mac_bank setup WNS at SS after routing, 0.933 ns | 0 (met) | -27.3 ps, 57 endpoints, TNS -0.46 ns (cmp_stored[155] into a u_decide gate's enable, behind an ECO clock buffer) | run F5E, `signoff run` |
| resolve setup WNS at SS after routing | 0 (met) | met | run F5E, `signoff run` |
| Hold WNS after routing | 0 (met) | mac_bank -5.6 ps at FF (2 endpoints); resolve met | run F5E, `signoff run` |
| evpn_top setup and hold | met | T8 routed, flat with the partitions: func SS setup -136.4 ps, FF hold -65.7 ps; T9 after global routing (flow, SS and FF together): setup -46.8 ps at 569 endpoints, hold +5.3 ps | runs T8, T9 |
| Flat timing across the hierarchy | met in every mode and corner | routed T8 with F5E: func SS -136.4 ps setup (TNS -26.3 ns) and -21.3 ps hold, func FF -65.7 ps hold (TNS -8.16 ns), shift and capture hold -27.1 ps SS and -65.7 ps FF; T9 at global routing with F5E: func SS -35.8 ps setup, FF -5.6 ps hold | `scripts/timing/timing.py flat`, runs T8, T9, F5E |
| Whole `signoff run`, mac_bank | SIGNOFF PASS | FAIL: electrical (slew 0.3952 ns against 0.32 at 4 pins); open: slack (above), record; 25 checks pass, among them LVS, routing, DRC, grid, clocks, bench, mutants, coverage, equiv, gatesim, IR, power (70.3 mW) | run F5E |
| Whole `signoff run`, resolve | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks pass, setup +3.2 ps, hold +2.1 ps, power 82.6 mW (run with `--record`; a first run failed only on three obsolete pending rows) | run F5E, flow 6277a6e |
| Global routing overflow | 0 | mac_bank 0, resolve 0 (F5E); evpn_top 0 (T8, T9) | runs F5E, T8, T9 |
| Router violations | 0 | mac_bank 0, resolve 0 (F5E); evpn_top 0 (T8) | runs F5E, T8 |
| Descriptors per cycle, sustained | at least 0.99 | 1.0 | `signoff run`, F5E |
| Descriptor to result without conflicts | at most 16 cycles | 16 (15 without an SA/DA bank clash) | `signoff run`, F5E |
| Line and branch coverage | at least 90 % | 100 % lines and branches, mac_bank and resolve | `signoff run`, F5E |
| Mutants | 85 % of 30, 70 % of 20 in control | mac_bank 28 of 30 and 20 of 20; resolve 29 of 30 and 20 of 20 | `signoff run`, F5E |
| Cells, mac_bank | 22,000 planned | 21,838 synthesized, 24,777 routed | run F5E |
| Cells, resolve | 19,000 planned | 18,876 synthesized, 20,754 routed | run F5E |
| Cells, evpn_top | 12,000 planned | 34,854 synthesized | runs T8, T9 |
| SRAMs | 41 in the brief | 33 (6 ways per bank) | specification 9.2 |
| SLVT share | at most 28 %, 20 % planned for the base | mac_bank 26.45 %, resolve 21.33 % (F5E routed), evpn_top 14.02 % (T9 at global routing) | `scripts/checks/slvt_share.py` |
| Starting utilization | mac_bank 52 %, resolve 54 % | 30 %, 35 % | specification 9.3 |
| Top channels | at most 12 um | 10.872 um widest, holding no rows | `scripts/checks/channels.py` on the T9 floorplan |
| Scan chains flushed | every chain | all 12 through the routed T8 top and the F5E partitions; mac_bank and resolve alone | `make scan-sim-LEVEL`, T8, F5E |
| No control output unknown after reset, four-state | all ten | pass on the routed T8 with the F5E partitions | `make xcheck` |
| Static IR drop per rail | 3 %: 2 % top, 1 % each partition | mac_bank 0.20 % VDD, 0.27 % VSS; resolve 0.28 %, 0.20 %; top 11.32 % VDD, 13.08 % VSS; sum up to 13.36 % (VSS through mac_bank) | `signoff run` (F5E; T8 with `--only`), `scripts/checks/ir_sum.py` |
| Die | derived from the utilizations | top 480.114 x 312.66 um, mac_bank 81.432 x 255.42 um, resolve 63.882 x 256.5 um | specification 9.3 |

Open:

* `mac_bank` and the top are not signed off; the open items stand in
  `signoff/pending` with their figures. `resolve` is signed off on the
  layout of commit 6277a6e's flow, not yet on HEAD's.
* `mac_bank` F5E: setup and hold from the ECO's clock buffers (mended in
  `eco_route.tcl` at cfb85a0, which also stops the stage if timing gets
  worse), and 4 pins over the slew limit on nets that the ECO's routing
  made longer; the ECO runs no design repair after routing again.
* The ECO routes every signal net again: a detailed route over the kept
  wiring read 1.2 million violations in its first round.
* The top: no whole sign-off run yet; T8 is routed but misses timing by
  136 ps flat (the scan input ports and the notification interface, which
  T9 moves); T9 is not routed, and its 569 endpoints below zero after
  global routing are mostly the intake registers, loaded from the hash
  stage across the die now that the descriptor pins stand at the south
  end (`runs/fourth_pass.rst`).
* The top's static IR drop on T8 is 11.3 % on VDD and 13.1 % on VSS against
  its 2 % share, worst over `resolve`; the cause has not been read. Hold from `ntf_ready` and the scan inputs
  (minimum input delay 0 against 5 % OCV on an unshared clock path) needs
  hold buffers in every run.
* The starting utilizations of 30 % and 35 % miss the planned 52 % and 54 %:
  at those values no layout routed globally on M2 to M5
  (`runs/first_routing.rst`).
* `BANK_WAYS` is 6, set by the plan's rule from the placed bank counts. The
  design holds 6,144 MAC entries per engine and 33 SRAMs, not 8,192 and 41.
* The top's own logic is about 35,000 cells against 12,000 planned, because
  of the flip-flops of the notification queue and the reorder buffer.
* SLVT is over the plan's 20 % for the base in both partitions (28 % cap met).
* The top's runs T5 to T9 were run stage by stage through
  OpenROAD-flow-scripts in variants of their own (scripts kept outside the
  repository), so the top's stage stamps do not match them; `make
  final-evpn_top` runs the top from synthesis on the partitions' final
  views.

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
| `make test` | the CI checks (`scripts/ci.sh`): model unit tests, lint, `signoff run --only lock,design,bench,mutants,coverage`, `mac_bank` through global placement with the floorplan check, and `signoff run --early` on `mac_bank` placed, `resolve` synthesized and `evpn_top` synthesized with black-box partitions |
| `make final-LEVEL` | one level from synthesis to GDS, netlist and SPEF (`build/LEVEL/final.*`) |
| `make views-LEVEL` | abstract LEF and one timing model a corner of a partition, from its routed database |
| `make signoff` | every level rebuilt to GDS, a whole `signoff run` of each, then the own checks |
| `make own-checks` | `checks` (SLVT, utilization, channels, IR sum), `flat-timing`, `clock-report`, `scan-sim`, `xcheck` |
| `make model` | Murphi models (outside CI) |
