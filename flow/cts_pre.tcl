# ============================================================================
# cts_pre.tcl
# Flow constraints, spare cells and SRAM clock pins
# ============================================================================

source $::env(FLOW_SDC)

source [file join [file dirname [info script]] spares.tcl]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAM clock pins on a tree of their own,
# balanced apart from the registers. They are taken off the clock net here
# and hung on the register tree after it is built, ahead of their registers.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    dict lappend ::sram_clock_pins [$inst getName] [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 950 "SRAM clock pins taken off the tree: [llength [concat {*}[dict values $::sram_clock_pins]]] on [dict size $::sram_clock_pins] macros."
