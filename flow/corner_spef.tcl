# ============================================================================
# corner_spef.tcl
# Parasitics of the slow and fast corners from one extraction
# ============================================================================

# The kit's extraction rules give nominal RC only. Its corner extraction
# lies about 11% from nominal, so the slow corner is timed with max RC and
# the fast corner with min RC: capacitance 1.12 and 0.88 times nominal,
# resistance as extracted. One nominal SPEF is written, and a copy for each
# corner differs from it only in the capacitance unit of its header.
set ::corner_cap_scale {slow 1.12 fast 0.88}

proc write_corner_spefs {base} {
  write_spef $base.spef
  set in [open $base.spef r]
  fconfigure $in -translation binary
  set text [read $in]
  close $in
  foreach {corner scale} $::corner_cap_scale {
    set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
    if {$count != 1} {
      utl::error FLW 980 "$base.spef: no single '*C_UNIT 1 PF' line to scale for the $corner corner."
    }
    set out [open $base.$corner.spef w]
    fconfigure $out -translation binary
    puts -nonewline $out $scaled
    close $out
  }
}

proc read_corner_spefs {base} {
  read_spef -corner slow $base.slow.spef
  read_spef -corner fast $base.fast.spef
}
