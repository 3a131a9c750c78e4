# Placement: global placement, design and timing repair, detailed placement
set previous_stage 4_scan
source [file join [file dirname [info script]] setup.tcl]

# Global placement
# The scan chains were stitched on the first placement, so this one goes on
# from it and keeps each chain local. The placer's own buffering passes are
# not kept. They run on rough places, and in route_05 they left 8,332
# buffers and inverters that the repair below then reworked (run place_02).
global_placement -incremental -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

# Spare cells
# The groups are made here, on placed logic and before any repair, so that
# no repair sees them as free room and the legalizer makes room for them.
source [file join [file dirname [info script]] spares.tcl]

# Input buffers
# Every input gets a buffer of its own next to its pin, which also takes the
# wire to its loads off the outside driver. Outputs come straight from their
# registers: buffers for the 258 row outputs would crowd the top of tier C,
# where the row wires come up over the macros, and overflowed there.
buffer_ports -inputs

# Outputs that share their net with logic
# The last flop of a scan chain can also feed logic (scan_out[3] and [9]), so
# such an output gets a buffer that drives the port alone.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
    insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_ports [$bterm getName]] \
      -buffer_name port_buffer -net_name port_net
  }
}

# Clock gates
# The placer pulls a clock gate toward the driver of its enable. The ten
# network stage gates stood 38 to 143 um from the registers they clock, so
# each stage's branch ran that far below its gate and consecutive stages met
# only high in the tree (run route_10). Each gate goes to the middle of its
# registers, where its branch starts, and the network's gates, whose
# registers overlap, come to lie within a few um of each other (run route_11).
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  incr gates_moved
}
puts "clock gates: $gates_moved placed at their registers"

# Repair
# Setup repair aims 25 ps past zero. Between the clock tree and the ECO the
# worst slack moved by up to 15 ps either way (runs route_03 and route_04),
# and an aim of zero left +12.8 ps after the tree.
set setup_margin 25
estimate_parasitics -placement
repair_design

# Macro ties
# Tie separation gives each unused write data pin of a macro a tie cell of
# its own, 744 in all, though every such pin sits on the macro's pin edge.
# One tie of each kind now serves all the tied pins of a macro.
set ties_before 0
set ties_removed 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set kept [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set other_loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers $pin
      } elseif {[$pin getInst] ne $inst} {
        incr other_loads
      }
    }
    if {[llength $drivers] != 1 || $other_loads > 0} {
      continue
    }
    set tie [[lindex $drivers 0] getInst]
    set kind [[$tie getMaster] getName]
    if {![string match TIE* $kind]} {
      continue
    }
    if {![dict exists $kept $kind]} {
      dict set kept $kind $net
      incr ties_before
      continue
    }
    set kept_net [dict get $kept $kind]
    if {$kept_net eq $net} {
      continue
    }
    incr ties_before
    foreach pin [$net getITerms] {
      if {[$pin getInst] eq $inst} {
        $pin disconnect
        $pin connect $kept_net
      }
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr ties_removed
  }
}
puts "macro ties: $ties_removed of $ties_before removed"

# The later repairs would give every tied pin its own tie again.
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
          $net setDoNotTouch 1
          [$pin getInst] setDoNotTouch 1
        }
      }
    }
  }
}

# Setup repair sizes cells and rebuilds logic, but adds no buffers. Its
# buffering pass works on nets across the whole block, on paths that meet as
# well, and took 2,915 buffers for 110 ends short of the aim (run place_02).
# The clock tree stage repairs again with buffering allowed.
repair_timing -setup -setup_margin $setup_margin -sequence {size swap vt_swap remap}

# Detailed placement
detailed_placement
improve_placement

# Spares keep their legal sites from here on. FIRM holds them through the
# detailed placements of the clock tree and ECO stages, which move PLACED
# cells only.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement
global_connect

# Results
write_db $layout_dir/5_place.odb
write_def $layout_dir/5_place.def
write_verilog $layout_dir/5_place.v

# Reports
estimate_parasitics -placement
source [file join [file dirname [info script]] report_placed.tcl]
