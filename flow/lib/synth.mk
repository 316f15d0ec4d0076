# ----------------------------------------------------------------------------
# synth.mk  ORFS synthesis settings shared by every level
# ----------------------------------------------------------------------------

export SDC_FILE              = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc
export ABC_CLOCK_PERIOD_IN_PS = 933
export SYNTH_SCRIPT          = $(FLOW_LIB)/synth.tcl
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIERARCHICAL    = 1
export SYNTH_ARGS            = -noabc
export ADDER_MAP_FILE        =
export CLOCK_GATE_CELL       = ICGx1_ASAP7_75t_R

