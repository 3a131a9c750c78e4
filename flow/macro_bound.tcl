# SRAM paths of the finished block at one corner, with the macro's typical view or one scaled to it
set previous_stage 9_final
source [file join [file dirname [info script]] setup.tcl]
set corner [setting MACRO_BOUND_CORNER slow]
set view [setting MACRO_BOUND_VIEW bound]
set bound_dir [file normalize [setting MACRO_BOUND_DIR $root/build/cavern_mts/macro_bound]]
file mkdir $bound_dir

# Constraints
# The scaled view stands for the macro at the corner, so the SDC's wider derate
# on the macro, which covers its missing corners, is dropped and the macro
# takes the 5% of every cell. Keeping it would count the corner twice.
set sdc_dir $bound_dir/sdc_$view
file mkdir $sdc_dir
set dropped 0
foreach file [glob [file dirname $sdc_file]/*.sdc] {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  if {$view eq "bound"} {
    set kept [lsearch -all -inline -not -regexp $lines "^\\s*set_timing_derate\\M.*\\m$macro_master\\M"]
    incr dropped [expr {[llength $lines] - [llength $kept]}]
    set lines $kept
  }
  set channel [open $sdc_dir/[file tail $file] w]
  puts $channel [join $lines "\n"]
  close $channel
}
if {$view eq "bound" && $dropped != 2} {
  error "expected the early and late derate of $macro_master in the constraints, found $dropped lines"
}

# Corner libraries
# setup.tcl has read the slow corner and the typical macro. The corner's cells
# and the scaled macro are read on top, and the scene takes its delays from them.
set process [dict get {slow SS typical TT fast FF} $corner]
set libraries {}
foreach flavor $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set pattern asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_*.lib*
    lappend libraries [lindex [glob $platform_dir/lib/NLDM/$pattern] 0]
  }
}
if {$corner ne "slow"} {
  foreach file $libraries {
    read_liberty $file
  }
}
set macro_library $platform_dir/lib/NLDM/$macro_master.lib
if {$view eq "bound" && $corner ne "typical"} {
  set macro_library $bound_dir/${macro_master}_$corner.lib
  read_liberty $macro_library
}
lappend libraries $macro_library

set_mode macro_bound
define_scene $corner -liberty $libraries
read_spef $layout_dir/9_final.spef
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $sdc_file]

# Macros and their pins
set macro_cells {}
foreach cell [get_cells -hierarchical -filter "ref_name == $macro_master"] {
  dict set macro_cells [get_full_name $cell] $cell
}
set macros [lsort -dictionary [dict keys $macro_cells]]
if {[llength $macros] != 3 * $macros_per_tier} {
  error "expected [expr {3 * $macros_per_tier}] $macro_master macros, found [llength $macros]"
}
set pin_groups {addr_in address ce_in enable we_in enable wd_in write_data rd_out read_data}

proc pin_group {pin} {
  set port [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] ""]
  if {![dict exists $::pin_groups $port]} {
    return ""
  }
  return [dict get $::pin_groups $port]
}

proc net_pins {pin direction} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == $direction"]
}

proc is_register {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isSequential]
}

proc is_tie {cell} {
  return [regexp {^TIE} [get_property $cell ref_name]]
}

# Operating points
# At the typical corner, every cell arc between a macro pin and the nearest
# registers is written with the input slew and the effective load that delay
# calculation used for each output edge.
if {$corner eq "typical"} {
  proc write_arc {channel role group macro_pin from to} {
    with_output_to_variable text {report_dcalc -from $from -to $to -digits 3}
    set cell [get_property [get_property $to instance] ref_name]
    set headers [regexp -all -inline -indices -line {^\S+ [\^v] -> \S+ ([\^v])$} $text]
    set count 0
    foreach {header edge} $headers {
      set section [string range $text [lindex $header 1] end]
      if {![regexp {input_net_transition = ([0-9.]+)} $section -> slew]
          || ![regexp {total_output_net_capacitance = ([0-9.]+)} $section -> load]} {
        error "no table point in the delay calculation of [get_full_name $from] to [get_full_name $to]"
      }
      puts $channel [format "point %s %s %s %s %s %s %s %s %s" $role $group [get_full_name $macro_pin] $cell \
        [get_property $from lib_pin_name] [get_property $to lib_pin_name] \
        [expr {[string range $text {*}$edge] eq "^" ? "rise" : "fall"}] $slew $load]
      incr count
    }
    return $count
  }

  proc walk_back {channel group macro_pin pin depth} {
    foreach driver [net_pins $pin output] {
      set cell [get_property $driver instance]
      if {[is_tie $cell]} {
        continue
      }
      if {[is_register $cell]} {
        set clock [get_pins -of_objects $cell -filter "is_register_clock"]
        write_arc $channel driver $group $macro_pin $clock $driver
        continue
      }
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[write_arc $channel driver $group $macro_pin $input $driver] > 0 && $depth > 1} {
          walk_back $channel $group $macro_pin $input [expr {$depth - 1}]
        }
      }
    }
  }

  proc walk_forward {channel group macro_pin pin depth} {
    foreach load [net_pins $pin input] {
      set cell [get_property $load instance]
      if {[is_register $cell]} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[write_arc $channel load $group $macro_pin $load $output] > 0 && $depth > 1} {
          walk_forward $channel $group $macro_pin $output [expr {$depth - 1}]
        }
      }
    }
  }

  set channel [open $bound_dir/points.txt w]
  foreach name $macros {
    foreach pin [get_pins -of_objects [dict get $macro_cells $name]] {
      set group [pin_group $pin]
      if {$group eq "read_data"} {
        walk_forward $channel $group $pin $pin 4
      } elseif {$group ne ""} {
        walk_back $channel $group $pin $pin 4
      }
    }
  }
  close $channel
  exit
}

# View in use
# The macro's clock-to-output delay and its setup or hold time, as the scene
# uses them, must be those of the view asked for.
set check [dict get {slow setup fast hold} $corner]
set side [dict get {setup max hold min} $check]
set macro [dict get $macro_cells [lindex $macros 0]]
set clock_pin [get_pins -of_objects $macro -filter "is_register_clock"]
set read_pin ""
set data_pin ""
foreach pin [get_pins -of_objects $macro] {
  if {$read_pin eq "" && [pin_group $pin] eq "read_data" && [llength [net_pins $pin input]] > 0} {
    set read_pin $pin
  }
  if {$data_pin eq "" && [pin_group $pin] eq "address"} {
    set data_pin $pin
  }
}
with_output_to_variable text {report_dcalc -from $clock_pin -to $read_pin -$side -digits 3}
if {![regexp -line {^Library: (\S+)} $text -> used_library] || ![regexp {Delay = ([0-9.]+)} $text -> delay]} {
  error "no delay of [get_full_name $clock_pin] to [get_full_name $read_pin]"
}
with_output_to_variable text {report_checks -path_delay $side -to $data_pin -format full -digits 3}
if {![regexp "library $check time" $text] || ![regexp "(-?\[0-9.\]+)\\s+\\S+\\s+library $check time" $text -> constraint]} {
  error "no library $check time at [get_full_name $data_pin]"
}
# The report gives the setup time as a negative step.
set constraint [expr {abs($constraint)}]
set summary "view  $corner $view library $used_library clock to rd_out [format %.1f $delay] ps\
  $check [format %.1f $constraint] ps"
if {$view ne "bound" && $used_library ne $macro_master} {
  error "$summary, but the sign-off's view is $macro_master"
}
if {$view eq "bound"} {
  set channel [open $bound_dir/expected_$corner.txt]
  lassign [read $channel] expected_delay expected_setup expected_hold
  close $channel
  set expected_constraint [expr {$check eq "setup" ? $expected_setup : $expected_hold}]
  if {$used_library ne "${macro_master}_${corner}_bound" || abs($delay - $expected_delay) > 0.05
      || abs($constraint - $expected_constraint) > 0.05} {
    error "$summary, but the scaled view gives $expected_delay ps and $check $expected_constraint ps"
  }
}

# Slack of every macro pin
# A pin tied off or left open has no path, and every other pin must have one.
set title "$corner $check"
if {$view ne "bound"} {
  append title ", sign-off view"
}
set by_macro {}
set by_group {}
set counts {}
foreach name $macros {
  foreach pin [get_pins -of_objects [dict get $macro_cells $name]] {
    set group [pin_group $pin]
    if {$group eq ""} {
      continue
    }
    if {$group eq "read_data"} {
      set open [expr {[llength [net_pins $pin input]] == 0}]
    } else {
      set drivers [net_pins $pin output]
      set open [expr {[llength $drivers] == 0 || [is_tie [get_property [lindex $drivers 0] instance]]}]
    }
    if {$open} {
      dict incr counts $group,open
      continue
    }
    dict incr counts $group,pins
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    dict incr counts $group,timed
    dict lappend by_group $group [list $slack [get_full_name $pin] $pin]
    if {![dict exists $by_macro $name $group] || $slack < [dict get $by_macro $name $group]} {
      dict set by_macro $name $group $slack
    }
  }
}

# Clock lead of each macro over the registers that drive it
proc rising_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set leads {}
foreach name $macros {
  set macro [dict get $macro_cells $name]
  set registers {}
  foreach cell [get_fanin -to [get_pins -of_objects $macro -filter "direction == input"] \
                  -startpoints_only -flat -only_cells] {
    if {[get_full_name $cell] ne [get_full_name $macro] && [is_register $cell]} {
      lappend registers [get_pins -of_objects $cell -filter "is_register_clock"]
    }
  }
  set earliest [tcl::mathfunc::min {*}[lmap pin $registers {rising_arrival $pin}]]
  dict set leads $name [expr {$earliest - [rising_arrival [get_pins -of_objects $macro -filter "is_register_clock"]]}]
}

# Report
set groups {address enable write_data read_data}
set channel [open $bound_dir/${corner}_$view.txt w]
puts $channel $summary
puts $channel "$title by group"
foreach group $groups {
  set ranked [lsort -real -index 0 [dict get $by_group $group]]
  puts $channel [format "group %-6s %-5s %-5s %-10s pins %4d  timed %4d  open %4d  worst %7.1f ps  at %s" \
    $view $corner $check $group [dict get $counts $group,pins] [dict get $counts $group,timed] \
    [expr {[dict exists $counts $group,open] ? [dict get $counts $group,open] : 0}] \
    {*}[lrange [lindex $ranked 0] 0 1]]
}

puts $channel "$title by macro"
puts $channel [format "%-44s %8s %8s %8s %8s %8s" macro address enable write read lead]
foreach name $macros {
  set line [format "%-44s" $name]
  foreach group $groups {
    append line [format " %8.1f" [dict get $by_macro $name $group]]
  }
  puts $channel "$line [format %8.1f [dict get $leads $name]]"
}

puts $channel "$title worst"
foreach group $groups {
  foreach entry [lrange [lsort -real -index 0 [dict get $by_group $group]] 0 9] {
    lassign $entry slack name pin
    with_output_to_variable text {report_checks -path_delay $side -through $pin -digits 1}
    if {![regexp -line {^Startpoint: (\S+)} $text -> startpoint] || ![regexp -line {^Endpoint: (\S+)} $text -> endpoint]} {
      error "no path through $name"
    }
    if {$group eq "read_data"} {
      puts $channel [format "path  %-10s %7.1f ps  %s -> %s" $group $slack $name $endpoint]
    } else {
      puts $channel [format "path  %-10s %7.1f ps  %s -> %s" $group $slack $startpoint $name]
    }
  }
}

puts $channel "$title worst path"
set worst [lindex [lsort -real -index 0 [concat {*}[dict values $by_group]]] 0 2]
with_output_to_variable text {report_checks -path_delay $side -through $worst \
  -format full_clock_expanded -fields {slew cap} -digits 1}
puts $channel $text
close $channel
