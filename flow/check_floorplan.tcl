# Placed design against the floorplan and scan targets
source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def [setting CHECK_DEF $layout_dir/5_place.def]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok text} {
  puts [format "%-12s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $text]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set notch [odb::new_Rect [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
proc in_notch {box} {
  global notch
  return [expr {[$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin] &&
                [$box xMin] < [$notch xMax] && [$box yMin] < [$notch yMax]}]
}

# Outline
# The top level has placed the block at the outline of release 1.0, so the
# layout settings may not move it.
set release_outline {346.032 314.28}
set die [$block getDieArea]
set outline_ok [expr {abs([um [$die dx]] - $die_width) < 0.01 && abs([um [$die dy]] - $die_height) < 0.01 &&
                      abs($die_width - [lindex $release_outline 0]) < 0.001 &&
                      abs($die_height - [lindex $release_outline 1]) < 0.001}]
result outline $outline_ok [format "%.2f x %.2f um, release outline %.3f x %.3f um" [um [$die dx]] [um [$die dy]] \
  {*}$release_outline]

# Utilization of the L
# The outline was fixed at RTL freeze at 62% of the L, from the cells and taps
# after the scan swap, and the top level has placed it since. It stays at that
# size when area is recovered, so the figure may fall but not rise past the
# freeze's bound. It is taken from the scan stage's database, and placement
# buffers come on top of it, shown for information.
proc block_areas {block} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

set scan_db [odb::dbDatabase_create]
odb::read_lef $scan_db $tech_lef
foreach flavor $vt_flavors {
  odb::read_lef $scan_db $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
odb::read_lef $scan_db $platform_dir/lef/$macro_master.lef
set scan_chip [odb::read_def [$scan_db getTech] [setting AREA_DEF $layout_dir/4_scan.def]]
if {$scan_chip eq "NULL" || $scan_chip eq ""} {
  error "scan stage DEF could not be read"
}
lassign [block_areas [$scan_chip getBlock]] cell_area macro_area
lassign [block_areas $block] placed_cell_area placed_macro_area

set l_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]
set placed_utilization [expr {($placed_cell_area + $placed_macro_area) / $l_area}]
result utilization [expr {$utilization <= $utilization_target + $utilization_tolerance + 1e-9}] \
  [format "%.2f%% of the L after the scan swap (%.0f um2 of cells and taps, %.0f um2 of macros, %.0f um2 of L), at most %.1f%% allowed; %.1f%% placed" \
    [expr {100 * $utilization}] $cell_area $macro_area $l_area \
    [expr {100 * ($utilization_target + $utilization_tolerance)}] [expr {100 * $placed_utilization}]]

# Notch keep-out
set intruders {}
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch $box]} {
        lappend intruders "[$net getName] wire"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch $box]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
set hard_blockage 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [[$blockage getBBox] xMin] <= [$notch xMin] && [[$blockage getBBox] yMin] <= [$notch yMin]} {
    set hard_blockage 1
  }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [$notch xMin] && [$box yMin] <= [$notch yMin] && [$box xMax] >= [$notch xMax]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend routing_layers [$layer getName]
  }
}
set unblocked {}
foreach layer $routing_layers {
  if {$layer ni $blocked_layers} {
    lappend unblocked $layer
  }
}
result notch [expr {[llength $intruders] == 0 && $hard_blockage && [llength $unblocked] == 0}] \
  "[llength $intruders] objects inside [lrange $intruders 0 2], placement blockage [expr {$hard_blockage ? "set" : "missing"}], unblocked layers: [expr {[llength $unblocked] ? $unblocked : "none"}]"

