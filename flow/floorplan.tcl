# Floorplan: L-shaped outline, macro tiers, taps and pins
source [file join [file dirname [info script]] setup.tcl]

# Outline
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Notch
# The north-east quarter belongs to the hash engine next door. Nothing of ours
# may sit or route there, so it gets a hard placement blockage and an
# obstruction on every layer up to the top, and its rows are removed. Its lower
# edge lies just above a row boundary so that the rail there stays whole.
create_blockage -region [list $notch_x $notch_y $die_width $die_height]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT"} {
    odb::dbObstruction_create $block $layer \
      [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
      [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
  }
  if {[$layer getName] eq $top_layer} {
    break
  }
}

# Notch corner
# Routes that turn the L's inner corner meet on M2 just below it. At 625 ps
# two runs left 2 and 3 gcells there one track over the derated capacity
# (runs route_10 and route_14), so the placer keeps its cells out of a
# corner box. The box is soft because it holds fixed taps and end caps.
set corner_reach 10.8
create_blockage -region [list [expr {$notch_x - $corner_reach}] [expr {$notch_y - $corner_reach}] \
  [expr {$notch_x + $corner_reach}] $notch_y] -soft

set notch_left [expr {round($notch_x * $dbu)}]
set notch_bottom [expr {round($notch_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_bottom || [$box xMax] <= $notch_left} {
    continue
  }
  set site_master [$row getSite]
  set site_step [$site_master getWidth]
  set sites [expr {($notch_left - [$box xMin]) / $site_step}]
  set name [$row getName]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site_master $origin_x $origin_y $orient HORIZONTAL $sites $site_step
  }
}

# Edge rows
# A row on the south or north edge has its rail, and the rails of its cells,
# centred on the outline, so half of them would lie outside. Those rows are
# removed, and with them the grid's rails and vias on the edge.
set die_top [expr {round($die_height * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == $die_top} {
    odb::dbRow_destroy $row
  }
}

# Macro tiers
# Macro k holds bank k mod 8 of chunk buffer k div 8. In a tier the end macros
# face inward and the six between stand back to back in pairs, so every pin
# edge (the macro's left edge in R0) faces one of four channels. Tier A lies
# along the north edge and is mirrored so its control pins face the logic.
set channel [expr {($tier_width - $macros_per_tier * $macro_width) / 4.0}]
set slot_x {}
set x 0.0
for {set slot 0} {$slot < $macros_per_tier} {incr slot} {
  lappend slot_x $x
  set x [expr {$x + $macro_width}]
  if {$slot % 2 == 0} {
    set x [expr {round(($x + $channel) / $site_width) * $site_width}]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
if {[llength $macros] != 3 * $macros_per_tier} {
  error "expected [expr {3 * $macros_per_tier}] $macro_master macros, found [llength $macros]"
}

foreach inst $macros {
  if {![regexp {g_sram\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    error "macro [$inst getName] has no bank index"
  }
  set buffer [expr {$index / $macros_per_tier}]
  set slot [expr {$index % $macros_per_tier}]
  foreach {tier spec} $tiers {
    if {[dict get $spec buffer] == $buffer} {
      break
    }
  }
  set x [expr {[dict get $spec x0] + [lindex $slot_x $slot]}]
  set faces_east [expr {$slot % 2 == 0}]
  if {[dict get $spec edge] eq "north"} {
    set y [expr {$die_height - $macro_height}]
    set orient [expr {$faces_east ? "R180" : "MX"}]
  } else {
    set y 0.0
    set orient [expr {$faces_east ? "MY" : "R0"}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s tier %s x %8.3f y %8.3f %s" [$inst getName] $tier $x $y $orient]
}

# Channel regions
# The port registers of the two macros that face a channel, and their clock
# gate, stay in that channel or a short way out of it. The clock tree can then
# give each macro its early clock and the registers next to it a late leaf,
# which meets the macros' hold by skew. Other cells may share the region. The
# read registers are left free: the macro drives its outputs at a fixed delay
# whatever the load, so the placer may move them toward the crossbar.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_chunk_buffers\.g_sram\\?\[([0-9]+)\\?\]\.([A-Za-z_]+)} [$inst getName] -> index cell] &&
      $cell in $channel_cells} {
    dict lappend registers $index $inst
  }
}
foreach {tier spec} $tiers {
  for {set pair 0} {$pair < $macros_per_tier / 2} {incr pair} {
    set left [expr {[dict get $spec x0] + [lindex $slot_x [expr {2 * $pair}]] + $macro_width}]
    set right [expr {[dict get $spec x0] + [lindex $slot_x [expr {2 * $pair + 1}]]}]
    if {[dict get $spec edge] eq "north"} {
      set bottom [expr {$die_height - $macro_height - $channel_reach}]
      set top $die_height
    } else {
      set bottom 0.0
      set top [expr {$macro_height + $channel_reach}]
    }
    set name "channel_${tier}$pair"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set first [expr {[dict get $spec buffer] * $macros_per_tier + 2 * $pair}]
    foreach index [list $first [expr {$first + 1}]] {
      if {![dict exists $registers $index]} {
        error "no port registers found for macro $index"
      }
      foreach inst [dict get $registers $index] {
        $group addInst $inst
      }
    }
  }
}

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Trace input, clocks of the core and scan sit in the band between tiers A
# and B on the west edge. The row and register pins lie over tiers B, C and A
# on M5, which the macros leave free, so they are set one by one from the
# given start, a few M5 tracks apart.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary $names]
}

proc place_edge_pins {names layer start y step} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {$step * [$tech_layer getPitch] / double($dbu)}]
  set offset [expr {[$tech_layer getOffset] / double($dbu)}]
  set x [expr {$offset + ceil(($start - $offset) / $pitch) * $pitch}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# The west pins stand where release 1.3 put them, which the top level has
# wired to. The pin placer put them in another order once the netlist changed.
set west_pins [port_names [lindex [dict get $pin_groups west] 1]]
set channel [open [file join [file dirname [info script]] west_pins.txt]]
set listed {}
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line name layer x y
  if {$name ni $west_pins} {
    error "west_pins.txt places $name, which is no west port"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  lappend listed $name
}
close $channel
foreach name $west_pins {
  if {$name ni $listed} {
    error "west_pins.txt does not place $name"
  }
}
place_edge_pins [port_names [lindex [dict get $pin_groups south] 1]] $pin_layer_vertical \
  [lindex [dict get $pin_groups south] 0] 0 [dict get $pin_track_step south]
place_edge_pins [port_names [lindex [dict get $pin_groups north] 1]] $pin_layer_vertical \
  [lindex [dict get $pin_groups north] 0] $die_height [dict get $pin_track_step north]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Results
write_db $layout_dir/2_floorplan.odb
write_def $layout_dir/2_floorplan.def
report_design_area
