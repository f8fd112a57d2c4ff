# Places of the registers beside each slice

# Return the instance that drives the net, or "" for a port or an open net
proc cone_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the combinational cells that feed the given input pins, nearest
# first and at most depth cells back. The search stops at registers, clock
# gates, the slices, ports and tie cells.
proc fanin_cone {iterms depth} {
  set cone {}
  set seen [dict create]
  set frontier $iterms
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [cone_driver $net]
      if {$driver eq "" || [dict exists $seen [$driver getName]]} {
        continue
      }
      set master [$driver getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] == 0} {
        continue
      }
      dict set seen [$driver getName] 1
      lappend cone $driver
      lappend next {*}$inputs
    }
    set frontier $next
  }
  return $cone
}

# Return the combinational cells that the given output pins feed, at most
# depth cells on, stopping where fanin_cone stops
proc fanout_cells {iterms depth} {
  set cells [dict create]
  set frontier $iterms
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [$inst getMaster]
        if {![$load isInputSignal] || [dict exists $cells [$inst getName]] ||
            [$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        dict set cells [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return $cells
}

# Return the names of the cells that feed the error log's registers and gates
proc log_cone_cells {} {
  set endpoints {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_error_log.* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend endpoints [$inst findITerm ENA]
    } elseif {[$master isSequential] && [$inst findITerm D] ne "NULL"} {
      lappend endpoints [$inst findITerm D]
    }
  }
  set cells [dict create]
  foreach inst [fanin_cone $endpoints 12] {
    dict set cells [$inst getName] 1
  }
  return $cells
}

# Return the cells of an error channel stage's own handshake, those that its
# valid, skid and ready flops feed on the way to the same flops and to its
# two gate enables. Given the log's cells, each handshake cell that the log
# uses too is copied first, and the copy takes the stage's loads. A shared
# cell, such as an inverter of log_valid that feeds both the log's grant and
# the stage's log_take, is otherwise placed by the log, and the stage's own
# enables run across the row to it and back.
proc stage_handshake_cells {index stage_cells {log_cells {}}} {
  set block [ord::get_db_block]
  set endpoints {}
  set outputs {}
  foreach inst $stage_cells {
    if {[regexp {\.(log_valid|skid_valid|slice_ready)_reg$} [$inst getName]]} {
      lappend endpoints [$inst findITerm D]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend outputs $iterm
        }
      }
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend endpoints [$inst findITerm ENA]
    }
  }
  if {[llength $endpoints] != 5} {
    utl::error FLW 976 "slice_registers: u_slice${index}_err_stage has [llength $endpoints] handshake endpoints (5)"
  }
  set fed [fanout_cells $outputs 6]
  set cells {}
  foreach inst [fanin_cone $endpoints 6] {
    if {[dict exists $fed [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[dict size $log_cells] == 0} {
    return $cells
  }

  # Copy each shared cell, nearest the endpoints first, so that a cell
  # further back sees the copies as the stage's loads
  set handshake {}
  set copies 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    set stage_loads {}
    set log_loads 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      } elseif {[dict exists $log_cells [[$iterm getInst] getName]]} {
        incr log_loads
      } else {
        lappend stage_loads $iterm
      }
    }
    if {$log_loads == 0 || [llength $stage_loads] == 0} {
      lappend handshake $inst
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_stage$index"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_stage$index"]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach iterm $stage_loads {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend handshake $copy
    incr copies
  }
  puts "slice_registers: u_slice${index}_err_stage handshake has [llength $handshake] cells, $copies copied from the log's"
  return $handshake
}

# Return a dict of boxes (um) to {x0 y0 x1 y1 cells}: under each slice
# instance, the box in the band directly above its cfg_* and err_* pins with
# the flops and clock gates of its configuration copy and the guard reset
# copy, under u_sliceN_err_stage the box of that error channel stage and its
# handshake cells, and the same for the broadcast relay and the log. With
# split, the stages' handshake cells that the log shares are copied first.
proc slice_register_places {{split 0}} {
  set log_cells [expr {$split ? [log_cone_cells] : [dict create]}]
  source $::env(TOP_FLOORPLAN_NUMBERS)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width 26.0
  set height 10.8
  set core_x [[$block getCoreArea] xMin]
  set core_y [[$block getCoreArea] yMin]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set places [dict create]
  set stages [dict create]
  foreach entry $floorplan_slices {
    set slice [lindex $entry 0]
    regexp {^u_slice([0-9]+)$} $slice -> index

    # Span the slice's cfg_valid to err_data[63] pins
    set pin_xs {}
    set pin_y 0.0
    set slice_inst [$block findInst $slice]
    foreach pin {cfg_valid {err_data[63]}} {
      set iterm [$slice_inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 972 "slice_registers: no $pin pin on $slice"
      }
      set box [$iterm getBBox]
      lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set pin_y [expr {[$box yMax] / double($dbu)}]
    }
    set center_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2.0}]
    set x0 [expr {$center_x - $width / 2.0}]
    set y0 [expr {max($pin_y, [lindex $floorplan_north_band 1]) + 1.0}]

    # Snap the box to sites and rows, so that no legalized register ends up
    # partly outside its region
    set x0 [expr {($core_x + $site_width * ceil(($x0 * $dbu - $core_x) / $site_width)) / $dbu}]
    set y0 [expr {($core_y + $row_height * ceil(($y0 * $dbu - $core_y) / $row_height)) / $dbu}]
    set x1 [expr {$x0 + $site_width * round($width * $dbu / $site_width) / double($dbu)}]
    set y1 [expr {$y0 + $row_height * round($height * $dbu / $row_height) / double($dbu)}]

    # Collect the configuration copy, the error channel stage and their reset copy
    set cells {}
    set stage_cells {}
    # The database keeps the escape before each bracket of a flattened name.
    set copy_pattern [format {^u_config_broadcast\.g_slice\\?\[%d\\?\]\.(valid|addr|data|u_gate\.)} $index]
    set stage_pattern [format {^u_slice%d_err_stage\.} $index]
    set reset_pattern [format {^u_guard_reset_sync\.copy\\?\[%d\\?\]_reg$} $index]
    set copy_count 0
    set stage_count 0
    set reset_count 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[regexp $copy_pattern $name]} {
        lappend cells $inst
        incr copy_count
      } elseif {[regexp $stage_pattern $name]} {
        lappend stage_cells $inst
        incr stage_count
      } elseif {[regexp $reset_pattern $name]} {
        lappend cells $inst
        incr reset_count
      }
    }
    # Expect at least the valid, 64 data flops and the gate of each copy,
    # since synthesis drops address bits that the registers never set
    if {$copy_count < 66 || $stage_count != 133 || $reset_count != 1} {
      utl::error FLW 973 "slice_registers: $slice has $copy_count configuration copy cells (at least 66), $stage_count error stage cells (133) and $reset_count reset copies (1)"
    }
    dict set places $slice [list $x0 $y0 $x1 $y1 $cells]
    dict set stages $index $stage_cells
  }

  # Move each error channel stage toward the middle of the row, where the
  # log's grant and record registers stand. Both end stages are about 540 um
  # from them, and their valid and record paths into the log have far less
  # slack than the paths between each stage and its own slice's pins, which
  # keep well over 100 ps.
  set slice_xs [lmap slice [dict keys $places] {lindex [dict get $places $slice] 0}]
  set middle [expr {([tcl::mathfunc::min {*}$slice_xs] + [tcl::mathfunc::max {*}$slice_xs] + $width) / 2.0}]
  set shift [expr {$site_width * round($::env(TOP_ERROR_STAGE_SHIFT) * $dbu / $site_width) / double($dbu)}]
  dict for {index stage_cells} $stages {
    lassign [dict get $places u_slice$index] x0 y0 x1 y1
    set step [expr {$x0 + $width / 2.0 < $middle ? $shift : -$shift}]
    set cells [concat $stage_cells [stage_handshake_cells $index $stage_cells $log_cells]]
    dict set places u_slice${index}_err_stage [list [expr {$x0 + $step}] $y0 [expr {$x1 + $step}] $y1 $cells]
  }

  # Put the broadcast relay just west of slice 4's box, in the middle of the
  # row, so that its paths from the source and to slice 7 are about as long
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_config_broadcast\.(relay_(valid|addr|data)|u_relay_gate\.)} [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] < 66} {
    utl::error FLW 974 "slice_registers: the broadcast relay has [llength $cells] cells (at least 66)"
  }
  lassign [dict get $places u_slice4] east_x0 y0 east_x1 y1
  set x1 [expr {$east_x0 - 40 * $site_width / double($dbu)}]
  set x0 [expr {$x1 - ($east_x1 - $east_x0)}]
  dict set places relay [list $x0 $y0 $x1 $y1 $cells]

  # Put the error log's grant and record registers above the middle of the
  # row of slice boxes, one box height up. Every slice's stage sends its
  # record and takes its ready from these registers, and placed freely the
  # log drifts over slices 2 and 3, up to 840 um from slice 7's stage, whose
  # ready path is then the worst of the top after the ports.
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_error_log\.(position|err_ready|record_valid|record_data|record_slice|u_record_gate\.)} [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] < 76} {
    utl::error FLW 975 "slice_registers: the error log has [llength $cells] grant and record cells (at least 76)"
  }
  lassign [dict get $places u_slice0] stage_x0 stage_y0 stage_x1 stage_y1
  set x0 [expr {($core_x + $site_width * ceil((($middle - $width / 2.0) * $dbu - $core_x) / $site_width)) / $dbu}]
  set x1 [expr {$x0 + $site_width * round($width * $dbu / $site_width) / double($dbu)}]
  set y0 [expr {$stage_y1 + $row_height * 4 / double($dbu)}]
  set y1 [expr {$y0 + ($stage_y1 - $stage_y0)}]
  dict set places log [list $x0 $y0 $x1 $y1 $cells]
  return $places
}
