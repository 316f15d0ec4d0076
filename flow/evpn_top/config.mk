# ----------------------------------------------------------------------------
# config.mk  Top-level flow settings
# ----------------------------------------------------------------------------

export DESIGN_NAME = evpn_top
SRAM_MASTERS       =

# ============================================================================
# Partitions
# ============================================================================

# Each partition comes in as its abstract LEF and one timing model a corner,
# written from its routed database.
VIEWS           = $(PROJECT_DIR)/build/mac_bank/views $(PROJECT_DIR)/build/resolve/views
BLOCK_LEFS      = $(foreach view,$(VIEWS),$(view)/$(notdir $(patsubst %/views,%,$(view))).lef)
SLOW_BLOCK_LIBS = $(foreach view,$(VIEWS),$(view)/$(notdir $(patsubst %/views,%,$(view)))_slow.lib)
FAST_BLOCK_LIBS = $(foreach view,$(VIEWS),$(view)/$(notdir $(patsubst %/views,%,$(view)))_fast.lib)
TYPICAL_BLOCK_LIBS = $(foreach view,$(VIEWS),$(view)/$(notdir $(patsubst %/views,%,$(view)))_typical.lib)

# Their layouts are merged into the top's GDS.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/mac_bank/final.gds $(PROJECT_DIR)/build/resolve/final.gds

include $(dir $(lastword $(MAKEFILE_LIST)))/../lib/common.mk

# ntf_data loads when ntf_ready arrives, 450 ps into the cycle by the port
# budget: as a gated register its gate's clock pin stood 250 ps ahead of the
# registers and the enable missed by 352 ps (run T4, after the tree). It
# keeps its enable multiplexer.
export SYNTH_SCRIPT = $(LEVEL_DIR)/synth.tcl
export EVPN_UNGATED = ntf_data

# Hold between core_clk and ctl_clk. With the slow and fast corners loaded
# together this OpenSTA takes the generated clock's source latency from the
# slow corner at both, so the flow mode of the SDC drops the hold checks
# between the two clocks (constraints/evpn_top.sdc), and flow/lib/hold_fast.tcl
# repairs them after the tree in a session with the fast corner alone. Run T5
# had the flow at the slow corner alone instead: hold_fast then had 1,709
# endpoints to repair (2,998 buffers) with no view of the slow corner's setup,
# and setup after global routing fell from -68.1 to -96.8 ps.
export EVPN_FAST_HOLD_TCL = $(FLOW_LIB)/hold_fast.tcl

# The core reset reaches the control domain's copy of it (core_up_ctl)
# through the late control tree, and on T27Q's tree that one load missed
# hold by 67.0 ps at FF. The repair mended it at the synchronizer's output,
# ahead of every core reset load, which then missed setup by up to 175.8 ps
# at 555 endpoints. Eight buffers of its own go ahead of that load first;
# on T27Q's tree the reset then left no setup miss.
export EVPN_HOLD_LOCAL       = core_up_ctl$$_DFF_P_/D
export EVPN_HOLD_LOCAL_CHAIN = 8

# Routed ECO of the final stage (flow/flow.mk, ECO_TOP_LEVELS). Run T10's
# whole sign-off run read clock-pin slew of 75.5 ps at the typical corner
# against 60 on one reorder-buffer leaf (79.5 ps at the slow corner), and
# 396.3 ps of slew against 320 at two loads of a BUFx2 in the dispatch
# stage: leaves over 66 ps at the slow corner are split, and loads over
# 320 ps get a strong driver (flow/lib/eco_clock.tcl). T10's trunk split and
# later rounds named cells of that layout and are kept outside the build
# (runs/scripts/t10_rounds).
# Hold buffers are counted at each corner alone, up to 16 a pin: T10's worst
# miss between the two clocks was -60.9 ps at the fast corner, where a BUFx2
# adds 5 to 6 ps, and eight rounds left it at -40.4 ps (run T11, first
# count). Each buffer stands at the pin nearest the endpoint with 100 ps of
# setup slack at the slow corner, read from a session of that corner alone,
# less 25 ps for each buffer placed there before: at the fast corner alone
# u_intake.word[66]/D had 326 ps against about 20 at the slow corner. With
# the sites at the most setup slack instead, one buffer a round mended one
# slot of the install queue's read multiplexer, and 16 rounds left -29.0 ps
# (run T11, second count).
export EVPN_ECO_CLOCK_TCL     = $(FLOW_LIB)/eco_clock.tcl
export EVPN_ECO_HOLD_TCL      = $(FLOW_LIB)/eco_hold.tcl
export EVPN_ECO_TCL           = $(FLOW_LIB)/eco_vt.tcl
export EVPN_ECO_CLOCK_SLEW    = 66
export EVPN_ECO_SIGNAL_SLEW   = 320
export EVPN_ECO_HOLD_CHAIN    = 16

