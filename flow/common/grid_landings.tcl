# Landing vias of the top's M7 on the slices

read_db $::env(LANDINGS_TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out $::env(LANDINGS_OUT)

# Collect each slice's M6 pin boxes by net
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "guard_slice"} {
    continue
  }
  set name [$inst getName]
  lassign [$inst getOrigin] origin_x origin_y

  # Refuse a turned slice, since its pin boxes are moved by the origin alone
  if {[$inst getOrient] ne "R0"} {
    error "grid_landings: $name is placed [$inst getOrient], not R0"
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    set net_name [$mterm getName]
    if {$net_name ni {VDD VSS}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        dict lappend pins $name,$net_name [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
          [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
      }
    }
  }
  dict set slices $name [list $origin_x $origin_y]
}
if {[dict size $slices] != 8} {
  error "grid_landings: expected 8 slices, found [dict size $slices]"
}
puts "grid_landings: [dict size $slices] slices in [$block getName]"

# Keep every M6 to M7 via of the net that sits on one of its slice pins
set handle [open $out w]
puts $handle "slice\tnet\tx_um\ty_um\tlocal_x_um\tlocal_y_um\twidth_um\theight_um"
foreach net_name {VDD VSS} {
  set count [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M6"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict for {name origin} $slices {
        foreach pin [dict get $pins $name,$net_name] {
          lassign $pin x0 y0 x1 y1
          if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            continue
          }
          lassign $origin origin_x origin_y
          puts $handle [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" $name $net_name \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double($x - $origin_x) / $dbu}] [expr {double($y - $origin_y) / $dbu}] \
            [expr {double([$box xMax] - [$box xMin]) / $dbu}] [expr {double([$box yMax] - [$box yMin]) / $dbu}]]
          dict incr count $name
          break
        }
      }
    }
  }
  foreach name [lsort [dict keys $slices]] {
    if {![dict exists $count $name]} {
      error "grid_landings: no $net_name landing on $name"
    }
    puts "grid_landings: $name $net_name [dict get $count $name] landing vias"
  }
}
close $handle
puts "grid_landings: wrote $out"

# Cut each slice's supply pins off the grid and put a sink cell on the M6
# shape of each landing via. The power solve sinks a slice's current on these
# cells, because PSM would otherwise tie the middles of all the slice's pins
# to one node and keep the M6 pins between the landings in the top's solve.
# The cells are made here, in a session without a timing network, since
# dbInst::create crashes the timer on a master made after linking.
set tech [$block getTech]
set m6 [$tech findLayer M6]
set library [odb::dbLib_create [ord::get_db] grid_landing $tech]
set masters [dict create]
set handle [open $out]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name net_name x y local_x local_y width height
  set width_dbu [expr {round($width * $dbu)}]
  set height_dbu [expr {round($height * $dbu)}]

  # Make one sink cell for each net and via size
  set key $net_name,$width_dbu,$height_dbu
  if {![dict exists $masters $key]} {
    set master [odb::dbMaster_create $library landing_${net_name}_[dict size $masters]]
    $master setWidth $width_dbu
    $master setHeight $height_dbu
    $master setType CORE
    set mterm [odb::dbMTerm_create $master $net_name INOUT [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]]
    odb::dbBox_create [odb::dbMPin_create $mterm] $m6 0 0 $width_dbu $height_dbu
    $master setFrozen
    dict set masters $key $master
  }

  # Place the sink on the via's M6 shape
  dict incr sinks $name,$net_name
  set sink [odb::dbInst_create $block [dict get $masters $key] ${name}_landing_${net_name}_[dict get $sinks $name,$net_name]]
  $sink setLocation [expr {round($x * $dbu) - $width_dbu / 2}] [expr {round($y * $dbu) - $height_dbu / 2}]
  $sink setPlacementStatus FIRM
  [$sink findITerm $net_name] connect [$block findNet $net_name]
}
close $handle

# Disconnect the slices' own supply pins
dict for {name origin} $slices {
  foreach net_name {VDD VSS} {
    set iterm [[$block findInst $name] findITerm $net_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "grid_landings: $name/$net_name is not connected"
    }
    $iterm disconnect
  }
}
write_db $::env(LANDINGS_TOP_OUT)
puts "grid_landings: [dict size $sinks] sink groups, wrote $::env(LANDINGS_TOP_OUT)"
