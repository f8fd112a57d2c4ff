# Supply wires of a level by layer

read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
puts "grid_listing: [$block getName] die [expr {[$die xMax] / $dbu}] x [expr {[$die yMax] / $dbu}] um"

# Most common value of a list, with its count
proc most_common {values} {
  set counts {}
  foreach value $values {
    dict incr counts $value
  }
  set best {}
  set most 0
  dict for {value count} $counts {
    if {$count > $most} {
      set best $value
      set most $count
    }
  }
  return [list $best $most]
}

# Collect each net's straps and via arrays
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          dict incr vias "[[$box getTechVia] getName] tech"
          continue
        }
        set params [$via getViaParams]
        set layer [[$params getCutLayer] getName]
        set cut_x [expr {([$params getXCutSize] + [$params getXCutSpacing]) / $dbu}]
        set cut_y [expr {([$params getYCutSize] + [$params getYCutSpacing]) / $dbu}]
        dict incr vias "$layer cut [expr {[$params getXCutSize] / $dbu}] pitch $cut_x x $cut_y\
          array [$params getNumCutCols] x [$params getNumCutRows]"
        continue
      }
      set layer [[$box getTechLayer] getName]
      set width [expr {[$box getDX] / $dbu}]
      set height [expr {[$box getDY] / $dbu}]
      if {$width < $height} {
        dict lappend straps "$layer vertical [format %.3f $width]" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      } else {
        dict lappend straps "$layer horizontal [format %.3f $height]" [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }

  # Print count, first centre and most common pitch of each kind of strap
  dict for {kind centres} $straps {
    set centres [lsort -real -unique $centres]
    set steps {}
    for {set index 1} {$index < [llength $centres]} {incr index} {
      lappend steps [format %.3f [expr {[lindex $centres $index] - [lindex $centres [expr {$index - 1}]]}]]
    }
    lassign [most_common $steps] pitch repeats
    puts [format "grid_listing: %s %s: %d lines from %.3f to %.3f, pitch %s (%d times)" $net_name $kind \
      [llength $centres] [lindex $centres 0] [lindex $centres end] $pitch $repeats]
  }
  dict for {kind count} $vias {
    puts "grid_listing: $net_name via $kind: $count"
  }

  # Print the net's pins by layer
  set pins {}
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        dict incr pins [[$box getTechLayer] getName]
      }
    }
  }
  dict for {layer count} $pins {
    puts "grid_listing: $net_name pin shapes on $layer: $count"
  }
}
puts "grid_listing: done"
