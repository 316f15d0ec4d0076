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

`diag/` holds the diagnostic OpenROAD scripts whose readings the records
quote, run through the flow's `make run RUN_SCRIPT=...` on a level's
database: `hold_diag.tcl` (hold misses by clock pair and pin at the fast
corner, T8), `leaf_diag.tcl` (register leaf arrivals, T8), `leaf_test.tcl`
(tree_trim::balance_leaves offline on T8's tree), `setup_diag.tcl` (setup
misses by start and end group, T9), `tie_count.tcl` (tie cells and their
largest load count per stage database, F5 mac_bank).
