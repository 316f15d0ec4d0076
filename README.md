# Cotopaxi-EVPN

Cotopaxi-EVPN is the EVPN multihoming and MAC-mobility lookup engine of one
packet pipe of a carrier edge router. It takes one frame descriptor per core
clock, looks up source and destination MAC in four MAC banks, learns and moves
local MACs under the EVPN sequence-number rules, resolves the destination
through the ES, BD and aliasing-group tables with designated-forwarder and
split-horizon filtering, and returns one result per descriptor in order. It is
built in ASAP7 as three hardened levels: `evpn_top`, `mac_bank` (placed four
times) and `resolve`.

![evpn_top routed, T12S](runs/img/evpn_top_routed.png)

## Status

Seventh pass, after RTL freeze. **`mac_bank` and `resolve` are signed
off**: each had SIGNOFF PASS from a whole `signoff run --record` (27 checks
pass each; records in `runs/signoff.csv`), `mac_bank` on its F6H layout,
`resolve` on F5E (sixth pass). **The top is not signed off.**

The top's newest layout is T12S: T10's routed and filled database with a
routed ECO (`runs/seventh_pass.rst`), made by `runs/scripts/run_t12.sh`
and `runs/scripts/run_t12s.sh` on the flow of commit 540e2ac and after:

* the register trunk under `wire12058` split: its 16 intake leaves in four
  groups, each under a new BUFx16f, behind four BUFx16f in series, so that
  cell delay stands in for the 152 um of clock wire taken out; read with
  its new nets as ideal wires (below), the intake leaves went from 47 ps
  after the port registers' mean at FF to within 28 ps of it
  (`flow/lib/eco_clock.tcl`);
* the reorder-buffer clock leaf over the clock-pin slew bound split, and
  the BUFx2 behind the 396.3 ps slew of T10 swapped for a BUFx12f;
* 443 hold buffers at 276 pins, counted at FF alone and at SS alone (the
  hold checks between `core_clk` and `ctl_clk` are timed right only with
  one corner loaded), each at the pin of its path nearest the endpoint
  with 100 ps of setup slack at SS (`flow/lib/eco_hold.tcl`);
* 22 threshold-voltage swaps on the SS setup misses (`flow/lib/eco_vt.tcl`).

Its detailed route left 0 violations on the nets it was given. Read one
corner a session on its
final database and SPEF (`runs/scripts/diag/routed_elec.tcl`): setup -10.3
ps at SS (T10: -18.1), hold -2.5 ps at FF (T10: -60.9) and -3.9 ps at TT,
slew 330.8 ps against 320 at two driver outputs at SS. T12S's sign-off run
(`signoff run --only`, every layout and timing check but DRC, and none of
the RTL-only checks bench, coverage, mutants and rtl, which T10's whole run
passed on the same RTL) was stopped after 12 of its checks: design, size,
placement, structure, grid, equiv, corners, crossings and macros pass,
electrical and slack open (hold passed at every corner, setup -10.3 ps at
SS), and **parasitics failed: nine clock nets that the clock ECO made (its
trunk and leaf nets) have no wires**. The ECO's edit step routes only the
nets that its own session changes; runs T12T and T12U took the nine up
(as clock nets, then as signal nets before the incremental global route)
and their detailed routes ended clean, yet the nine still had no wires.
A plain global route on T12U's database (T12V) then routed exactly those
nine and no other: the edit step's incremental global route had never
taken them up, and the step now adds a plain global route when it takes
up the clock ECO's nets (not yet run within the step). T12V's detailed route had 50 violations after its first pass and was
still running when this pass landed; its result is not known. **T12S
has opens; the top's last complete layout is T10**, whose whole sign-off
run (sixth pass) stands.

