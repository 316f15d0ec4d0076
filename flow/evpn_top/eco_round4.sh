# Fourth routed ECO round of the top (flow/lib/eco_round.sh): the edits of
# hand-run stage T14B (runs/scripts/run_t14.sh on T14's final database,
# environment in runs/scripts/t14b_env.sh): one more repair buffer out of the
# slot_valid-to-intake setup paths (rebuffer12086, a BUFx6f behind another)
# and rebuffer12114, a BUFx2 on the same paths, to BUFx4f.
EVPN_ECO_HOLD_RESIZE='rebuffer12114=BUFx4f_ASAP7_75t_SL'
EVPN_ECO_HOLD_BYPASS='rebuffer12086'
EVPN_ECO_HOLD_ACCEPT=20
