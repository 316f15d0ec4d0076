# Environment of run T14 (runs/scripts/run_t14.sh), as it ran: source this,
# then run the script. Chosen by slack-step trials on T13's final database
# (SS, mixed parasitics): the bypasses and resizes alone read -3.9 ps, then
# +6.6 ps with rebuffer17385, place6841 and _2738_ added; moving
# slot_valid's clock pin up (T14_CLOCK_MOVE) was left out, since the net
# above its leaf reads 133 to 177 ps of slew at TT at its leaf inputs.
# The last seven resizes are the top's drivers on the hd_data paths that
# flat timing of T13 reads 31 to 43 ps short at SS (runs/scripts/flat_t13.sh):
# hd_data[24]'s register drives 17 fF at 222 ps of slew, and BUFx2 and
# BUFx3 placement buffers drive 20 to 32 fF toward resolve's inputs.
export T14_BYPASS='place6844 place6836 place6832 u_dispatch/place6884 rebuffer12268 place6841'
export T14_RESIZE='_2260_=AND3x2_ASAP7_75t_SL rebuffer17385=BUFx6f_ASAP7_75t_SL _2738_=AO21x2_ASAP7_75t_SL u_rob/_14719_=INVx4_ASAP7_75t_SL place8267=BUFx6f_ASAP7_75t_L u_rob/_14721_=INVx4_ASAP7_75t_R place8265=BUFx12f_ASAP7_75t_L u_rob/hd_data\[24\]$_DFF_P_=SDFHx2_ASAP7_75t_L u_rob/_14715_=INVx6_ASAP7_75t_SL place8272=BUFx6f_ASAP7_75t_SL'
export T14_CLOCK_SPLIT='clkbuf_1_0__f_u_rob\/g_entry\[29\].u_da_info.gated_clk:BUFx16f_ASAP7_75t_L:7 clkbuf_1_0_0_u_rob\/g_entry\[27\].u_da_info.gated_clk:BUFx16f_ASAP7_75t_L:7'
export T14_CLOCK_MOVE=''
export T14_ACCEPT=20
export T14_THREADS=12
