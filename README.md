# Cotopaxi-EVPN

Cotopaxi-EVPN is the EVPN multihoming and MAC-mobility lookup engine of one
packet pipe of a carrier edge router. It takes one frame descriptor per core
clock, looks up source and destination MAC in four MAC banks, learns and moves
local MACs under the EVPN sequence-number rules, resolves the destination
through the ES, BD and aliasing-group tables with designated-forwarder and
split-horizon filtering, and returns one result per descriptor in order. It is
built in ASAP7 as three hardened levels: `evpn_top`, `mac_bank` (placed four
times) and `resolve`.

![mac_bank placed](runs/img/mac_bank_placed.png)

## Status

This is the trial netlist: specification, protocol and reference models,
RTL, testbench, constraints and placement of every level at 1.071 GHz.
Nothing is routed and nothing is signed off. The scan chains are not
stitched, no clock tree is built, and IR drop, DRC and LVS have not been run.
The figures below come from the runs named in `runs/index.rst`, made with
the flow of commit 8409e4a, and from sign-off's bench and mutant runs on the
RTL of commit 8409e4a with the bench of commit 144a0fd.

| Target | Required | Measured | Source |
|---|---|---|---|
| mac_bank placed setup WNS at SS, 0.933 ns | within 5 % of the period (-47 ps) | +34.2 ps | run B7 |
| resolve placed setup WNS at SS | within 5 % of the period | +2.0 ps | run R6 |
| evpn_top placed setup WNS at SS, func | within 5 % of the period | +15.7 ps | run T2 |
| Descriptors per cycle, sustained | at least 0.99 | 1.0 | bench `test=workload` |
| Descriptor to result without conflicts | at most 16 cycles | 16 (15 without an SA/DA bank clash) | bench `test=workload` |
| Bench runs | all pass | 12 of 12 | `signoff run --only bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | pass, 4 survivors | `signoff run --only mutants` |
| Cells, mac_bank | 22,000 planned | 22,350 placed at 6 ways | run B7 |
| Cells, resolve | 19,000 planned | 19,027 placed | run R6 |
| Cells, evpn_top | 12,000 planned | 33,470 placed | run T2 |
| SRAMs | 41 in the brief | 33 (6 ways per bank) | specification 9.2 |
| SLVT share | at most 28 %, 20 % planned for the base | 28.4 % mac_bank, 23.2 % resolve, 12.1 % top | runs B7, R6, T2 |
| Starting utilization | mac_bank 52 %, resolve 54 % | 51.7 %, 54.6 % | runs B6, R3 |
| Top channels | at most 12 um | 10.8 um | specification 9.3 |
| Setup and hold in every mode and corner, clock slew, IR drop, DRC, LVS | met | not run | |

Open:

* `BANK_WAYS` is 6, set by the plan's rule from the placed bank counts
  (22,435 cells at 6 ways against 24,970 at 8). The design therefore holds
  6,144 MAC entries per engine and 33 SRAMs, not 8,192 and 41.
* The top's own logic is 33,470 cells against 12,000 planned, because of the
  flip-flops of the notification queue and the reorder buffer.
* The bank's SLVT share of 28.4 % is over the 28 % cap, and both partitions
  are over the plan's 20 % for the base; synthesis maps 34.9 % of the bank's
  cells to SLVT.
* The top was placed with partition views from before the SRAM grid fix.
* Two mutants survive with no effect that the ports may show (`runs/mutants.rst`).
* Every check that needs a routed layout is listed in `signoff/pending`.

A dry run of `.ci/run` in a fresh clone of commit 8409e4a passed
all nine steps of that commit (`CI: 9 passed, 0 failed`; the lint step came
later) in about 43 minutes, most of it the
lane that places both partitions so that the top can be synthesized with
their views for the early sign-off run. That is over the 20-minute aim.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `evpn_pkg.sv` holds sizes and field positions |
| `tb/` | self-checking top-level testbench `evpn_tb` with its reference model |
| `model/` | Python reference model, vector generator, Murphi protocol models |
| `tests/` | unit tests of the reference model; `tests/cases/` generated vectors; `tests/models/` simulation models of the SRAMs |
| `constraints/` | SDC of each level, by clock and interface, modes `func`, `shift`, `capture` |
| `flow/` | Tcl flow library over OpenROAD-flow-scripts, per level: setup, floorplan, power grid |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off; only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in
`read_slang`, Verilator, Python 3 with pytest, and rumur for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI checks (`scripts/ci.sh`): model unit tests, `signoff run --only lock,design,bench,mutants`, `mac_bank` through global placement with the floorplan check, and `signoff run --early` on `mac_bank` placed and on `resolve` and `evpn_top` synthesized |
| `make place-LEVEL` | synthesis, floorplan, power grid and placement of one level |
| `make views-LEVEL` | abstract LEF and timing models of a partition |
| `make model` | Murphi models (outside CI) |
| `make signoff-LEVEL` | a whole sign-off run of one level |
