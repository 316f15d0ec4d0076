# T10's named ECO rounds

These scripts ran in the top's final stage of `make` up to commit 01c2a6c,
each only on run T10's routed layout (its print, `flow/lib/layout_print.tcl`).
They name cells of that layout, so a top laid out again does not use them.

| File | Content |
|---|---|
| `eco_round.sh` | one routed ECO round on a final report: named edits, hold buffers, Vt swaps |
| `eco_round2.sh` | edits of run T13 |
| `eco_round3.sh` | edits of runs T14 and T14B |
| `eco_round4.sh` | Vt swaps of run T14C |

The trunk split of the first round (T10's buffer `wire12058`, with
`EVPN_ECO_TRUNK_DRIVERS`, `EVPN_ECO_TRUNK_PRINT`, `EVPN_ECO_TRUNK_GROUP 4`
and `EVPN_ECO_TRUNK_DELAY 4` in the top's configuration) left the build at
the same commit; `flow/lib/eco_clock.tcl` still carries the mechanism, which
is idle without named drivers.
