# ============================================================================
# grt_pre.tcl
# Macro diodes and plain clock routes
# ============================================================================

source [file join [file dirname [info script]] .. grt_pre.tcl]

# ----------------------------------------------------------------------------
# Clock rules
# ----------------------------------------------------------------------------

# The global router stopped on GRT-0183 (heap underflow in 3D maze routing)
# while it routed the antenna repair of a trial, after it had dropped the
# non-default rule of a congested clock net itself (GRT-0273). The tree's
# nets are therefore routed with the default rule.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  incr ruled
}
utl::info FLW 968 "Clock nets routed with the default rule: $ruled."
