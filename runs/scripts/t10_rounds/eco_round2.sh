# Second routed ECO round of the top (flow/lib/eco_round.sh): the edits of
# hand-run stage T13 (runs/scripts/run_t13.sh, environment in
# runs/scripts/t13_env.sh), chosen from T12V's whole sign-off run: the two
# slow drivers (slew over 320 ps), the slowest hd_data and age-input drivers
# toward resolve, one reorder-buffer leaf to BUFx24, two of the clock ECO's
# four trunk delay buffers taken out and one delay buffer ahead of three
# dispatch-tap leaves (port skew). In T13 the leaf's resize came after the
# counts; here it is in place from the slack step on.
# The layout that these edits were named on: T12V's final database
# (flow/lib/layout_print.tcl); flow/lib/eco_round.sh leaves the round out
# on any other.
ROUND_LAYOUT_PRINT=b78358aff69e20a5e634a1ba82c55a5ad4ff855e9734813eeaaeac1f20653b8e
EVPN_ECO_HOLD_RESIZE='u_rob/_14725_=INVx6_ASAP7_75t_R u_dispatch/_3829_=INVx2_ASAP7_75t_R place8698=BUFx8_ASAP7_75t_L place8705=BUFx8_ASAP7_75t_R place8703=BUFx8_ASAP7_75t_R place8700=BUFx6f_ASAP7_75t_L place8699=BUFx4f_ASAP7_75t_L place8261=BUFx6f_ASAP7_75t_L place8273=BUFx6f_ASAP7_75t_L place8264=BUFx6f_ASAP7_75t_L place8263=BUFx6f_ASAP7_75t_L place8269=BUFx6f_ASAP7_75t_R u_rob/_14723_=INVx4_ASAP7_75t_R u_rob/_17972_=INVx3_ASAP7_75t_R u_rob/_14713_=INVx4_ASAP7_75t_R u_rob/_14735_=INVx4_ASAP7_75t_R u_rob/_14712_=INVx4_ASAP7_75t_R u_rob/_14743_=INVx3_ASAP7_75t_R clkbuf_1_0__f_u_rob\/g_entry\[29\].u_da_info.gated_clk=BUFx24_ASAP7_75t_L'
EVPN_ECO_HOLD_CLOCK_DELAY='clkbuf_leaf_19_clk_regs:BUFx16f_ASAP7_75t_L:1 clkbuf_leaf_80_clk_regs:BUFx16f_ASAP7_75t_L:1 clkbuf_leaf_81_clk_regs:BUFx16f_ASAP7_75t_L:1'
EVPN_ECO_HOLD_CLOCK_BYPASS='eco_trunk_delay_4 eco_trunk_delay_2'
EVPN_ECO_HOLD_ACCEPT=20
