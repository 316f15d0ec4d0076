# Fourth routed ECO round of the top (flow/lib/eco_round.sh): the edits of
# hand-run stage T14B (runs/scripts/run_t14.sh on T14's final database,
# environment in runs/scripts/t14b_env.sh): one more repair buffer out of the
# slot_valid-to-intake setup paths (rebuffer12086, a BUFx6f behind another)
# and rebuffer12114, a BUFx2 on the same paths, to BUFx4f.
# The layout that these edits were named on: T14's final database
# (flow/lib/layout_print.tcl); flow/lib/eco_round.sh leaves the round out
# on any other.
ROUND_LAYOUT_PRINT=3b11b77ed38ce14b839eb9d04a2030554f3698a503cf82bd9502fe352e102716
EVPN_ECO_HOLD_RESIZE='rebuffer12114=BUFx4f_ASAP7_75t_SL'
EVPN_ECO_HOLD_BYPASS='rebuffer12086'
EVPN_ECO_HOLD_ACCEPT=20
# Then the Vt swaps of hand-run stage T14C (runs/scripts/run_t14c.sh), made
# by the round's flow/lib/eco_vt.tcl step: two of T14's hold buffers on the
# ntf_ready input path into u_notify/array_count[4], and two cells on the
# res_ready path into u_result's clock gate _2424_, to SLVT. The hold
# buffers' names are those that T14 gave them.
EVPN_ECO_VT_SWAPS='eco_hold_719=BUFx2_ASAP7_75t_SL eco_hold_663=BUFx2_ASAP7_75t_SL u_result/hold18007=BUFx2_ASAP7_75t_SL u_result/_2387_=OA21x2_ASAP7_75t_SL'
