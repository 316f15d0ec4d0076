# Environment of run T14B (runs/scripts/run_t14.sh on T14's final database),
# as it ran: source this, then run the script. T14's final database read
# setup -1.3 ps at SS in its Vt step (TNS -3.9 ps, u_intake.skid_data[69],
# [30], [159], all from u_hash.slot_valid through rebuffer17385 and
# rebuffer12086, two BUFx6f in series). Slack-step trial t14ba on T14's final
# database (SS, mixed parasitics) with rebuffer12086 out and rebuffer12114
# (BUFx2 on the same paths) to BUFx4f: setup +0.8 ps at
# u_notify/array_count[4] (from the ntf_ready input through hold buffers,
# unchanged by these edits), the intake paths off the list of the worst.
export T14_SOURCE=/work/main/build/evpn_top/results/asap7/evpn_top/t14
export T14_VARIANT=t14b
export T14_BYPASS='rebuffer12086'
export T14_RESIZE='rebuffer12114=BUFx4f_ASAP7_75t_SL'
export T14_CLOCK_SPLIT=''
export T14_CLOCK_MOVE=''
export T14_ACCEPT=20
export T14_THREADS=14
