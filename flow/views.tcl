# Liberty view of the finished block at one corner (VIEW_CORNER)
set previous_stage 9_final
source [file join [file dirname [info script]] setup.tcl]
set corner [setting VIEW_CORNER slow]
set handoff_dir [file normalize [setting HANDOFF_DIR $root/build/cavern_mts/handoff]]

# Constraints without driving cells
# The model would add the clock port's driver to every arc, and the top level
# counts its own drivers. Each corner has a session and a folder of its own,
# because with several corners loaded a view can take another corner's clock
# to output, and sessions may run side by side.
set view_dir $layout_dir/views/$corner
file mkdir $view_dir
foreach file [glob [file dirname $sdc_file]/*.sdc] {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set channel [open $view_dir/[file tail $file] w]
  puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
  close $channel
}

# Corner libraries
# setup.tcl has read the slow corner. Another corner's cells are read on top
# of it, and the scene takes its delays from them. The macro has a typical
# view only and serves every corner.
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
set cell_library [lindex $libraries 0]
lappend libraries $platform_dir/lib/NLDM/$macro_master.lib

set_mode views
define_scene $corner -liberty $libraries
read_spef $handoff_dir/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $view_dir/[file tail $sdc_file]

# Model
# It is written beside the constraints and reaches the hand-off only once
# the edits below have passed, so that a failed run leaves no view behind.
set model_file $view_dir/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner $model_file

# Operating conditions
# The model's header gives 0.70 V and 25 C at every corner. It is given the
# corner's own process, voltage and temperature from the cell library, so
# that a tool matching libraries by voltage pairs it with the right cells.
set channel [open "| gzip -dcf $cell_library"]
set cells [read $channel]
close $channel
set channel [open $model_file]
set model [read $channel]
close $channel
foreach key {nom_process nom_temperature nom_voltage} {
  if {![regexp "\\m$key\\s*:\\s*(\[0-9.\]+)" $cells -> value($key)]} {
    error "no $key in $cell_library"
  }
  if {![regsub "(\\m$key\\s*:\\s*)\[0-9.\]+" $model "\\1$value($key)" model]} {
    error "no $key in $model_file"
  }
}
if {![regsub {(voltage_map\s*\(\s*"?VDD"?\s*,\s*)[0-9.]+} $model "\\1$value(nom_voltage)" model]} {
  error "no VDD voltage_map in $model_file"
}

# Clock to output
# The model's setup and hold arcs carry the derates, but its clock-to-output
# arcs do not, which left the outputs 5% optimistic at each edge. Those arcs
# are scaled by the late derate, and the groups that hold the early times by
# the early one. This is exact while cells and nets share one derate, and no
# output path passes a macro.
set derates {}
foreach file [glob $view_dir/*.sdc] {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$} $line -> side kind number]} {
      dict set derates $side $kind $number
    }
  }
  close $channel
}
foreach side {early late} {
  if {![dict exists $derates $side cell] || ![dict exists $derates $side net]
      || [dict get $derates $side cell] != [dict get $derates $side net]} {
    error "no single $side derate for cells and nets in the constraints"
  }
}

set scaled 0
set start 0
while {[regexp -indices -start $start {\n( *)timing\(\) \{\n} $model group indent]} {
  set end [string first "\n[string range $model {*}$indent]\}\n" $model [lindex $group 1]]
  if {$end < 0} {
    error "unterminated timing group in $model_file"
  }
  set text [string range $model [lindex $group 0] $end]
  set start [expr {[lindex $group 0] + 1}]
  if {![regexp {timing_type\s*:\s*(rising_edge|falling_edge)\s*;} $text]} {
    continue
  }
  set side [expr {[regexp {\msdf_cond\s*:} $text] ? "early" : "late"}]
  set factor [dict get $derates $side cell]
  set pattern {(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^)]*)\)}
  set number {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?}
  set new ""
  set from 0
  foreach {whole head values} [regexp -all -inline -indices $pattern $text] {
    set values [string range $text {*}$values]
    regsub -all -- $number $values "\[format %.3f \[expr {&*$factor}\]\]" values
    append new [string range $text $from [lindex $head 1]] [subst -nobackslashes -novariables $values] ")"
    set from [expr {[lindex $whole 1] + 1}]
    incr scaled
  }
  append new [string range $text $from end]
  set model [string replace $model [lindex $group 0] $end $new]
  set start [expr {[lindex $group 0] + [string length $new]}]
}
if {$scaled == 0} {
  error "no clock-to-output arc in $model_file"
}

# Port wires
# The writer times each input's wire for a step at the port, so a slow edge
# left setup up to 4 ps optimistic on the longest input nets. It times each
# output's wire at a few loads of its driver's own table only, and between
# them the delay bends, because the wire's resistance shields the outside
# load (up to 2 ps at 5 to 10 fF). Each input is therefore timed again on the
# routed nets at every slew of its check tables, and each output at loads
# 2.5 to 10 fF apart, and the tables take those times. Rows keep the view's
# offsets for the clock slew, which come from the clock tree alone.
proc table_rows {values} {
  set rows {}
  foreach row [regexp -all -inline {"[^"]*"} $values] {
    lappend rows [split [string trim $row {"}] ","]
  }
  return $rows
}

proc table_values {rows} {
  set lines {}
  foreach row $rows {
    set numbers {}
    foreach value $row {
      lappend numbers [format %.3f $value]
    }
    lappend lines "\"[join $numbers ,]\""
  }
  return " values([join $lines ",\\\n "]);"
}

proc worst_path {args} {
  return [lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
}

proc port_groups {text} {
  set groups {}
  set start 0
  while {[regexp -indices -start $start {\n( *)timing\(\) \{\n} $text group indent]} {
    set end [string first "\n[string range $text {*}$indent]\}\n" $text [lindex $group 1]]
    if {$end < 0} {
      error "unterminated timing group"
    }
    lappend groups [lindex $group 0] $end
    set start $end
  }
  return $groups
}

set templates {}
foreach {whole name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $model] {
  dict set templates $name body $body
  foreach {line axis variable} [regexp -all -inline {variable_(\d)\s*:\s*(\w+)\s*;} $body] {
    regexp "index_$axis\\(\"(\[^\"\]*)\"\\)" $body -> values
    dict set templates $name $variable [list $axis [split $values ,]]
  }
}

# Tables of every port
set table_pattern {\m(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\((\w+)\) \{\s*values\(([^)]*)\);\s*\}}
set chunks {}
foreach {whole indent name} [regexp -all -inline -indices {\n( *)pin\("([^"]+)"\) \{\n} $model] {
  set end [string first "\n[string range $model {*}$indent]\}\n" $model [lindex $whole 1]]
  if {$end < 0} {
    error "unterminated pin group in $model_file"
  }
  lappend chunks [lindex $whole 0] $end [string range $model {*}$name]
}

set pins {}
foreach {start end name} $chunks {
  set text [string range $model $start $end]
  regexp {direction\s*:\s*(\w+)\s*;} $text -> direction
  set groups {}
  foreach {from to} [port_groups $text] {
    set group [string range $text $from $to]
    regexp {related_pin\s*:\s*"?(\w+)"?\s*;} $group -> clock
    regexp {timing_type\s*:\s*(\w+)\s*;} $group -> type
    set tables {}
    foreach {table kind template values} [regexp -all -inline $table_pattern $group] {
      dict set tables $kind $template
    }
    lappend groups [dict create clock $clock type $type early [regexp {\msdf_cond\s*:} $group] tables $tables]
  }
  dict set pins $name [dict create direction $direction groups $groups]
}

proc check_type {type} {
  return [regexp {^(setup|hold)_(rising|falling)$} $type]
}

# Inputs at the slews of their tables
# Each column of a check table is one slew at the port, and every input
# takes the slew of the same column at once.
set columns 0
dict for {name pin} $pins {
  foreach group [dict get $pin groups] {
    if {![check_type [dict get $group type]]} {
      continue
    }
    foreach template [dict values [dict get $group tables]] {
      lassign [dict get $templates $template related_pin_transition] axis clock_slews
      lassign [dict get $templates $template constrained_pin_transition] axis slews
      if {$axis != 2 || [lindex $clock_slews 0] != 0} {
        error "$name: check table $template is not clock slew from 0 by port slew"
      }
      if {[dict exists $pins $name slews] && [dict get $pins $name slews] ne $slews} {
        error "$name: check tables with different port slews"
      }
      dict set pins $name slews $slews
      set columns [expr {max($columns, [llength $slews])}]
    }
  }
}

set input_slacks {}
for {set column 0} {$column < $columns} {incr column} {
  dict for {name pin} $pins {
    if {[dict exists $pin slews] && $column < [llength [dict get $pin slews]]} {
      set_input_transition [lindex [dict get $pin slews] $column] [get_ports $name]
    }
  }
  dict for {name pin} $pins {
    if {![dict exists $pin slews] || $column >= [llength [dict get $pin slews]]} {
      continue
    }
    foreach group [dict get $pin groups] {
      set type [dict get $group type]
      if {![check_type $type]} {
        continue
      }
      set side [expr {[string match setup_* $type] ? "max" : "min"}]
      set clock [dict get $group clock]
      foreach edge {rise fall} {
        set path [worst_path -${edge}_from [get_ports $name] -to [get_clocks $clock] -path_delay $side]
        if {$path eq ""} {
          error "no $side path from $edge at $name to $clock"
        }
        dict set input_slacks $name $type $clock $edge $column [get_property $path slack]
      }
    }
  }
}
set_input_transition 0 [all_inputs]

# Outputs at more loads
# Every output table of a port takes one load axis: the points of all its
# tables, and more points 2.5 to 10 fF apart above the port net's own
# capacitance. Each column sets every output to its own point at once.
set outside_loads {2.5 5 7.5 10 12.5 15 20 25 30 35 40 50 60 70 80}
set columns 0
dict for {name pin} $pins {
  if {[dict get $pin direction] ne "output"} {
    continue
  }
  set points {}
  foreach group [dict get $pin groups] {
    if {[dict get $group type] ni {rising_edge falling_edge}} {
      continue
    }
    foreach template [dict values [dict get $group tables]] {
      if {[dict exists $templates $template input_net_transition]
          && [lindex [dict get $templates $template input_net_transition] 1 0] != 0} {
        error "$name: output table $template does not start at clock slew 0"
      }
      lappend points {*}[lindex [dict get $templates $template total_output_net_capacitance] 1]
    }
  }
  if {![llength $points]} {
    continue
  }
  set points [lsort -real -unique $points]
  set own [lindex $points 0]
  set largest [lindex $points end]
  foreach load $outside_loads {
    set point [expr {$own + $load}]
    set near 0
    foreach existing $points {
      set near [expr {$near || abs($existing - $point) < 1.0}]
    }
    if {!$near && $point < $largest} {
      lappend points $point
    }
  }
  set points [lsort -real $points]
  dict set pins $name loads $points
  set columns [expr {max($columns, [llength $points])}]
}

set output_times {}
for {set column 0} {$column < $columns} {incr column} {
  dict for {name pin} $pins {
    if {[dict exists $pin loads] && $column < [llength [dict get $pin loads]]} {
      set loads [dict get $pin loads]
      set_load -pin_load [expr {[lindex $loads $column] - [lindex $loads 0]}] [get_ports $name]
    }
  }
  dict for {name pin} $pins {
    if {![dict exists $pin loads] || $column >= [llength [dict get $pin loads]]} {
      continue
    }
    set port [get_ports $name]
    foreach group [dict get $pin groups] {
      if {[dict get $group type] ni {rising_edge falling_edge}} {
        continue
      }
      set clock [dict get $group clock]
      set side [expr {[dict get $group early] ? "min" : "max"}]
      foreach edge {rise fall} {
        set path [worst_path -from [get_clocks $clock] -${edge}_to $port -path_delay $side]
        if {$path eq ""} {
          error "no $side path from $clock to $edge at $name"
        }
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        dict set output_times $name $clock $side $edge $column \
          [list $arrival [get_property $port slew_${side}_$edge]]
      }
    }
  }
}

# New tables
# An output's routed time at its own load must lie within 2 ps of the view,
# which shows that both count from the same clock edge and derate: another
# edge or a missing 5% derate on some 380 ps of clock would differ by 19 ps
# or more. The differences are small but not nil, and their cause in the
# model writer was not found: at SS the largest was 0.53 ps on route_17 and
# 1.03 ps on route_18, the layout of release 1.6, which stopped a bound of
# 1 ps (sign-off run 13's first build). The tables are rebuilt from the
# routed times below, and check_timing_model compares the views with the
# routed block.
set view_tolerance 2.0
set new_templates {}
set rebuilt 0
foreach {name end start} [lreverse $chunks] {
  set text [string range $model $start $end]
  foreach {to from} [lreverse [port_groups $text]] {
    set group [string range $text $from $to]
    regexp {related_pin\s*:\s*"?(\w+)"?\s*;} $group -> clock
    regexp {timing_type\s*:\s*(\w+)\s*;} $group -> type
    set side [expr {[regexp {\msdf_cond\s*:} $group] ? "min" : "max"}]
    set new ""
    set last 0
    foreach {whole kind template values} [regexp -all -inline -indices $table_pattern $group] {
      set kind [string range $group {*}$kind]
      set template [string range $group {*}$template]
      set rows [table_rows [string range $group {*}$values]]
      set edge [expr {[string match *rise* $kind] ? "rise" : "fall"}]
      if {[check_type $type]} {
        # Columns move by the routed change of slack with the port slew
        set slacks [dict get $input_slacks $name $type $clock $edge]
        set reference [lindex $rows 0]
        set table {}
        foreach row $rows {
          set shifted {}
          for {set column 0} {$column < [llength $row]} {incr column} {
            set routed [expr {[dict get $slacks 0] - [dict get $slacks $column]}]
            set view [expr {[lindex $reference $column] - [lindex $reference 0]}]
            lappend shifted [expr {[lindex $row $column] + $routed - $view}]
          }
          lappend table $shifted
        }
        set rows $table
      } elseif {$type in {rising_edge falling_edge}} {
        # Output tables are timed on the routed net at every point
        set axis [lindex [dict get $templates $template total_output_net_capacitance] 0]
        set slew [string match *_transition $kind]
        set times [dict get $output_times $name $clock $side $edge]
        set points [dict get $pins $name loads]
        set difference [expr {[lindex [dict get $times 0] $slew] - [lindex $rows 0 0]}]
        if {$slew == 0 && abs($difference) > $view_tolerance} {
          error "$name $kind: routed and view differ by $difference at the net's own load"
        }
        set table {}
        foreach row $rows {
          set offset [expr {$slew ? 0 : [lindex $row 0] - [lindex $rows 0 0]}]
          set values {}
          for {set column 0} {$column < [llength $points]} {incr column} {
            lappend values [expr {[lindex [dict get $times $column] $slew] + $offset}]
          }
          lappend table $values
        }
        set rows $table
        set axis_values {}
        foreach point $points {
          lappend axis_values [format %.4f $point]
        }
        set body [dict get $templates $template body]
        regsub "index_$axis\\(\"\[^\"\]*\"\\)" $body "index_$axis\(\"[join $axis_values ,]\"\)" body
        if {![dict exists $new_templates $body]} {
          dict set new_templates $body port_load_[expr {[dict size $new_templates] + 1}]
        }
        set template [dict get $new_templates $body]
      } else {
        continue
      }
      append new [string range $group $last [expr {[lindex $whole 0] - 1}]]
      append new "$kind\($template\) \{\n[table_values $rows]\n        \}"
      set last [expr {[lindex $whole 1] + 1}]
      incr rebuilt
    }
    append new [string range $group $last end]
    set text [string replace $text $from $to $new]
  }
  set model [string replace $model $start $end $text]
}
if {$rebuilt == 0} {
  error "no port table rebuilt in $model_file"
}
set definitions ""
dict for {body name} $new_templates {
  append definitions "  lu_table_template($name) \{$body\}\n"
}
set position [string first "  lu_table_template(" $model]
set model [string range $model 0 [expr {$position - 1}]]$definitions[string range $model $position end]
puts "views: $rebuilt port tables rebuilt, [dict size $new_templates] load templates added"

set channel [open $model_file w]
puts -nonewline $channel $model
close $channel
file rename -force $model_file $handoff_dir/${design}_$corner.lib