Two ECO runs before it stopped in detailed routing with nothing written:
T11 (the same ECO without the trunk split, 1,574 hold buffers) and T12
(T12S's ECO), each after about an hour with DRT-1231 at the same pin of
T10's layout (`u_intake.word[135]/SE`, on no changed net). T12S destroys
that cell's nets before routing; the hold ECO now also routes again with
the nets of any such pin's cell destroyed.

Figures come from the runs named below (`runs/index.rst`,
`runs/seventh_pass.rst`, `runs/sixth_pass.rst`, `runs/fifth_pass.rst`).
F6 ran on the flow of commit dd4e6e1, F6H's closing steps on 2bfe4b4, F5E
on 6277a6e, T10 on the flow of its commits (fifth pass) with its final
stage by `runs/scripts/run_top10_route.sh`, T12S as above; hand-run stages
are kept in `runs/scripts`. The flow at HEAD holds every fix found since,
the top's routed ECO included (`ECO_TOP_LEVELS` in `flow/flow.mk`, whose
clock ECO nets its edit step does not yet get routed), so
`make` rebuilds every level (from synthesis, since the stage stamps
changed); that rebuild was not run, and on a tree built again the trunk
split finds no `wire12058` and warns. The bench, mutant and coverage
figures are from the partitions' and T10's whole runs (signoff 1.6d).
`make test` passed in a fresh clone with an empty HOME at commit 46a2e73
(10 steps); the later commits touch the top's final-stage ECO scripts,
which CI does not run, the records and this README.

| Target | Required | Measured | Source |
|---|---|---|---|
| mac_bank setup WNS at SS after routing, 0.933 ns | 0 (met) | +0.7 ps (met) | run F6H, `signoff run` |
| resolve setup WNS at SS after routing | 0 (met) | met | run F5E, `signoff run` |
| Hold WNS after routing | 0 (met) | mac_bank +3.9 ps at FF (F6H); resolve +2.1 ps (F5E) | runs F6H, F5E, `signoff run` |
| evpn_top setup and hold | met | T12S (nine ECO clock nets unrouted, read as ideal), sign-off: setup -10.3 ps at SS (`u_hash.slot_valid` into `u_intake.word[151]`), hold met at every corner; T10 routed, sign-off: setup -18.1 ps at SS, hold -60.9 ps at FF (`u_install_fifo` into `u_intake.word[33]`), -26.1 ps at SS in shift (AXI inputs) | runs T12T, T10, `signoff run` |
| Flat timing across the hierarchy | met in every mode and corner | T12S with F6H and F5E (its nine trunk and leaf nets then unrouted, read as unannotated): func SS -77.4 ps setup (TNS -0.72 ns, `u_rob/hd_data` into `resolve`'s aliasing-group SRAM), +20.1 ps hold; func FF +1.2 ps hold; shift and capture +1.7 ps hold at SS, +1.2 ps at FF; T10: func FF hold -60.9 ps | `scripts/timing/timing.py flat` (`runs/scripts/flat_t12.sh`), runs T12S, F6H, F5E |
| Whole `signoff run`, mac_bank | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks pass, setup +0.7 ps, hold +3.9 ps, IR 0.20 % / 0.28 %, power 70.3 mW (run with `--record`) | run F6H |
| Whole `signoff run`, evpn_top | SIGNOFF PASS | not run on T12S (stopped run without DRC: 9 pass, slack and electrical open, parasitics failed on nine unrouted ECO clock nets); T10: FAIL, 26 checks pass (LVS, DRC, IR, routing, grid, macros, levels, equiv, bench, gatesim, mutants, coverage, power 381.7 mW among them), open: slack, clocks, electrical, failed: record (a stale pending row, since removed) | runs T12T, T10 |
| Whole `signoff run`, resolve | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks pass, setup +3.2 ps, hold +2.1 ps, power 82.6 mW (run with `--record`, signed again into the default folder in the sixth pass) | run F5E, flow 6277a6e |
| Global routing overflow | 0 | mac_bank 0 (F6), resolve 0 (F5E); evpn_top 0 (T10) | runs F6, F5E, T10 |
| Router violations | 0 | mac_bank 0 (F6, and F6H's hold ECO), resolve 0 (F5E); evpn_top 0 (T10; T12S, T12T and T12U, whose nine ECO clock nets the router was never given) | runs F6, F6H, F5E, T10, T12S, T12T |
| Descriptors per cycle, sustained | at least 0.99 | 1.0 | `signoff run`, F5E |
| Descriptor to result without conflicts | at most 16 cycles | 16 (15 without an SA/DA bank clash) | `signoff run`, F5E |
| Line and branch coverage | at least 90 % | 100 % lines and branches, mac_bank and resolve | `signoff run`, F5E |
| Mutants | 85 % of 30, 70 % of 20 in control | mac_bank 28 of 30 and 20 of 20; resolve 29 of 30 and 20 of 20 | `signoff run`, F5E |
| Cells, mac_bank | 22,000 planned | 21,838 synthesized, 24,787 routed | run F6H |
| Cells, resolve | 19,000 planned | 18,876 synthesized, 20,754 routed | run F5E |
| Cells, evpn_top | 12,000 planned | 34,854 synthesized | run T10 |
| SRAMs | 41 in the brief | 33 (6 ways per bank) | specification 9.2 |
| SLVT share | at most 28 %, 20 % planned for the base | mac_bank 26.54 % (F6H), resolve 21.33 % (F5E), evpn_top 12.26 % (T12S, 46,896 cells), all routed | `scripts/checks/slvt_share.py` |
| Starting utilization | mac_bank 52 %, resolve 54 % | 30 %, 35 % | specification 9.3 |
| Top channels | at most 12 um | 10.872 um widest, holding no rows | `scripts/checks/channels.py` on the T10 floorplan |
| Scan chains flushed | every chain | all 12 through the routed T12S top with F6H and F5E (9,884 shift cycles); mac_bank and resolve alone | `make scan-sim`, T12S, F6H, F5E |
| No control output unknown after reset, four-state | all ten | pass on the routed T12S with F6H and F5E | `make xcheck` |
| Static IR drop per rail | 3 %: 2 % top, 1 % each partition | mac_bank 0.20 % VDD, 0.28 % VSS (F6H); resolve 0.28 %, 0.20 % (F5E); top 1.69 % VDD, 1.94 % VSS (T10); sum at most 2.215 % (VSS through mac_bank) | `signoff run` (F6H, F5E, T10), `scripts/checks/ir_sum.py` |
| Die | derived from the utilizations | top 480.114 x 312.66 um, mac_bank 81.432 x 255.42 um, resolve 63.882 x 256.5 um | specification 9.3 |

Open:

* The top is not signed off; its open items stand in `signoff/pending`
  with their figures. `mac_bank` (F6H) and `resolve` (F5E) are signed off
  on layouts of older flows than HEAD's (dd4e6e1 with 2bfe4b4's closing
  steps, and 6277a6e); HEAD's `make` would build both again, which was not
  run.
* T12S, the top's ECO on T10, has nine clock nets without wires (the
  trunk split and the reorder-buffer leaf split); two further routes did
  not give them wires. Until they are routed the top's layout is T10, with
  its open items: setup -18.1 ps at SS, hold -60.9 ps at FF between the
  two clocks (the intake leaves 47 ps late on a 152 um trunk net), port
  skew 56.8 and 68.6 ps at TT and FF, clock-pin slew 75.5 ps at TT, slew
  396.3 ps at two loads (`runs/sixth_pass.rst`). On T12S sign-off read
  setup -10.3 ps at SS and hold met, with those nets ideal; slew 330.8 ps
  against 320 at two driver outputs remains.
