# ============================================================================
# cts_pre.tcl
# Flow constraints, spare cells and SRAM clock pins
# ============================================================================

# The part takes the SRAM clock pins off the tree as the base part does.
# Its post-tree hook feeds them.
source [file join [file dirname [info script]] .. cts_pre.tcl]
