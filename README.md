# Cotopaxi-EVPN

Cotopaxi-EVPN is the EVPN multihoming and MAC-mobility lookup engine of one
packet pipe of a carrier edge router. It takes one frame descriptor per core
clock, looks up source and destination MAC in four MAC banks, learns and moves
local MACs under the EVPN sequence-number rules, resolves the destination
through the ES, BD and aliasing-group tables with designated-forwarder and
split-horizon filtering, and returns one result per descriptor in order. It is
built in ASAP7 as three hardened levels: `evpn_top`, `mac_bank` (placed four
times) and `resolve`.

![evpn_top routed, T10](runs/img/evpn_top_routed.png)

## Status

Sixth pass, after RTL freeze. **`mac_bank` and `resolve` are signed
off**: each had SIGNOFF PASS from a whole `signoff run --record` (27 checks
pass each; records in `runs/signoff.csv`), `mac_bank` on its F6H layout,
`resolve` on F5E. The top is not signed off.

`mac_bank` F6H is F6 (`make final-mac_bank` on the flow of commit dd4e6e1,
finished by hand-run scripts) with the timing ECO's hold pass and the new
hold ECO (`flow/lib/eco_hold.tcl`: a buffer ahead of each endpoint short of
hold, only those nets routed again), run by `runs/scripts/run_f6h.sh` on the
flow of commit 2bfe4b4: 10 buffers, 0 routing violations; sign-off setup
+0.7 ps, hold +3.9 ps, IR 0.20 % / 0.28 %, power 70.3 mW. `resolve` F5E (flow
of commit 6277a6e) was signed again into the folder that the top's `levels`
check reads, with the same figures.

The top's run T10 was routed in detail (2 h 34 min on eight threads, 0
violations, 709,542 um) and had a whole sign-off run: SIGNOFF FAIL, 26 checks pass; its one failure
was a stale pending row (`record`, now removed), without which it would
have been SIGNOFF OPEN. The run's `--record` wrote T10's 16 figures to
`runs/signoff.csv` as well; those rows mark no sign-off.
The partition LEF fixes of the fifth pass hold on it: IR drop 1.69 % VDD and
1.94 % VSS against 2 % (T8: 11.32 % and 13.08 %), DRC (314 of 1,568 windows), `macros` and
`levels` pass, as do LVS, routing, grid, bench, mutants, coverage, gatesim
and power (381.7 mW). Open: slack (setup -18.1 ps at SS, hold -60.9 ps at FF),
clocks and electrical (slew up to 396.3 ps against 320 ps at 4 pins). The FF hold miss comes from the register tree's trunk: two clock
nets of 133 and 152 um behind the tree's balancing taps take 142 ps of wire
at FF, which global routing did not foresee (`runs/sixth_pass.rst`).

Figures come from the runs named below (`runs/index.rst`,
`runs/sixth_pass.rst`, `runs/fifth_pass.rst`, `runs/fourth_pass.rst`).
F6 ran on the flow of commit dd4e6e1, F6H's closing steps on 2bfe4b4, F5E
on 6277a6e, T10 on the flow of its commits (fifth pass) with its final
stage by `runs/scripts/run_top10_route.sh`; hand-run stages are kept in
`runs/scripts`. The flow at HEAD holds every fix found since, so `make`
rebuilds every level (from synthesis, since the stage stamps changed);
that rebuild was not run. The
bench, mutant and coverage figures are from the partitions' and T10's
whole runs (signoff 1.6d). `make test` passed in a fresh clone with an
empty HOME at commit e5ced9e (10 steps, 21 min); the commit after it
touches only this README.

