# ----------------------------------------------------------------------------
# ci.mk  Top-level CI settings with black-box partitions
# ----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ============================================================================
# Partitions
# ============================================================================

# The partitions come in as black boxes, so no view or layout of theirs is
# needed. ci_top.mk cuts their port lists from the RTL into a file of
# empty modules first, because slang looks up every instance inside a black
# box's body, down to the SRAM macros that only a liberty file declares.
VIEWS                   =
export ADDITIONAL_GDS   =
PARTITION_PORTS         = $(OBJECTS_DIR)/partition_ports.sv
export VERILOG_FILES   += $(PARTITION_PORTS)
export SYNTH_BLACKBOXES = mac_bank resolve

# The floorplan reads the abstracts that ci_top.mk writes from the
# partitions' CI floorplans; synthesis reads no LEF.
BLOCK_LEFS = $(OBJECTS_DIR)/abstracts/mac_bank.lef $(OBJECTS_DIR)/abstracts/resolve.lef
