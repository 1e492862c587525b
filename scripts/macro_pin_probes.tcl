# ============================================================================
# macro_pin_probes.tcl
# The place of each SRAM macro input, for the probes of
# scripts/antenna_cumulative.py
# ============================================================================
# Reads CHECK_ODB and writes PROBES: one line for each input pin of each
# instance whose master is an SRAM macro (RM_IHPSG13_*), "NAME LAYER X Y",
# at the centre of the pin's placed bounding box, in um, on the layer of its
# first shape. Fails when no macro input is found.

set odb_file $::env(CHECK_ODB)
set out_file $::env(PROBES)
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $out_file w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match "RM_IHPSG13_*" [$master getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} { continue }
    if {[$iterm getNet] eq "NULL"} { continue }
    set shape ""
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} { set shape $box; break }
      }
      if {$shape ne ""} { break }
    }
    if {$shape eq ""} { error "macro_pin_probes: no shape for [$inst getName]/[$mterm getName]" }
    set rect [$iterm getBBox]
    set x [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}]
    set y [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}]
    set name "[$inst getName]/[$mterm getName]"
    puts $out [format "%s %s %.4f %.4f" [string map {" " "_"} $name] [[$shape getTechLayer] getName] $x $y]
    incr count
  }
}
close $out
if {$count == 0} { error "macro_pin_probes: no SRAM macro input in $odb_file" }
puts "macro_pin_probes: $count macro inputs written to $out_file"
