# Cotopaxi-EVPN

Cotopaxi-EVPN is the EVPN multihoming and MAC-mobility lookup engine of one
packet pipe of a carrier edge router. It takes one frame descriptor per core
clock, looks up source and destination MAC in four MAC banks, learns and moves
local MACs under the EVPN sequence-number rules, resolves the destination
through the ES, BD and aliasing-group tables with designated-forwarder and
split-horizon filtering, and returns one result per descriptor in order. It is
built in ASAP7 as three hardened levels: `evpn_top`, `mac_bank` (placed four
times) and `resolve`.

![evpn_top routed, T13](runs/img/evpn_top_routed.png)

## Status

Eighth pass, after RTL freeze. **`mac_bank` and `resolve` are signed
off**: each had SIGNOFF PASS from a whole `signoff run --record` (27 checks
pass each; records in `runs/signoff.csv`), `mac_bank` on its F6H layout,
`resolve` on F5E (sixth pass). **The top is not signed off.**

The top's newest layout is **T13** (`runs/eighth_pass.rst`): T10's routed
database after two routed ECO rounds, every net wired and the detailed
route clean.

* T12V, the first round (T12S's clock ECO, 443 hold buffers and 22 Vt
  swaps) with the clock ECO's nine trunk and leaf nets at last routed by a
  plain global route, had a whole sign-off run: SIGNOFF FAIL, 26 checks
  pass (DRC, LVS, routing, parasitics, IR, power, equiv, bench, gatesim,
  mutants, coverage among them), record failed (its hold against T10's
  recorded figure), open: setup -26.7 ps at SS and hold -30.3 ps at FF
  (the intake registers' clock 58 to 72 ps after the registers' mean once
  the trunk nets had wires), port skew, and slew 330.8 ps at two drivers.
* T13, the second round (`runs/scripts/run_t13.sh`): 19 resizes (the two
  slow drivers, slow drivers of `resolve`'s `hd_data` pins and of the
  banks' age inputs, one reorder-buffer clock leaf to BUFx24), two of the
  trunk's four delay buffers taken out, one clock buffer ahead of each of
  three dispatch-tap leaves, 188 hold buffers counted at FF and at SS with
  those edits in place, and 2 Vt swaps (`flow/lib/eco_hold.tcl`,
  `flow/lib/eco_vt.tcl`).

T13's whole sign-off run (`signoff run --record`, log
`runs/signoff_t13.log`): **SIGNOFF FAIL, 27 checks pass** (DRC, LVS,
routing, parasitics, electrical, IR, power, equiv, crossings, bench,
gatesim, mutants, coverage and levels among them); **failed: clocks**
(clock-pin slew 62.8 ps against 60 ps at TT at three pins of one
reorder-buffer leaf); **open: slack** (setup -8.8 ps at SS in func, 35
endpoints, TNS -0.095 ns, all from `u_hash.slot_valid` into `u_intake`;
hold met at every corner in every mode). Port skew, which T12V missed by
25 ps, is met at every corner. Its figures are in `runs/signoff.csv`.

Figures come from the runs named below (`runs/index.rst`,
`runs/eighth_pass.rst`, `runs/seventh_pass.rst`, `runs/sixth_pass.rst`).
F6 ran on the flow of commit dd4e6e1, F6H's closing steps on 2bfe4b4, F5E
on 6277a6e, T10 on the flow of its commits (fifth pass) with its final
stage by `runs/scripts/run_top10_route.sh`; T12S, T12V and T13 by the run
scripts in `runs/scripts` (`run_t12.sh`, `run_t12s.sh`, `run_t12u.sh`,
`run_t12v.sh`, `run_t13.sh` with `t13_env.sh`): T12V with the route
script of commit fbd5f11, T13's slack and count steps on the flow of
f7a78b0 and its edit, Vt and final steps on edf2a32. The flow at
HEAD holds every fix found since; `make` rebuilds every level (from
synthesis, since the stage stamps changed), which was not run. HEAD's
`make` chain runs the top's first ECO round only: T13's second round is a
hand-run stage that names cells of T12V's layout, and a top built again
from synthesis needs its own survey of both rounds. The bench, mutant and
coverage figures are from the partitions' runs and the top's whole runs
(signoff 1.6d). `make test` passed in a fresh clone with an empty HOME at
commit 2a09b58 (10 steps, 1,313 s); the later commits touch only the run
scripts' index, T13's environment file and this README.

