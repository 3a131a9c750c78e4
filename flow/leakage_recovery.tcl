# SLVT cells back to their LVT twins where setup slack allows

# Pins, obstructions, size and site of a master, by layer and box
# The flavor's implant is an obstruction on LVTN and LVTP or on SLVTN and
# SLVTP, which no wire uses, so only its shape is compared.
proc master_footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
  }
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] in {ROUTING CUT}} {
      set key [$layer getName]
    } else {
      set key implant
    }
    lappend boxes [list $key [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend shapes [lsort $boxes]
  return [lsort $shapes]
}

# Pins whose slack a swap can move
# A flop's clock pin load moves the clock at every register on its net, so
# their pins are read too.
proc swap_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lappend pins [sta::db_to_sta_pin $iterm]
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend pins [sta::db_to_sta_pin $other]
      } elseif {[$net getSigType] eq "CLOCK"} {
        foreach pin [[$other getInst] getITerms] {
          if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
            lappend pins [sta::db_to_sta_pin $pin]
          }
        }
      }
    }
  }
  return $pins
}

proc pin_slacks {pins} {
  return [lmap pin $pins {list [get_property $pin slack_max] [get_property $pin slack_min]}]
}

proc leakage_by_scene {} {
  return [lmap corner $::corners {
    format "%s %.4f mW" $corner [expr {[lindex [sta::design_power [sta::find_scene $corner]] 2] * 1e3}]
  }]
}

# Each SLVT cell is swapped on its own, most setup slack first, and the swap
# is undone if a pin that it moves ends under the setup guard at any corner,
# unless that pin gained. Clock tree cells, spares and dont_touch cells keep
# their flavor.
# A swap can also cost hold. An LVT input is lighter, so its driver speeds up
# and the driver's other loads lose up to 0.6 ps, and an LVT flop needs up to
# 2.4 ps more hold at D (release 1.2). Hold may fall only where it stays at
# hold_floor or above, twice the ECO's hold margin, so no end nearer its
# limit loses any.
proc recover_leakage {channel setup_guard {hold_floor 10}} {
  set start [clock milliseconds]
  set block [ord::get_db_block]
  set db [ord::get_db]
  note $channel "leakage recovery: before, [join [leakage_by_scene] {, }]"

  # Candidates
  set skipped [dict create clock 0 dont_touch 0 spare 0 twin 0 footprint 0 slack 0]
  set candidates {}
  set footprints {}
  set standard_cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    incr standard_cells
    if {![string match *_SL $name]} {
      continue
    }
    incr slvt_cells
    if {[$inst isDoNotTouch]} {
      dict incr skipped dont_touch
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      dict incr skipped spare
      continue
    }
    set clock_driver 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_driver 1
      }
    }
    if {$clock_driver} {
      dict incr skipped clock
      continue
    }
    set twin [regsub {_SL$} $name _L]
    set twin_master [$db findMaster $twin]
    set twin_cell [get_lib_cells -quiet */$twin]
    if {$twin_master eq "NULL" || [llength $twin_cell] == 0 || [get_property [lindex $twin_cell 0] dont_use]} {
      dict incr skipped twin
      continue
    }
    if {![dict exists $footprints $name]} {
      dict set footprints $name [expr {[master_footprint $master] eq [master_footprint $twin_master]}]
    }
    if {![dict get $footprints $name]} {
      dict incr skipped footprint
      continue
    }
    set own_pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend own_pins [sta::db_to_sta_pin $iterm]
      }
    }
    set slack [tcl::mathfunc::min {*}[lmap pin $own_pins {get_property $pin slack_max}]]
    if {$slack < $setup_guard} {
      dict incr skipped slack
      continue
    }
    lappend candidates [list $slack $inst $name $twin]
  }
  set pairs [llength [lsearch -all -inline [dict values $footprints] 1]]
  note $channel [format "leakage recovery: %d of %d standard cells SLVT, %d candidates, %d masters with a same-footprint twin of %d" \
    $slvt_cells $standard_cells [llength $candidates] $pairs [dict size $footprints]]
  note $channel "leakage recovery: kept SLVT, [join [lmap {reason count} $skipped {format {%s %d} $reason $count}] {, }]"

  # Swaps
  set swapped 0
  set undone [dict create setup 0 hold 0]
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst name twin
    set cell [sta::db_to_sta_inst $inst]
    set pins [swap_pins $inst]
    set before [pin_slacks $pins]
    replace_cell $cell $twin
    set reason ""
    foreach old $before new [pin_slacks $pins] {
      lassign $old setup_before hold_before
      lassign $new setup_after hold_after
      if {$setup_after < $setup_guard && $setup_after < $setup_before} {
        set reason setup
        break
      }
      if {$hold_after < $hold_floor && $hold_after < $hold_before} {
        set reason hold
        break
      }
    }
    if {$reason ne ""} {
      replace_cell $cell $name
      dict incr undone $reason
    } else {
      incr swapped
    }
  }

  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  note $channel [format "leakage recovery: %d swapped to LVT, undone for setup %d, for hold %d, SLVT share %.1f%% to %.1f%%, %.0f s" \
    $swapped [dict get $undone setup] [dict get $undone hold] [expr {100.0 * $slvt_cells / $standard_cells}] \
    [expr {100.0 * ($slvt_cells - $swapped) / $standard_cells}] $seconds]
  note $channel "leakage recovery: after, [join [leakage_by_scene] {, }]"
  return $swapped
}
