# Share of routing tracks taken by the power grid, over the L
# A track counts as taken wherever a supply wire on its layer comes closer to
# its centre line than the wire's spacing plus half the least width. M5 is
# measured over the logic only, away from the macros' own straps.
source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def [setting GRID_DEF $layout_dir/3_pdn.def]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_left [expr {round($notch_x * $dbu)}]
set notch_bottom [expr {round($notch_y * $dbu)}]

proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      set last [lindex $merged end]
      lset merged end 1 [expr {max([lindex $last 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

proc span_length {spans} {
  set total 0
  foreach span [merge_spans $spans] {
    incr total [expr {[lindex $span 1] - [lindex $span 0]}]
  }
  return $total
}

# Length of spans a that lies outside spans b
proc outside_length {a b} {
  set overlap {}
  foreach span_a [merge_spans $a] {
    foreach span_b $b {
      set low [expr {max([lindex $span_a 0], [lindex $span_b 0])}]
      set high [expr {min([lindex $span_a 1], [lindex $span_b 1])}]
      if {$high > $low} {
        lappend overlap [list $low $high]
      }
    }
  }
  return [expr {[span_length $a] - [span_length $overlap]}]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

set failed 0
puts [format "%-6s %9s %9s %8s %8s" layer tracks taken share limit]
foreach {layer_name limit} $grid_track_limits {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set reach [expr {[$layer getWidth] / 2}]
  set logic_only [expr {$layer_name eq "M5"}]

  # Supply wires on this layer, as spans along the tracks they cover
  array unset taken
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
        set length [expr {$vertical ? [$box getDY] : [$box getDX]}]
        set keep [expr {[$layer getSpacing $width $length] + $reach}]
        set across_low [expr {($vertical ? [$box xMin] : [$box yMin]) - $keep}]
        set across_high [expr {($vertical ? [$box xMax] : [$box yMax]) + $keep}]
        set along [list [expr {$vertical ? [$box yMin] : [$box xMin]}] \
                        [expr {$vertical ? [$box yMax] : [$box xMax]}]]
        set index 0
        foreach track $tracks {
          if {$track > $across_low && $track < $across_high} {
            lappend taken($index) $along
          }
          incr index
        }
      }
    }
  }

  # Track lengths inside the L, and inside the logic for M5
  set total 0
  set blocked 0
  set index 0
  foreach track $tracks {
    if {$vertical} {
      set extent [expr {$track < $notch_left ? [$die yMax] : $notch_bottom}]
    } else {
      set extent [expr {$track < $notch_bottom ? [$die xMax] : $notch_left}]
    }
    set excluded {}
    if {$logic_only} {
      foreach box $macro_boxes {
        set low [expr {$vertical ? [$box xMin] : [$box yMin]}]
        set high [expr {$vertical ? [$box xMax] : [$box yMax]}]
        if {$track >= $low && $track <= $high} {
          lappend excluded [expr {$vertical ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
        }
      }
    }
    incr total [outside_length [list [list 0 $extent]] $excluded]
    if {[info exists taken($index)]} {
      set inside {}
      foreach span $taken($index) {
        lappend inside [list [expr {max(0, [lindex $span 0])}] [expr {min($extent, [lindex $span 1])}]]
      }
      incr blocked [outside_length $inside $excluded]
    }
    incr index
  }

  set share [expr {double($blocked) / $total}]
  set verdict ok
  if {$share > $limit} {
    set verdict OVER
    set failed 1
  }
  puts [format "%-6s %9d %9.0f %7.1f%% %7.0f%% %s" $layer_name [llength $tracks] \
    [expr {$blocked / double($dbu)}] [expr {100 * $share}] [expr {100 * $limit}] $verdict]
}

if {$failed} {
  puts "grid track share: FAIL"
  exit 1
}
puts "grid track share: PASS"
