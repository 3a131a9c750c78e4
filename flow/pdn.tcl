# Power grid: rails, M5 ladder, M6 and M7 mesh, macro straps
set previous_stage 2_floorplan
source [file join [file dirname [info script]] setup.tcl]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M7 straps are the block's supply pins. The notch carries an obstruction
# on every layer, so the straps stop at its edge.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer spec} [list M5 $ladder_m5 M6 $mesh_m6 M7 $mesh_m7] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $spec width] \
    -spacing [dict get $spec spacing] -pitch [dict get $spec pitch] \
    -offset [dict get $spec offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stacked vias between the wide M6 and M7 straps are drawn 34 nm apart by
# default, under the 45 nm cut spacing of the DRC deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $stacked_cut_pitch $stacked_cut_pitch]

# Macro straps
# Each macro's M4 supply stripes are tied to the M6 mesh by M5 straps across
# its full height.
define_pdn_grid -macro -name sram -cells $macro_master -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer M5 -width [dict get $macro_m5 width] \
  -spacing [dict get $macro_m5 spacing] -pitch [dict get $macro_m5 pitch] \
  -offset [dict get $macro_m5 offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Strap ends
# The generator runs the straps a few nanometres past the outline. They are
# cut back to it, so that no strap or supply pin reaches past the block.
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set clipped [list [expr {max([$sbox xMin], [$die xMin])}] [expr {max([$sbox yMin], [$die yMin])}] \
        [expr {min([$sbox xMax], [$die xMax])}] [expr {min([$sbox yMax], [$die yMax])}]]
      if {$clipped eq [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
        continue
      }
      set layer [$sbox getTechLayer]
      set shape [$sbox getWireShapeType]
      set direction [$sbox getDirection]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $layer {*}$clipped $shape $direction
    }
  }
}

# Supply pins
# Only the M7 straps are pins. The grid also leaves pin shapes where lower
# layers reach the outline, and the top level must not connect there, so each
# pin is rebuilt from its M7 shapes alone, cut back to the outline like the
# straps.
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set shapes {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $top_layer} {
          lappend shapes [list [$box getTechLayer] [expr {max([$box xMin], [$die xMin])}] \
            [expr {max([$box yMin], [$die yMin])}] [expr {min([$box xMax], [$die xMax])}] \
            [expr {min([$box yMax], [$die yMax])}]]
        }
      }
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        odb::dbBox_create $bpin {*}$shape
      }
      $bpin setPlacementStatus FIRM
    }
  }
}

# Results
write_db $layout_dir/3_pdn.odb
write_def $layout_dir/3_pdn.def
