# Supply shapes and routing tracks of a level

read_db $::env(TRACKS_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set layers {M2 M3 M4 M5 M6}
set handle [open $::env(TRACKS_OUT) w]

# Write the core and each layer's tracks and rules
set core [$block getCoreArea]
puts $handle "core\t[expr {[$core xMin] / $dbu}]\t[expr {[$core yMin] / $dbu}]\t[expr {[$core xMax] / $dbu}]\t[expr {[$core yMax] / $dbu}]"
foreach layer_name $layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  puts $handle "layer\t$layer_name\t[string tolower [$layer getDirection]]\t[expr {[$layer getWidth] / $dbu}]\t[expr {[$layer getSpacing] / $dbu}]"
  set values {}
  foreach coord $coords {
    lappend values [expr {$coord / $dbu}]
  }
  puts $handle "tracks\t$layer_name\t[join $values ,]"
}

# Write every supply wire and via pad on those layers
set count 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set dx 0
      set dy 0
      set shapes [list $box]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] dx dy
        set shapes [$via getBoxes]
      }
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [lsearch -exact $layers [$layer getName]] < 0} {
          continue
        }
        puts $handle [format "shape\t%s\t%.4f\t%.4f\t%.4f\t%.4f" [$layer getName] \
          [expr {([$shape xMin] + $dx) / $dbu}] [expr {([$shape yMin] + $dy) / $dbu}] \
          [expr {([$shape xMax] + $dx) / $dbu}] [expr {([$shape yMax] + $dy) / $dbu}]]
        incr count
      }
    }
  }
}
puts $handle "end\t$count"
close $handle
puts "grid_tracks: wrote $count supply shapes to $::env(TRACKS_OUT)"
