# ============================================================================
# layout_picture.tcl
# Small PNG of rows, macros, cells and pads
# ============================================================================

# Usage: CHECK_ODB=<odb> PICTURE=<png> openroad -exit scripts/layout_picture.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {([$die xMax] - [$die xMin]) / 800.0}]
set width [expr {int(([$die xMax] - [$die xMin]) / $scale) + 1}]
set height [expr {int(([$die yMax] - [$die yMin]) / $scale) + 1}]

set white [binary format c3 {-1 -1 -1}]
set image [lrepeat $height [string repeat $white $width]]

# Fills a rectangle in die units with one colour.
proc paint {box colour} {
  global image scale width height die
  lassign $box x0 y0 x1 y1
  set left [expr {max(0, int(($x0 - [$die xMin]) / $scale))}]
  set right [expr {min($width - 1, int(($x1 - [$die xMin]) / $scale))}]
  set bottom [expr {max(0, int(($y0 - [$die yMin]) / $scale))}]
  set top [expr {min($height - 1, int(($y1 - [$die yMin]) / $scale))}]
  if {$right < $left || $top < $bottom} return
  set run [string repeat [binary format c3 $colour] [expr {$right - $left + 1}]]
  for {set y $bottom} {$y <= $top} {incr y} {
    set line [expr {$height - 1 - $y}]
    lset image $line [string replace [lindex $image $line] [expr {3 * $left}] [expr {3 * $right + 2}] $run]
  }
}

proc bounds {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

foreach row [$block getRows] { paint [bounds $row] {225 235 250} }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    paint [bounds $inst] {110 160 110}
  } elseif {[string match PAD* [$master getType]] || [$master getType] eq "COVER"} {
    paint [bounds $inst] {150 150 150}
  } elseif {[$master getType] ne "CORE_SPACER"} {
    paint [bounds $inst] {200 70 70}
  }
}

# PNG with one IDAT chunk, filter 0 on every line.
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach line $image { append raw \x00 $line }
set png [open $::env(PICTURE) wb]
puts -nonewline $png \x89PNG\r\n\x1a\n
puts -nonewline $png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $png [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $png [chunk IEND ""]
close $png
puts "Wrote $::env(PICTURE), $width by $height pixels."
