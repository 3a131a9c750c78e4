# Routing of the ECO's nets, with the wiring of every other net held
source [file join [file dirname [info script]] .. config.tcl]

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

set patch_nets {}
set channel [open $::env(ECO_NETS)]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    dict set patch_nets [lindex $line 0] 1
  }
}
close $channel

# Held nets
# The router moves routed neighbours to make way, whatever their wire type or
# dont_touch, so every other net becomes a special net whose shapes it can
# only route around. Only the listed nets keep regular wiring, and that is
# taken off so that they are routed afresh.
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $patch_nets [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "route_held: $held nets held with $shapes shapes, [dict size $patch_nets] nets to route"

# Routing
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -bottom_routing_layer M2 -top_routing_layer $top_layer
write_def $::env(ECO_ROUTED_DEF)
