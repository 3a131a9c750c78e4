# Run-time copy of the ASAP7 platform with the metal stack cut to M7

if {[llength $argv] != 2} {
  puts stderr "usage: restrict_layers.tcl SOURCE_PLATFORM TARGET"
  exit 2
}
lassign $argv source_dir target_dir
set source_dir [file normalize $source_dir]
set target_dir [file normalize $target_dir]
set top_layer M7
set tech_lef_name asap7_tech_1x_201209.lef

proc fail {message} {
  puts stderr "restrict_layers: $message"
  exit 1
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Fresh copy
# The copy is made in a staging folder and swapped in only once it passes its
# own checks, so a failed run leaves no half-made platform behind.
if {![file isfile $source_dir/lef/$tech_lef_name]} {
  fail "no ASAP7 platform at $source_dir"
}
set staging $target_dir.staging
file delete -force $staging
file mkdir [file dirname $target_dir]
file copy $source_dir $staging

# Layers above the top layer
# Layers are defined bottom up, so every LAYER block after the top layer's
# END is above it (V7, M8, V8, M9, V9 and Pad in this kit).
set tech_lef $staging/lef/$tech_lef_name
set lines [split [read_text $tech_lef] "\n"]
set removed {}
set above 0
foreach line $lines {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name] && $above} {
    lappend removed $name
  }
  if {[regexp "^END\\s+$top_layer\\s*$" $line]} {
    set above 1
  }
}
if {![llength $removed]} {
  fail "found no layer above $top_layer in $tech_lef_name"
}

# Technology LEF without them
# A LAYER, VIA or VIARULE block goes if it defines or uses a removed layer.
set kept {}
set block {}
set block_name ""
foreach line $lines {
  if {$block_name eq ""} {
    if {[regexp {^(?:LAYER|VIA|VIARULE)\s+(\S+)} $line -> name] && ![string match *\; $line]} {
      set block_name $name
      set block [list $line]
    } else {
      lappend kept $line
    }
    continue
  }
  lappend block $line
  if {[regexp "^END\\s+[string map {. \\.} $block_name]\\s*$" $line]} {
    set drop [expr {$block_name in $removed}]
    foreach inner $block {
      if {[regexp {^\s+LAYER\s+(\S+)\s*;} $inner -> used] && $used in $removed} {
        set drop 1
      }
    }
    if {!$drop} {
      lappend kept {*}$block
    }
    set block_name ""
    set block {}
  }
}
if {$block_name ne ""} {
  fail "unterminated block $block_name in $tech_lef_name"
}

# Overlap layer
# The block's abstract gives its L shape on an overlap layer, so that a top
# level can place the neighbouring block in the notch. The kit leaves that
# layer commented out, so it is defined ahead of the first layer.
if {![regexp -line {^\s*TYPE\s+OVERLAP\s*;} [join $kept "\n"]]} {
  set first [lsearch -regexp $kept {^LAYER\s+\S+\s*$}]
  if {$first < 0} {
    fail "no layer in $tech_lef_name"
  }
  set kept [linsert $kept $first "LAYER OVERLAP" "  TYPE OVERLAP ;" "END OVERLAP" ""]
}
write_text $tech_lef [join $kept "\n"]

# Tracks and wire values
set tracks $staging/openRoad/make_tracks.tcl
set kept {}
foreach line [split [read_text $tracks] "\n"] {
  if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed} {
    continue
  }
  lappend kept $line
}
write_text $tracks [join $kept "\n"]

set rc $staging/setRC.tcl
set kept {}
foreach line [split [read_text $rc] "\n"] {
  if {[regexp {set_layer_rc\s+-(?:via|layer)\s+(\S+)} $line -> layer] && $layer in $removed} {
    continue
  }
  lappend kept $line
}
write_text $rc [join $kept "\n"]

# KLayout technology
# LEF paths in a .lyt count from the DEF's folder, so they are made absolute
# here and name this copy's technology LEF.
set lyt $staging/KLayout/asap7.lyt
set text [read_text $lyt]
set lef_files [list $target_dir/lef/$tech_lef_name]
foreach flavor {L SL} {
  lappend lef_files $target_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
lappend lef_files $target_dir/lef/fakeram_256x128.lef
set lef_xml [join [lmap path $lef_files {string cat "<lef-files>" $path "</lef-files>"}] "\n   "]
if {![regsub {<lef-files>[^<]*</lef-files>} $text $lef_xml text]} {
  fail "no lef-files entry in asap7.lyt"
}
regsub {<base-path>[^<]*</base-path>} $text "<base-path>$target_dir/KLayout/</base-path>" text
foreach layer $removed {
  regsub -all "'$layer\[.A-Z\]* : \[0-9\]+/\[0-9\]+';?" $text "" text
}
regsub -all {;\)} $text ")" text
set kept {}
foreach line [split $text "\n"] {
  if {[regexp {<(?:connection|symbols)>} $line]} {
    set names [regexp -all -inline {[A-Za-z]\w*} [regsub -all {<[^>]*>} $line ""]]
    if {[llength [lmap name $names {if {$name in $removed} {set name} continue}]]} {
      continue
    }
  }
  lappend kept $line
}
write_text $lyt [join $kept "\n"]

# Self-check
set tech [read_text $tech_lef]
set routing [regexp -all -inline -line {^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING} $tech]
set routing [lmap {whole name} $routing {set name}]
if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} {
  fail "routing layers are {$routing}, expected M1 to M7"
}
if {[llength [regexp -all -inline -line {^\s*TYPE\s+OVERLAP\s*;} $tech]] != 1} {
  fail "expected one overlap layer in $tech_lef_name"
}
foreach layer $removed {
  foreach path [list $tech_lef $tracks $rc $lyt] {
    if {[regexp "\\m$layer\\M" [read_text $path]]} {
      fail "[file tail $path] still names $layer"
    }
  }
}

# Swap in
file delete -force $target_dir
file rename $staging $target_dir
write_text $target_dir/SOURCE "$source_dir\nremoved: $removed\n"
puts "restrict_layers: $target_dir has M1 to $top_layer (removed $removed)"