# ============================================================================
# Sources
# ============================================================================

RTL_DIR = $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(RTL_DIR)/evpn_pkg.sv $(RTL_DIR)/evpn_top.sv $(wildcard $(RTL_DIR)/top_*.sv) \
                       $(RTL_DIR)/clock_gate.sv $(RTL_DIR)/reset_sync.sv

# ============================================================================
# Floorplan
# ============================================================================

# The outline is 2:1 with its long edge west. The south row holds resolve
# of 63.882 um and banks 2 and 3 of 115.56 um with two channels of 10.8 um,
# 316.602 um in all, and a west strip of at least 40 um holds the intake and
# output registers, so the core is 357.48 um wide (6,620 sites) and the die
# 359.64 um. Up: resolve of 256.5 um, a spine of 204.93 um for the
# dispatch, reorder buffer and notification queue, and banks 0 and 1 of
# 255.42 um with one row to the core's edge, 717.12 um of core (2,656 rows)
# and 719.28 um of die, twice the width.
export DIE_AREA  = 0 0 359.64 719.28
export CORE_AREA = 1.08 1.08 358.56 718.2

# ============================================================================
# Routing
# ============================================================================

# Every partition port faces the spine, so the channels carry supply straps
# only. Rows stop 5.4 um from each partition, half a channel, so that no top
# cell stands in a channel, far from its spine neighbours with its nets
# crossing the partitions on M6.
export MACRO_ROWS_HALO_X = 5.4

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ============================================================================
# Clock tree
# ============================================================================

# Ahead of the tree, each clock gate more than 20 um from its registers'
# centre moves there (flow/lib/gate_place.tcl): in preview T24P the intake
# word gate, beside its enable logic and some 250 um from half of its
# registers, was clocked some 430 ps early and its enable missed by
# 231.9 ps, and in trial T25P, with the gates moved, it met by 49.4 ps.
export EVPN_GATE_REACH = 20
export PRE_CTS_TCL     = $(FLOW_LIB)/gate_place.tcl

# After the tree and the shared steps (flow/lib/cts_post.tcl), tree_trim's
# tap chains are laid along their wires (flow/lib/top_cts_post.tcl).
export POST_CTS_TCL    = $(FLOW_LIB)/top_cts_post.tcl
export EVPN_TOP_CLOCK_TCL = $(FLOW_LIB)/top_clock.tcl

# The register trees, the clock gates and the partitions are balanced after
# the tree is built (flow/lib/tree_trim.tcl). Only the trunk nets take the
# clock rule: the top's many small gated trees would fill the spine.
export EVPN_TREE_TRIM = 1
export EVPN_SDC_AFTER_TRIM = 1

# Then the register leaves against the median (tree_trim::balance_leaves):
# in run T8 they spread from 719 to 889 ps at the slow corner, the west
# strip's latest behind resizer buffers on a 200 um branch.
export EVPN_TREE_LEAVES = 1

# Then clock nets whose pins see over 50 ps at the slow corner are split
# (flow/lib/leaf_split.tcl). On T10's tree, offline, 151 clock pins over
# 60 ps fell to none, worst 50.1 ps; sign-off's bound is 60 ps at TT.
export EVPN_LEAF_SLEW = 50
export EVPN_CLOCK_NDR = trunk

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.55

# The placer's routability loop stops at a routing congestion of 1.12 (its
# weighted top 0.5 to 5 % figure) instead of the default 1.01, which the top
# never reached: T10 (6 threads) reverted to its best, 1.1068, after 13
# rounds with 107.9 % of inflation and routed globally with no overflow;
# the same flow at 3 threads on F7's views (a preview of the top from
# synthesis) ran 26 rounds, inflated cells by 122.5 % and then diverged in
# its last Nesterov steps (GPL-0305).
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 1.12
