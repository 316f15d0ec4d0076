# Environment of run T13 (runs/scripts/run_t13.sh), as it ran: source this,
# then run the script. The slack and count steps ran with the lines down to
# T13_ACCEPT; the last line (the reorder-buffer leaf to BUFx24) was added
# for the edit step alone, which ran with T13_FROM=edit on the counts
# already written (runs/eighth_pass.rst).
export T13_RESIZE='u_rob/_14725_=INVx6_ASAP7_75t_R u_dispatch/_3829_=INVx2_ASAP7_75t_R place8698=BUFx8_ASAP7_75t_L place8705=BUFx8_ASAP7_75t_R place8703=BUFx8_ASAP7_75t_R place8700=BUFx6f_ASAP7_75t_L place8699=BUFx4f_ASAP7_75t_L place8261=BUFx6f_ASAP7_75t_L place8273=BUFx6f_ASAP7_75t_L place8264=BUFx6f_ASAP7_75t_L place8263=BUFx6f_ASAP7_75t_L place8269=BUFx6f_ASAP7_75t_R u_rob/_14723_=INVx4_ASAP7_75t_R u_rob/_17972_=INVx3_ASAP7_75t_R u_rob/_14713_=INVx4_ASAP7_75t_R u_rob/_14735_=INVx4_ASAP7_75t_R u_rob/_14712_=INVx4_ASAP7_75t_R u_rob/_14743_=INVx3_ASAP7_75t_R'
export T13_CLOCK_DELAY='clkbuf_leaf_19_clk_regs:BUFx16f_ASAP7_75t_L:1 clkbuf_leaf_80_clk_regs:BUFx16f_ASAP7_75t_L:1 clkbuf_leaf_81_clk_regs:BUFx16f_ASAP7_75t_L:1'
export T13_CLOCK_BYPASS='eco_trunk_delay_4 eco_trunk_delay_2'
export T13_ACCEPT=20
export T13_RESIZE="$T13_RESIZE "'clkbuf_1_0__f_u_rob\/g_entry\[29\].u_da_info.gated_clk=BUFx24_ASAP7_75t_L'
