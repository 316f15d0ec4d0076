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

This is the trial netlist: specification, models, RTL, testbench,
constraints and placement of every level at 1.071 GHz. Nothing is routed and
nothing is signed off. The figures below come from the runs named, at the
commit given in the closing line of this section.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 1.071 GHz (0.933 ns) | placed, see WNS | |
| mac_bank placed WNS at SS | within 5 % of the period (-47 ps) | -0.1 ps | P6 |
| resolve placed WNS at SS | within 5 % of the period | +10.8 ps | R3 |
| evpn_top placed WNS at SS | within 5 % of the period | -222.2 ps (res_ready unregistered) | T1 |
| Descriptors per cycle | at least 0.99 | 1.0000 | bench `test=workload` |
| Latency without conflicts | at most 16 cycles | 16 | bench `test=workload` |
| mac_bank cells | 22,000 planned | 22,365 placed at 6 ways | P6 |
| resolve cells | 19,000 planned | 19,054 placed | R3 |
| evpn_top cells | 12,000 planned | 33,736 placed | T1 |
| SLVT share | at most 28 % (20 % planned for the base) | 28.4 % mac_bank, 23.2 % resolve, 11.9 % top | P6, R3, T1 |
| Starting utilization | mac_bank 52 %, resolve 54 % | 52.2 %, 54.6 % | B5, R3 |
| Setup and hold in every mode and corner, IR drop, DRC, LVS | met | not run | |

Open items are listed in `signoff/pending`. The run table and the records of
each run that decided something are in `runs/`.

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
| `make test` | the CI checks (`scripts/ci.sh`): model unit tests, `signoff run --only lock,design,bench`, `mac_bank` through global placement with the floorplan check, and `signoff run --early` on every level |
| `make place-LEVEL` | synthesis, floorplan, power grid and placement of one level |
| `make views-LEVEL` | abstract LEF and timing models of a partition |
| `make model` | Murphi models (outside CI) |
| `make signoff-LEVEL` | a whole sign-off run of one level |
