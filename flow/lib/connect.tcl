# ----------------------------------------------------------------------------
# connect.tcl  Supply pins of cells added by placement and repair
# ----------------------------------------------------------------------------

# ORFS joins supply pins only in its final report, so port and repair buffers
# would stand unconnected in the placed databases.
global_connect