* The top's own ECO is a list of names of T10's tree (`wire12058`) and one
  cell of T10's layout (`u_intake.word[135]`, whose SE pin lost its access
  point twice in an ECO route): a top built again from synthesis needs its
  own trunk survey, and the ECO then warns that the name is missing.
* Flat timing misses setup by 77.4 ps at SS from `u_rob/hd_data` into
  `resolve`'s aliasing-group SRAM, a path that the top's sign-off times
  against `resolve`'s view and passes.
* Port skew: three clock leaves behind the dispatch stage's taps stand
  about 49 ps before the mean of the port registers at every corner by the
  project's own reading (bound 46.65 ps); the ECO did not touch them.
* Partition pins read slews up to 537.4 ps at SS on T10
  (`u_bank3/age_window[1]`), which sign-off's electrical check does not
  count; they were left.
* The starting utilizations of 30 % and 35 % miss the planned 52 % and 54 %:
  at those values no layout routed globally on M2 to M5
  (`runs/first_routing.rst`).
* `BANK_WAYS` is 6, set by the plan's rule from the placed bank counts. The
  design holds 6,144 MAC entries per engine and 33 SRAMs, not 8,192 and 41.
* The top's own logic is about 35,000 cells against 12,000 planned, because
  of the flip-flops of the notification queue and the reorder buffer.
* SLVT is over the plan's 20 % for the base in both partitions (28 % cap met).
* The top's runs T5 to T12T were run stage by stage through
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