# Routing layers
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_shapes 0
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > $top_level} {
    incr high_shapes
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
result layers [expr {$high_shapes == 0 && [llength $routing_layers] == $top_level}] \
  "routing layers [join $routing_layers {, }]"

# Pin sides
set edges {west {} south {} north {}}
foreach {edge spec} $pin_groups {
  foreach pattern [lindex $spec 1] {
    foreach port [get_ports $pattern] {
      dict set edges [get_name $port] $edge
    }
  }
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  if {![dict exists $edges $name]} {
    lappend misplaced "$name (no edge)"
    continue
  }
  set box [$bterm getBBox]
  switch [dict get $edges $name] {
    west  { set ok [expr {[$box xMin] == [$die xMin]}] }
    south { set ok [expr {[$box yMin] == [$die yMin]}] }
    north { set ok [expr {[$box yMax] == [$die yMax] && [$box xMax] <= [$notch xMin]}] }
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
result pins [expr {[llength $misplaced] == 0}] \
  "$signal_pins signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# Macro orientation by tier
set bad_macros {}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  incr macro_count
  regexp {g_sram\\?\[([0-9]+)\\?\]} [$inst getName] -> index
  set buffer [expr {$index / $macros_per_tier}]
  set slot [expr {$index % $macros_per_tier}]
  foreach {tier spec} $tiers {
    if {[dict get $spec buffer] == $buffer} {
      break
    }
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set faces_east [expr {$slot % 2 == 0}]
  set low [expr {round([dict get $spec x0] * $dbu)}]
  set high [expr {$low + round($tier_width * $dbu)}]
  if {[dict get $spec edge] eq "north"} {
    set expected [expr {$faces_east ? "R180" : "MX"}]
    set on_edge [expr {[$die yMax] - [$box yMax] < round(0.1 * $dbu)}]
  } else {
    set expected [expr {$faces_east ? "MY" : "R0"}]
    set on_edge [expr {[$box yMin] == [$die yMin]}]
  }
  if {$orient ne $expected || !$on_edge || [$box xMin] < $low || [$box xMax] > $high} {
    lappend bad_macros "[$inst getName] tier $tier $orient"
  }
}
result macros [expr {$macro_count == 3 * $macros_per_tier && [llength $bad_macros] == 0}] \
  "$macro_count macros, [llength $bad_macros] off their tier or orientation [lrange $bad_macros 0 2]"

# Scan chains
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set next [$gate findITerm CLK]
    if {$next eq "NULL"} {
      set next [$gate findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# The scan input a net reaches, through buffers and inverters that repair added
proc next_scan_flop {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Spare flops stay out of the chains, with their SE on the tie-low of their group.
set flop_total 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr flop_total
    }
  }
}
set chain_errors {}
set stitched 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set domain [expr {$chain == $fabric_chain ? "fabric_clk" : "core_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set next [next_scan_flop $net]
    if {[llength $next] != 1} {
      break
    }
    set last [lindex $next 0]
    incr length
    if {[clock_port $last] ne $domain} {
      lappend chain_errors "chain $chain: [$last getName] not on $domain"
    }
    set net [[$last findITerm QN] getNet]
  }
  set reaches_port 0
  set search [list $net]
  while {[llength $search]} {
    set search [lassign $search net]
    if {[llength [$net getBTerms]]} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set reaches_port 1
        }
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend search [$output getNet]
          }
        }
      }
    }
  }
  if {!$reaches_port} {
    lappend chain_errors "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && [regexp [format {\.%s(\\?\[[0-9]+\\?\])?(\$|$)} $sync_first_stage] [$last getName]]} {
    lappend chain_errors "chain $chain ends on [$last getName]"
  }
  if {$length == 0} {
    lappend chain_errors "chain $chain is empty"
  }
  lappend lengths $length
  incr stitched $length
}
result chains [expr {[llength $chain_errors] == 0 && $stitched == $flop_total}] \
  "$scan_chains chains, lengths [join $lengths { }], $stitched of $flop_total scan flops,\
  $spare_flops spare flops left out [lrange $chain_errors 0 2]"

set enable_errors 0
set enable_pins 0
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se eq "NULL" || ![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr enable_pins
  set net [$se getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL" && [llength [$net getBTerms]] == 0} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set net "NULL"
      break
    }
    set input "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      set net "NULL"
      break
    }
    set net [$input getNet]
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
    incr enable_errors
  }
}
result scan_enable [expr {$enable_errors == 0}] \
  "$enable_errors of $enable_pins SE pins of scan flops and clock gates do not reach scan_en"

if {$failures} {
  puts "floorplan check: FAIL ($failures)"
  exit 1
}
puts "floorplan check: PASS"
