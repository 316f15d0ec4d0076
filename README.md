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

Fifth pass, after RTL freeze. **`resolve` is signed off**: its F5E layout
had SIGNOFF PASS from a whole `signoff run --record` (27 checks pass; record
in `runs/signoff.csv`). `mac_bank` and the top are not signed off.

The top had its first whole sign-off run, on T8's routed layout: SIGNOFF
FAIL, 20 checks pass (LVS, routing, grid, equivalence, bench, gate-level
simulation, mutants, coverage and power among them). Four of its failures
are mended in the flow or the configuration and not yet seen on a layout:
static IR drop (11.32 % VDD, 13.08 % VSS against 2 %, which came from the
analysis drawing each partition's current at the middle of its supply
straps; with current taps along the straps in the partitions' LEF, the same
analysis on T8 read 1.68 % and 1.93 %), DRC (V5 spacing at 164 sampled
markers, from two via kinds where the core grid's M5 ran over partition
edges; the partition obstructions now cover their outlines and T10's
floorplan has none), the partition LEF comparison, and two configuration
items (undecoded AXI address bits, the reset crossings in capture mode).
Slack, clock skew and slew at the ports, and slew at 2 pins stay open on
T8.

Run T10 of the top (wide interfaces in the northern two thirds of the west
edge, the control clock gate held at its enable pin, the new partition
LEFs, slow clock nets split after the tree, scan inputs over the scan
period) reached global routing with 0 overflow, setup -16.2 ps and hold
+1.4 ps (T9: -46.8 ps, +5.3 ps). Flat timing with the F5E partitions reads
func SS setup -70.3 ps and FF hold -5.6 ps, and hold -47.3 ps in the test
modes at the AXI inputs. T10 is not routed in detail.

`mac_bank` run F6 (`make final-mac_bank` on the flow of commit dd4e6e1,
from the floorplan, finished by `runs/scripts/run_f6_finish.sh` with the
timing ECO after the routed ECO) had a whole sign-off run: SIGNOFF OPEN,
26 checks pass, open only on hold (-11.9 ps at FF at 2 endpoints) and the
record; setup +0.7 ps, no slew miss (F5E: FAIL on slew, setup -27.3 ps).
A hold pass added to the timing ECO afterwards took the flow's hold figure
for F6 from -9.6 to -3.2 ps offline, without a sign-off run.

Figures come from the runs named below (`runs/index.rst`,
`runs/fifth_pass.rst`, `runs/fourth_pass.rst`). F5E ran on the flow of
commit 6277a6e, T8 on that of aafd19b; hand-run stages are kept in
`runs/scripts`. The flow at HEAD holds every fix found since, so `make`
rebuilds both partitions from their floorplans. The bench, mutant and
coverage figures are from the F5E sign-off runs and T8's whole run
(signoff 1.6d). `make test` passed in a fresh clone with an empty HOME at
commit 1535108 (10 steps); later commits touch the partitions' ECO
scripts, records and docs, which CI does not run.

