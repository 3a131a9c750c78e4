# Spare cells, in groups on the grid of flow/config.tcl, sourced after global placement
set db [ord::get_db]
set row_height [expr {round(0.27 * $dbu)}]
set spare_core_net [[$block findBTerm core_clk] getNet]

# Keep-outs
set keep_outs [list [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Rows by their lower edge
set spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_at {x y} {
  if {![dict exists $::spare_rows $y]} {
    return ""
  }
  foreach span [dict get $::spare_rows $y] {
    lassign $span left right orient
    if {$x >= $left && $x < $right} {
      return $orient
    }
  }
  return ""
}

# Groups
# Detailed placement makes the cells legal together with the design's, and
# placement then sets them FIRM where they landed.
lassign $spare_pitch pitch_x pitch_y
lassign $spare_origin origin_x origin_y
lassign $spare_box box_width box_height
set half_width [expr {round($box_width * $dbu / 2)}]
set half_height [expr {round($box_height * $dbu / 2)}]
set site_step [expr {round($site_width * $dbu)}]
set spare_groups 0
set spare_instances 0
set spare_list {}

for {set column 0} {$origin_x + $column * $pitch_x < $die_width} {incr column} {
  for {set line 0} {$origin_y + $line * $pitch_y < $die_height} {incr line} {
    set x [expr {round(($origin_x + $column * $pitch_x) * $dbu)}]
    set y [expr {round(($origin_y + $line * $pitch_y) * $dbu)}]
    set left [expr {$x - $half_width}]
    set bottom [expr {$y - $half_height}]
    set right [expr {$x + $half_width}]
    set top [expr {$y + $half_height}]
    if {$left < 0 || $bottom < $row_height || $right > round($die_width * $dbu)
        || $top > round($die_height * $dbu) - $row_height} {
      continue
    }
    set clear 1
    foreach keep_out $keep_outs {
      lassign $keep_out keep_left keep_bottom keep_right keep_top
      if {$right > $keep_left && $left < $keep_right && $top > $keep_bottom && $bottom < $keep_top} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      continue
    }

    set group spare_x${column}y$line
    set ties [dict create]
    foreach value {high low} {
      dict set ties $value [odb::dbNet_create $block ${group}_$value]
    }
    set members [dict create high {} low {}]
    foreach {cell master value} $spare_ties {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$cell]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          $iterm connect [dict get $ties $value]
        }
      }
      dict lappend members $value $inst
      lappend spare_list [list [$inst getName] x${column}y$line $cell $master]
    }

    # The flop stays out of the scan chains. They were stitched before
    # placement, and their lengths and order are part of the hand-off to
    # test, so leaving the spares out keeps them valid through any metal-only
    # change. A spare flop that a change uses becomes a non-scan flop, which
    # that change lists.
    foreach {cell master value} $spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$cell]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $spare_core_net
        } else {
          $iterm connect [dict get $ties $value]
        }
      }
      dict lappend members $value $inst
      lappend spare_list [list [$inst getName] x${column}y$line $cell $master]
    }

    # Starting places, the cells on each tie in a row of their own
    set place_y [expr {($y / $row_height) * $row_height}]
    set start [expr {(($x - round(2.16 * $dbu)) / $site_step) * $site_step}]
    foreach value {high low} {
      set place_x $start
      set orient [row_at $place_x $place_y]
      foreach inst [dict get $members $value] {
        $inst setOrient [expr {$orient eq "" ? "R0" : $orient}]
        $inst setLocation $place_x $place_y
        $inst setPlacementStatus PLACED
        set place_x [expr {$place_x + [[$inst getMaster] getWidth]}]
      }
      set place_y [expr {$place_y + $row_height}]
    }

    # Gates and ties are held as they are. The flops are not, because the
    # tree builder stops at a held flop that it has to connect.
    set members [concat {*}[dict values $members]]
    foreach inst $members {
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    dict for {value net} $ties {
      $net setDoNotTouch 1
    }
    incr spare_groups
    incr spare_instances [llength $members]
  }
}
puts "spares $spare_instances instances in $spare_groups groups"

# Instance list for the spare check
set handle [open $layout_dir/5_place_spares.txt w]
puts $handle "# Spare cells made by flow/spares.tcl: instance, group, cell and master"
foreach entry $spare_list {
  puts $handle [join $entry]
}
close $handle
