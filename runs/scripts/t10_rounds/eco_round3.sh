# Third routed ECO round of the top (flow/lib/eco_round.sh): the edits of
# hand-run stage T14 (runs/scripts/run_t14.sh, environment in
# runs/scripts/t14_env.sh), chosen from T13's whole sign-off run and flat
# timing: placement and repair buffers taken out of the last setup paths
# (u_hash.slot_valid through the dispatch select logic into u_intake), the
# gates that then drive their loads resized, the top's drivers on the
# hd_data paths into resolve resized, and the two reorder-buffer leaves
# whose far clock pins read 62.8 and 58.8 ps of clock slew at TT parted.
# The layout that these edits were named on: T13's final database
# (flow/lib/layout_print.tcl); flow/lib/eco_round.sh leaves the round out
# on any other.
ROUND_LAYOUT_PRINT=5f3f0b5e2a057090c265e2534e16a5b30f19328b119af01334e5e42db3551ded
EVPN_ECO_HOLD_RESIZE='_2260_=AND3x2_ASAP7_75t_SL rebuffer17385=BUFx6f_ASAP7_75t_SL _2738_=AO21x2_ASAP7_75t_SL u_rob/_14719_=INVx4_ASAP7_75t_SL place8267=BUFx6f_ASAP7_75t_L u_rob/_14721_=INVx4_ASAP7_75t_R place8265=BUFx12f_ASAP7_75t_L u_rob/hd_data\[24\]$_DFF_P_=SDFHx2_ASAP7_75t_L u_rob/_14715_=INVx6_ASAP7_75t_SL place8272=BUFx6f_ASAP7_75t_SL'
EVPN_ECO_HOLD_BYPASS='place6844 place6836 place6832 u_dispatch/place6884 rebuffer12268 place6841'
EVPN_ECO_HOLD_CLOCK_SPLIT='clkbuf_1_0__f_u_rob\/g_entry\[29\].u_da_info.gated_clk:BUFx16f_ASAP7_75t_L:7 clkbuf_1_0_0_u_rob\/g_entry\[27\].u_da_info.gated_clk:BUFx16f_ASAP7_75t_L:7'
EVPN_ECO_HOLD_ACCEPT=20