| Target | Required | Measured | Source |
|---|---|---|---|
| mac_bank setup WNS at SS after routing, 0.933 ns | 0 (met) | +0.7 ps (met) | run F6, `signoff run` |
| resolve setup WNS at SS after routing | 0 (met) | met | run F5E, `signoff run` |
| Hold WNS after routing | 0 (met) | mac_bank -11.9 ps at FF (2 endpoints, F6); resolve met (F5E) | runs F6, F5E, `signoff run` |
| evpn_top setup and hold | met | T8 routed, sign-off: setup -74.2 ps at SS, hold -78.2 ps at FF; T10 after global routing (flow, SS and FF together): setup -16.2 ps at 238 endpoints, hold +1.4 ps | runs T8, T10 |
| Flat timing across the hierarchy | met in every mode and corner | routed T8 with F5E: func SS -136.4 ps setup (TNS -26.3 ns) and -21.3 ps hold, func FF -65.7 ps hold (TNS -8.16 ns), shift and capture hold -27.1 ps SS and -65.7 ps FF; T10 at global routing with F5E: func SS -70.3 ps setup (TNS -2.35 ns), func FF -5.6 ps hold, shift and capture hold -47.3 ps SS and -21.5 ps FF | `scripts/timing/timing.py flat`, runs T8, T10, F5E |
| Whole `signoff run`, mac_bank | SIGNOFF PASS | OPEN: slack (hold above), record; 26 checks pass, among them LVS, routing, DRC, grid, electrical, clocks, bench, mutants, coverage, equiv, gatesim, IR, power (70.3 mW) | run F6 |
| Whole `signoff run`, evpn_top | SIGNOFF PASS | FAIL, 20 checks pass (LVS, routing, grid, equiv, bench, gatesim, mutants, coverage, power 377.9 mW among them); failed: structure, crossings, macros, levels; open: IR, DRC (V5 spacing, 164 sampled markers), slack, clocks, electrical, record | run T8 |
| Whole `signoff run`, resolve | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks pass, setup +3.2 ps, hold +2.1 ps, power 82.6 mW (run with `--record`; a first run failed only on three obsolete pending rows) | run F5E, flow 6277a6e |
| Global routing overflow | 0 | mac_bank 0 (F5E, F6), resolve 0 (F5E); evpn_top 0 (T8, T10) | runs F5E, F6, T8, T10 |
| Router violations | 0 | mac_bank 0 (F5E, F6 before its routed ECO), resolve 0 (F5E); evpn_top 0 (T8) | runs F5E, F6, T8 |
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
| Static IR drop per rail | 3 %: 2 % top, 1 % each partition | mac_bank 0.20 % VDD, 0.27 % VSS; resolve 0.28 %, 0.20 %; top 11.32 % VDD, 13.08 % VSS (T8), 1.68 % and 1.93 % with the supply taps in the partitions' LEF (signoff's IR script on T8, not a sign-off run); sum up to 13.36 % (VSS through mac_bank, T8) | `signoff run` (F5E, T8), `scripts/checks/ir_sum.py` |
| Die | derived from the utilizations | top 480.114 x 312.66 um, mac_bank 81.432 x 255.42 um, resolve 63.882 x 256.5 um | specification 9.3 |

Open:

* `mac_bank` and the top are not signed off; the open items stand in
  `signoff/pending` with their figures. `resolve` is signed off on the
  layout of commit 6277a6e's flow, not yet on HEAD's.
* `mac_bank` F6 misses hold by 11.9 ps at FF at two scan-input endpoints
  behind a clock leaf that the routed ECO split. The hold pass of the timing
  ECO reached -3.2 ps offline and has no sign-off run; F6R (design repair
  on the old routes) reads hold -8.2 ps in the flow and has no sign-off
  run.
* The top is routed only as T8. T10 needs detailed routing (T8's took
  4 h 21 min), then a whole sign-off run, DRC included.
* On T10 at global routing: port registers of `core_clk` are 14 over the
  46.65 ps skew bound (early `ntf_data` registers and one clock gate), 69
  clock pins over 60 ps at the slow corner, and the AXI inputs miss hold by
  up to 47.3 ps in the test modes, where no flow step repairs them.
* The top's IR drop with the supply taps is a diagnostic on T8 (1.68 % and
  1.93 %), not a sign-off figure.
* The starting utilizations of 30 % and 35 % miss the planned 52 % and 54 %:
  at those values no layout routed globally on M2 to M5
  (`runs/first_routing.rst`).
* `BANK_WAYS` is 6, set by the plan's rule from the placed bank counts. The
  design holds 6,144 MAC entries per engine and 33 SRAMs, not 8,192 and 41.
* The top's own logic is about 35,000 cells against 12,000 planned, because
  of the flip-flops of the notification queue and the reorder buffer.
* SLVT is over the plan's 20 % for the base in both partitions (28 % cap met).
* The top's runs T5 to T10 were run stage by stage through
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