| Target | Required | Measured | Source |
|---|---|---|---|
| mac_bank setup WNS at SS after routing, 0.933 ns | 0 (met) | +0.7 ps (met) | run F6H, `signoff run` |
| resolve setup WNS at SS after routing | 0 (met) | met | run F5E, `signoff run` |
| Hold WNS after routing | 0 (met) | mac_bank +3.9 ps at FF (F6H); resolve +2.1 ps (F5E) | runs F6H, F5E, `signoff run` |
| evpn_top setup and hold | met | T13, sign-off: setup -8.8 ps at SS in func (35 endpoints, TNS -0.095 ns, all from `u_hash.slot_valid` into `u_intake`), hold met at every corner in every mode; T12V: setup -26.7 ps at SS, hold -30.3 ps at FF | runs T13, T12V, `signoff run` |
| Flat timing across the hierarchy | met in every mode and corner | T13 with F6H and F5E: func SS setup -42.9 ps (TNS -0.33 ns, `u_rob/hd_data[20]` into `resolve`'s aliasing-group SRAM), hold met in every mode and corner (func FF +1.1 ps, test modes +6.9 ps at SS, +1.1 ps at FF); T12V: -77.4 ps setup, -30.3 ps hold at FF | `scripts/timing/timing.py flat` (`runs/scripts/flat_t13.sh`), runs T13, F6H, F5E |
| Whole `signoff run`, mac_bank | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks pass, setup +0.7 ps, hold +3.9 ps, IR 0.20 % / 0.28 %, power 70.3 mW (run with `--record`) | run F6H |
| Whole `signoff run`, evpn_top | SIGNOFF PASS | **SIGNOFF FAIL** on T13: 27 checks pass (DRC, LVS, routing, parasitics, electrical, IR, power 381.7 mW, equiv, bench, gatesim, mutants, coverage, levels among them), failed: clocks (clock-pin slew 62.8 ps at TT, three pins), open: slack (setup -8.8 ps at SS); T12V: FAIL, 26 pass, failed: record, open: slack, clocks, electrical (run with `--record` on T13) | runs T13, T12V |
| Whole `signoff run`, resolve | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks pass, setup +3.2 ps, hold +2.1 ps, power 82.6 mW (run with `--record`, signed again into the default folder in the sixth pass) | run F5E, flow 6277a6e |
| Global routing overflow | 0 | mac_bank 0 (F6), resolve 0 (F5E); evpn_top 0 (T10, and the ECO rounds' routes) | runs F6, F5E, T10, T13 |
| Router violations | 0 | mac_bank 0 (F6, and F6H's hold ECO), resolve 0 (F5E); evpn_top 0 (T13: 1,018 after the first pass of its ECO route, then 92, 59, 0), every net wired | runs F6, F6H, F5E, T13 |
| Descriptors per cycle, sustained | at least 0.99 | 1.0 | `signoff run`, F5E |
| Descriptor to result without conflicts | at most 16 cycles | 16 (15 without an SA/DA bank clash) | `signoff run`, F5E |
| Line and branch coverage | at least 90 % | 100 % lines and branches, mac_bank and resolve | `signoff run`, F5E |
| Mutants | 85 % of 30, 70 % of 20 in control | mac_bank 28 of 30 and 20 of 20; resolve 29 of 30 and 20 of 20 | `signoff run`, F5E |
| Cells, mac_bank | 22,000 planned | 21,838 synthesized, 24,787 routed | run F6H |
| Cells, resolve | 19,000 planned | 18,876 synthesized, 20,754 routed | run F5E |
| Cells, evpn_top | 12,000 planned | 34,854 synthesized | run T10 |
| SRAMs | 41 in the brief | 33 (6 ways per bank) | specification 9.2 |
| SLVT share | at most 28 %, 20 % planned for the base | mac_bank 26.54 % (F6H), resolve 21.33 % (F5E), evpn_top 12.21 % (T13, 47,085 cells), all routed | `scripts/checks/slvt_share.py` |
| Starting utilization | mac_bank 52 %, resolve 54 % | 30 %, 35 % | specification 9.3 |
| Top channels | at most 12 um | 10.872 um widest, holding no rows | `scripts/checks/channels.py` on the T10 floorplan |
| Scan chains flushed | every chain | all 12 through the routed T13 top with F6H and F5E (9,884 shift cycles); mac_bank and resolve alone | `make scan-sim`, T13, F6H, F5E |
| No control output unknown after reset, four-state | all ten | pass on the routed T13 with F6H and F5E | `make xcheck` |
| Static IR drop per rail | 3 %: 2 % top, 1 % each partition | mac_bank 0.20 % VDD, 0.28 % VSS (F6H); resolve 0.28 %, 0.20 % (F5E); top 1.69 % VDD, 1.94 % VSS (T10); sum at most 2.215 % (VSS through mac_bank) | `signoff run` (F6H, F5E, T10), `scripts/checks/ir_sum.py` |
| Die | derived from the utilizations | top 480.114 x 312.66 um, mac_bank 81.432 x 255.42 um, resolve 63.882 x 256.5 um | specification 9.3 |

Open:

* The top is not signed off. On T13 sign-off reads setup -8.8 ps at SS
  in func mode (`u_hash.slot_valid` through the dispatch stage's select
  logic into `u_intake`; no faster cell left on the path, and two
  placement buffers on it were taken out in run T13H, which was stopped
  before its route was written) and clock-pin slew 62.8 ps against 60 at
  TT at three pins of one reorder-buffer leaf (resized to BUFx24 in T13;
  60.9 ps on T12V); its open items stand in `signoff/pending` with their
  figures. `mac_bank` (F6H) and `resolve` (F5E) are signed off on layouts
  of older flows than HEAD's (dd4e6e1 with 2bfe4b4's closing steps, and
  6277a6e); HEAD's `make` would build both again, which was not run.
* Flat timing misses setup by 42.9 ps at SS from the reorder buffer's
  `hd_data` into `resolve`'s aliasing-group SRAMs, a path that the top's
  sign-off times against `resolve`'s view and passes; T13's resizes of the
  slowest drivers took it from -77.4 ps, and the bits left are not slow at
  the top's pins: `resolve`'s input budget for these pins is the mend.
* The top's ECO rounds name cells of earlier layouts (`wire12058` of T10
  in the first, T12V's cells in the second, which HEAD's `make` chain does
  not run): a top built again from synthesis needs its own survey.
* About 200 partition input pins read over 120 ps of slew at SS (up to
  about 300 ps on the dispatch stage's `req_data` into the banks), which
  sign-off's electrical check does not count; T13 mended the worst on
  `hd_data` and the age inputs and left the `req_data` drivers, through
  which flat timing's worst FF hold runs.
* The starting utilizations of 30 % and 35 % miss the planned 52 % and 54 %:
  at those values no layout routed globally on M2 to M5
  (`runs/first_routing.rst`).
* `BANK_WAYS` is 6, set by the plan's rule from the placed bank counts. The
  design holds 6,144 MAC entries per engine and 33 SRAMs, not 8,192 and 41.
* The top's own logic is about 35,000 cells against 12,000 planned, because
  of the flip-flops of the notification queue and the reorder buffer.
* SLVT is over the plan's 20 % for the base in both partitions (28 % cap met).
* The top's runs T5 to T13 were run stage by stage through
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
| `make test` | the CI checks (`scripts/ci.sh`): model unit tests, lint, `signoff run --only lock,design,bench,mutants,coverage`, `mac_bank` through global placement with the floorplan check, and `signoff run --early` on `mac_bank` placed, `resolve` synthesized and `evpn_top` synthesized with black-box partitions |
| `make final-LEVEL` | one level from synthesis to GDS, netlist and SPEF (`build/LEVEL/final.*`) |
| `make views-LEVEL` | abstract LEF and one timing model a corner of a partition, from its routed database |
| `make signoff` | every level rebuilt to GDS, a whole `signoff run` of each, then the own checks |
| `make own-checks` | `checks` (SLVT, utilization, channels, IR sum), `flat-timing`, `clock-report`, `scan-sim`, `xcheck` |
| `make model` | Murphi models (outside CI) |
