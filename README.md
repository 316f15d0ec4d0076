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

Second pass, after RTL freeze. Nothing is signed off. Both partitions were
routed again (run F3) with no global-routing overflow and no router
violations, and each had a whole `signoff run`: both fail only on their
supply straps on M6, against the M1 to M5 of the requirements, and stay
open on setup and clock-pin slew. The top (run T4) routed globally with no
overflow and is in detailed routing; it has no final database, GDS or
sign-off run yet. The RTL is frozen (specification, section 10).

The F3 and T4 layouts were made with the flow of commit 0156c44. Since
then the partitions' grid is back on M1 to M5, joined by M4 links through
the gaps between stacked SRAMs, leaf clusters are held to 40 um, and each
scan chain starts and ends at the north edge next to its ports; no layout
has been routed with those yet. Figures come from the runs named
below (`runs/index.rst`, `runs/second_pass.rst`); the bench, mutant and
coverage figures from commit 6de0c0c.

| Target | Required | Measured | Source |
|---|---|---|---|
| mac_bank setup WNS at SS after routing, 0.933 ns | 0 (met) | -53.2 ps, TNS -1.25 ns, 47 endpoints | run F3, `signoff run` |
| resolve setup WNS at SS after routing | 0 (met) | -21.2 ps, TNS -0.17 ns, 11 endpoints | run F3, `signoff run` |
| Hold WNS after routing | 0 (met) | mac_bank +1.7 ps, resolve +7.7 ps (flow, RCX, SS) | run F3, `judge_final` |
| evpn_top setup and hold | met | after global routing -306.9 ps setup (flow, two corners); worst paths `scan_out` and `ntf_ready` into a clock gate | run T4 |
| Flat timing across the hierarchy | met in every mode and corner | not run on T4; on T3 func SS -500.9 / -723.8 ps (setup / hold) | `scripts/timing/timing.py flat` |
| Whole `signoff run`, resolve | SIGNOFF PASS | FAIL: routing (supply on M6); open: setup -21.2 ps, clock-pin slew 99.3 ps (60); 22 checks pass, among them bench, mutants, coverage, equiv, rtl, gatesim, grid, IR, DRC, LVS, crossings, power (82.3 mW) | run F3 |
| Whole `signoff run`, mac_bank | SIGNOFF PASS | FAIL: routing (supply on M6); open: setup -53.2 ps, clock-pin slew 63.2 ps (60), pin slew 0.3233 ns (0.32) at 6 pins at FF; grid, IR, rtl, bench, coverage, equiv, gatesim, DRC, LVS, crossings pass | run F3 |
| Global routing overflow | 0 | mac_bank 0, resolve 0, evpn_top 0 | runs F3, T4 |
| Router violations | 0 | mac_bank 0, resolve 0; evpn_top 3,790 after four rounds, not finished | runs F3, T4 |
| Descriptors per cycle, sustained | at least 0.99 | 1.0 | `signoff run` |
| Descriptor to result without conflicts | at most 16 cycles | 16 (15 without an SA/DA bank clash) | `signoff run` |
| Line and branch coverage | at least 90 % | 100 % lines and branches, mac_bank and resolve | `signoff run --only bench,mutants,coverage` |
| Mutants | 85 % of 30, 70 % of 20 in control | mac_bank 28 of 30 and 20 of 20; resolve 29 of 30 and 20 of 20 | `signoff run --only bench,mutants,coverage` |
| Cells, mac_bank | 22,000 planned | 21,838 synthesized, 24,580 routed | run F3 |
| Cells, resolve | 19,000 planned | 18,876 synthesized, 20,453 routed | run F3 |
| Cells, evpn_top | 12,000 planned | 33,952 synthesized | run T4 |
| SRAMs | 41 in the brief | 33 (6 ways per bank) | specification 9.2 |
| SLVT share | at most 28 %, 20 % planned for the base | mac_bank 26.8 %, resolve 21.9 % routed | run F3, `judge_final` |
| Starting utilization | mac_bank 52 %, resolve 54 % | 30 %, 35 % | specification 9.3 |
| Top channels | at most 12 um | 10.872 um widest, holding no rows | `scripts/checks/channels.py` on the T4 floorplan |
| Scan chains flushed | every chain | last run on F2 and T3 (pass); not run on F3 and T4 | `make scan-sim-LEVEL` |
| No control output unknown after reset, four-state | all ten | last run on T3 (pass); not run on T4 | `make xcheck` |
| Die | derived from the utilizations | top 480.114 x 312.66 um, mac_bank 81.432 x 255.42 um, resolve 63.882 x 256.5 um | specification 9.3 |

Open:

* No level is signed off. Both partitions' whole runs fail on supply
  wiring above M5; their open items stand in `signoff/pending` with their
  figures. The flow's grid is on M5 again, but not routed yet.
* The top has no final database: its detailed routing converged slowly
  (3,790 violations after four rounds) and had not finished, so it has had
  no sign-off run, flat timing, IR sum or scan flush on this pass.
* Setup after routing misses by 53 ps in mac_bank (compare cost into the
  decide stage's old entry) and 21 ps in resolve; the ECO stage that the
  plan closes timing with is not written yet. The top's `scan_out` paths
  missed because each partition's southern chain ended far from its
  `scan_out` pin (the stitching now ends every chain at the north edge),
  and `ntf_ready` reaches a clock gate's enable with too little of the
  period left.
* The top inserted 7,444 hold buffers after its tree.
* The starting utilizations of 30 % and 35 % miss the planned 52 % and 54 %:
  at those values no layout routed globally on M2 to M5
  (`runs/first_routing.rst`).
* `BANK_WAYS` is 6, set by the plan's rule from the placed bank counts. The
  design holds 6,144 MAC entries per engine and 33 SRAMs, not 8,192 and 41.
* The top's own logic is about 34,000 cells against 12,000 planned, because
  of the flip-flops of the notification queue and the reorder buffer.
* SLVT is over the plan's 20 % for the base in both partitions (28 % cap met).
* Mutant survivors left: mac_bank 2 (one likely equivalent, one that no
  short test reached), resolve 1 (a reset that only shows while the top is
  in reset); the bench author's notes are in `runs/second_pass.rst`.
* The top's T4 stages were run one by one through OpenROAD-flow-scripts, on
  partition views from the clock-tree databases, so its stage stamps do
  not match; `make final-evpn_top` runs the top again from synthesis.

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