| Target | Required | Measured | Source |
|---|---|---|---|
| mac_bank setup WNS at SS after routing, 0.933 ns | 0 (met) | +0.7 ps (met) | run F6H, `signoff run` |
| resolve setup WNS at SS after routing | 0 (met) | met | run F5E, `signoff run` |
| Hold WNS after routing | 0 (met) | mac_bank +3.9 ps at FF (F6H); resolve +2.1 ps (F5E) | runs F6H, F5E, `signoff run` |
| evpn_top setup and hold | met | T10 routed, sign-off: setup -18.1 ps at SS (`u_notify/land_turn[0]` into `g_array[16]`), hold -60.9 ps at FF (`u_install_fifo` into `u_intake.word[33]`, capture clock late on the register trunk), -26.1 ps at SS in shift (AXI inputs) | run T10, `signoff run` |
| Flat timing across the hierarchy | met in every mode and corner | routed T10 with F6H and F5E: func SS -77.4 ps setup (TNS -0.79 ns), +6.0 ps hold; func FF -60.9 ps hold (TNS -4.70 ns); shift and capture hold -30.0 ps SS (TNS -0.43 ns) and -60.9 ps FF (TNS -4.75 ns) | `scripts/timing/timing.py flat` (`runs/scripts/flat_t10r.sh`), runs T10, F6H, F5E |
| Whole `signoff run`, mac_bank | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks pass, setup +0.7 ps, hold +3.9 ps, IR 0.20 % / 0.28 %, power 70.3 mW (run with `--record`) | run F6H |
| Whole `signoff run`, evpn_top | SIGNOFF PASS | FAIL, 26 checks pass (LVS, DRC, IR, routing, grid, macros, levels, equiv, bench, gatesim, mutants, coverage, power 381.7 mW among them); open: slack, clocks, electrical; failed: record (a stale pending row, since removed) | run T10 |
| Whole `signoff run`, resolve | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks pass, setup +3.2 ps, hold +2.1 ps, power 82.6 mW (run with `--record`, signed again into the default folder in the sixth pass) | run F5E, flow 6277a6e |
| Global routing overflow | 0 | mac_bank 0 (F6), resolve 0 (F5E); evpn_top 0 (T10) | runs F6, F5E, T10 |
| Router violations | 0 | mac_bank 0 (F6, and F6H's hold ECO), resolve 0 (F5E); evpn_top 0 (T10) | runs F6, F6H, F5E, T10 |
| Descriptors per cycle, sustained | at least 0.99 | 1.0 | `signoff run`, F5E |
| Descriptor to result without conflicts | at most 16 cycles | 16 (15 without an SA/DA bank clash) | `signoff run`, F5E |
| Line and branch coverage | at least 90 % | 100 % lines and branches, mac_bank and resolve | `signoff run`, F5E |
| Mutants | 85 % of 30, 70 % of 20 in control | mac_bank 28 of 30 and 20 of 20; resolve 29 of 30 and 20 of 20 | `signoff run`, F5E |
| Cells, mac_bank | 22,000 planned | 21,838 synthesized, 24,787 routed | run F6H |
| Cells, resolve | 19,000 planned | 18,876 synthesized, 20,754 routed | run F5E |
| Cells, evpn_top | 12,000 planned | 34,854 synthesized | run T10 |
| SRAMs | 41 in the brief | 33 (6 ways per bank) | specification 9.2 |
| SLVT share | at most 28 %, 20 % planned for the base | mac_bank 26.54 % (F6H), resolve 21.33 % (F5E), evpn_top 12.34 % (T10), all routed | `scripts/checks/slvt_share.py` |
| Starting utilization | mac_bank 52 %, resolve 54 % | 30 %, 35 % | specification 9.3 |
| Top channels | at most 12 um | 10.872 um widest, holding no rows | `scripts/checks/channels.py` on the T10 floorplan |
| Scan chains flushed | every chain | all 12 through the routed T10 top with F6H and F5E; mac_bank and resolve alone | `make scan-sim`, T10, F6H, F5E |
| No control output unknown after reset, four-state | all ten | pass on the routed T10 with F6H and F5E | `make xcheck` |
| Static IR drop per rail | 3 %: 2 % top, 1 % each partition | mac_bank 0.20 % VDD, 0.28 % VSS (F6H); resolve 0.28 %, 0.20 % (F5E); top 1.69 % VDD, 1.94 % VSS (T10); sum at most 2.215 % (VSS through mac_bank) | `signoff run` (F6H, F5E, T10), `scripts/checks/ir_sum.py` |
| Die | derived from the utilizations | top 480.114 x 312.66 um, mac_bank 81.432 x 255.42 um, resolve 63.882 x 256.5 um | specification 9.3 |

Open:

* The top is not signed off; its open items stand in `signoff/pending`
  with their figures. `mac_bank` (F6H) and `resolve` (F5E) are signed off
  on layouts of older flows than HEAD's (dd4e6e1 with 2bfe4b4's closing
  steps, and 6277a6e); HEAD's `make` would build both again, which was not
  run.
* T10 misses hold by 60.9 ps at FF (ctl_clk into core_clk, 4.70 ns in all):
  the register tree's trunk has two clock nets of 133 and 152 um, with 142
  ps of wire at FF. The mend belongs to the tree (taps along the trunk or a
  trunk split), then routing again.
* T10 misses setup by 18.1 ps at SS at the top (77.4 ps flat, into
  `resolve`'s aliasing-group SRAM from `u_rob/hd_data`), and hold by up to
  30 ps at SS in the test modes at the AXI inputs, whose test-mode relation
  came into the flow SDC after T10 was placed.
* T10's clocks: port skew and clock-pin slew over their bounds (clock-pin slew 75.5 ps at TT at 10 pins against 60 ps; port skew 56.8 ps at TT and 68.6 ps at FF against 46.65 ps, `u_intake.word[81]` late).
* T10 has 4 pins over the 320 ps slew limit (396.3 ps worst): the top has
  no design repair after global routing. T10H (`runs/scripts/run_top10h.sh`,
  the hold ECO with a design repair at 20 %) mended two of the four and
  left the worst (396.1 ps on a BUFx6f net of 43 loads), which the repair
  on routed parasitics did not buffer; T10H has no sign-off run.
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
