# Hand-run scripts

The shell scripts that ran the records' runs stage by stage, outside the
make flow, kept as they ran (with this machine's paths: the checkout at
/work/main, a second worktree at /work/t9 for run T9, build data under
/var/cache/evpn). They are records, not part of the flow: `make` rebuilds
each level through `flow/flow.mk`.

| Script | Run |
|---|---|
| `run_f5.sh` | a partition's final stage, views, picture and whole sign-off run (F5) |
| `run_f5e.sh` | the same after the routed ECO (F5E) |
| `run_top8.sh` | top run T8 from synthesis to global routing, variant t8 |
| `run_top8_route.sh` | T8's detailed routing and final stage from its global routing |
| `top8_finish.sh` | T8's GDS merged again with the partitions' final layouts, its files copied to build/evpn_top, its picture |
| `run_top9.sh` | top run T9 from synthesis to global routing, variant t9, on a copy of the F5 views |
| `run_f5e.sh`, `run_f6_finish.sh`, `run_f6r.sh`, `run_f6h.sh`, `f6h_finish.sh`, `views_resolve_f5e.sh` | partition runs F5E, F6, F6R and F6H, and resolve's views |
| `run_top10.sh`, `run_top10_cts.sh`, `run_top10_route.sh`, `top10_finish.sh` | top run T10 to global routing, its tree, its detailed routing and final stage, its files copied |
| `run_top10h.sh` | T10H: T10's final stage again with the hold ECO and its design repair |
| `flat_t10.sh`, `flat_t10r.sh`, `flat_t12.sh` | flat timing of T10 at global routing, T10 routed and T12 |
| `run_t11.sh` | T11: the top's routed ECO (clock ECO, slack, hold counts, edit and routing, swaps) on T10's filled database, then its final report and GDS; its detailed route stopped (DRT-1231) |
| `run_t12.sh`, `run_t12r.sh`, `run_t12s.sh` | T12: T11 with the trunk split behind cell delay (stopped, DRT-1231); T12R: T12's edit step again with the DRT-1231 retry (stopped by hand); T12S: the same with the DRT-1231 cell's nets destroyed first |
| `run_t12t.sh`, `run_t12u.sh` | T12T and T12U: T12S's nine unrouted ECO clock nets taken up again (as clock nets, then as signal nets); both left them without wires |
| `run_t12v.sh` | T12V: `diag/full_route_test.tcl` on T12U's filled database (a plain global route and a detailed route), then its final report and GDS |
| `run_t13.sh` | T13: the second routed ECO round on T12V (resizes, clock buffers taken out or added, hold counted with them in place, edit and routing, swaps), then its final report and GDS; the edits come from the environment (`T13_RESIZE`, `T13_CLOCK_BYPASS`, `T13_CLOCK_DELAY`, `T13_ACCEPT`; as run, in `t13_env.sh`) |
| `run_t13h.sh` | T13H: two placement buffers on T13's last setup path taken out (stopped in its route) |
| `run_t14.sh` | T14: the third routed ECO round on T13 (signal buffers taken out, resizes, two clock leaves parted, hold counted with them in place, edit and routing, swaps), then its final report and GDS; edits from `T14_BYPASS`, `T14_RESIZE`, `T14_CLOCK_SPLIT`, `T14_CLOCK_MOVE`, `T14_ACCEPT`, `T14_THREADS` (as run, in `t14_env.sh`) |
| `run_t14.sh` with `t14b_env.sh` | T14B: the same script on T14's final database (one buffer out, one resize) |
| `run_t14c.sh` | T14C: four named Vt swaps (`EVPN_ECO_VT_SWAPS`) on T14B's filled database, no new routing, then its final report and GDS |
| `leaf_slew_t13.sh` | `diag/leaf_slew.tcl` on T13 at TT: the two leaves that T14 parts, every clock pin over 45 ps, the net above `slot_valid`'s leaf |
| `run_tree_preview.sh` | top clock tree previews T17P to T20P: the tree step and global route on T15P's placement with `diag/tree_register.patch` applied in a scratch clone (twelfth pass) |
| `flat_t12v.sh`, `flat_t13.sh`, `flat_t14.sh` | flat timing of T12V, T13, and T14, T14B or T14C (the variant as its argument) |
| `p49_place.sh`, `p49_trial.sh`, `p49_cts.sh`, `p49b_cts.sh` | preview P49 (`mac_bank` views from the nineteenth pass's rebuild's tree database, `resolve`'s final views, the top from synthesis to placement), its tree step with `diag/clock_trial.tcl` in a work folder of its own, the tree step and fast-corner hold stage of 3dc783e, and P49B's with the post-tree steps of c7943c2 |
| `run_t28.sh` | T28: the top through `make`, one stage an argument (`place`, `cts`, `grt`, `drt`, `final`), with global routing run on its own before detailed routing as ORFS's `do-route` splits it |
| `t12_finish.sh` | a top variant's files (T12, T12S, T12V, T13, T14B, T14C) copied to build/evpn_top, its picture |

`diag/` holds the diagnostic OpenROAD scripts whose readings the records
quote (of the twentieth pass: `clock_trial.tcl`, the top's post-tree steps
with readings as a tree stage's POST_CTS_TCL; `tree_readings.tcl`, the same
readings on a database; `partition_trunk.tcl`; `arrival_groups.tcl`), run through the flow's `make run RUN_SCRIPT=...` on a level's
database: `hold_diag.tcl` (hold misses by clock pair and pin at the fast
corner, T8), `leaf_diag.tcl` (register leaf arrivals, T8), `leaf_test.tcl`
(tree_trim::balance_leaves offline on T8's tree), `setup_diag.tcl` (setup
misses by start and end group, T9), `tie_count.tcl` (tie cells and their
largest load count per stage database, F5 mac_bank), `routed_elec.tcl`
(slew and capacitance misses on a routed database, one corner),
`clock_stage.tcl` (one clock path with input pins), `def_net_length.py`
(routed length of named nets in a DEF, by layer), `trunk_survey.tcl`
(port registers of core_clk grouped by leaf clock buffer, with each leaf's
chain to the root, T10 and T11), `full_route_test.tcl` (a plain global
route and a detailed route on a routed database, with the nets of two or
more pins left without a wire before and after, T12V), `eco_candidates.tcl`
(partition input pins with slow slews and their drivers' slacks, and the
slacks at named leaves' registers, T12S and T12V), `leaf_slew.tcl`
(clock-pin slew of named leaves' loads, every clock pin over a bound, and
the pins of named nets, one corner, T13), `worst_paths.tcl` (worst setup and hold endpoints and paths, one corner, T14), `partition_clock.tcl` (a partition's worst clock-pin slew and its port registers' clock arrivals against their mean, one corner, F7 and F8), `eco_survey.tcl` (the resizer's setup resizes on a routed top, written as a round file, T10M), `tree_paths.tcl` (one setup and one hold path with their clocks expanded, the worst setup endpoints and the register leaves' spread, T17P to T19P). `tree_register.patch` holds the tree changes of T17P to T20P, which are not in the flow.

Diagnostics of the thirteenth pass:

| Script | Use |
|---|---|
| `diag/module_worst.tcl` | the worst setup endpoint of each top module on T21P and T22P, ideal or propagated clocks (an ORFS `run` with `RUN_SCRIPT`, `CORNERS=slow`) |
| `diag/tree_shape.tcl` | the clock path of each gate, partition and register tree root of a top tree database |
| `diag/equal_rtl.sh` | `top_crc` and `top_pace` of HEAD against those of commit a4485ee in Icarus (`equal_crc_tb.sv`, `equal_pace_tb.sv`); `equal_rtl.sh 1` and `2` break the new modules to show the comparisons fail |

Scripts of the eighteenth pass (top previews on the partitions' clock-tree
views; build data under /var/cache/evpn, the top in scratch clones at
/work/top and /work/top2):

| Script | Use |
|---|---|
| `top_preview.sh` | views of the partitions' clock-tree databases, one corner a session, then the top from synthesis to its tree and the fast corner's hold stage: T26P (stopped in detailed placement) and T27P (with `EVPN_CTS_REPAIR=hold` in the environment) |
| `top_from_fp.sh` | T26P again from its floorplan; its tree step was stopped in its setup repair and run again by hand as `do-cts` with `EVPN_CTS_REPAIR=hold` |
| `top_cts_only.sh` | T27Q: the tree step again on T27P's placement with the flow's setup repair, then the fast corner's hold stage |
| `diag/cts_diag.tcl` | worst slacks and endpoints, one path of each kind in full, the partitions' clock pins and the spread of register clock arrivals (T26P, T27P) |
| `diag/ctl_spread.tcl` | register clock arrivals by top module and the worst hold path into `u_regs` (T26P) |
| `diag/start_summary.tcl` | failing setup endpoints grouped by startpoint (T27P, T27Q) |
| `diag/from_port.tcl`, `diag/clk_paths.tcl` | the worst paths from `desc_valid` and `ntf_ready`, one port path with its clocks expanded, the reset synchronizer's worst path (T27Q) |
| `diag/arr_check.tcl` | late clock arrivals at named pins as `tree_trim` and OpenSTA read them, one corner or two (T27Q) |
| `diag/reset_hold.tcl` | hold paths from the core reset synchronizer at FF alone, before the hold stage (T27Q) |
