# usage: tclsh scripts/compare_abstracts.tcl BEFORE.lef AFTER.lef

proc read_abstract {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set abstract [dict create size "" pins {} obstructions {}]
  set section ""
  set pin ""
  set layer ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      dict set abstract size "$width x $height"
    } elseif {[regexp {^PIN\s+(\S+)$} $line -> pin]} {
      set section pin
      set layer ""
      dict set abstract pins $pin {}
    } elseif {$section eq "pin" && [regexp {^END\s+(\S+)$} $line -> name] && $name eq $pin} {
      set section ""
    } elseif {$section eq "pin" && [regexp {^(DIRECTION|USE)\s+(\S+)\s*;} $line -> key value]} {
      dict set abstract pins $pin [concat [dict get $abstract pins $pin] [list "[string tolower $key] $value"]]
    } elseif {$line eq "OBS"} {
      set section obstruction
      set layer ""
    } elseif {$section eq "obstruction" && $line eq "END"} {
      set section ""
    } elseif {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {[regexp {^RECT\s+(.*\S)\s*;} $line -> rect]} {
      set shape "$layer [join $rect]"
      if {$section eq "pin"} {
        dict set abstract pins $pin [concat [dict get $abstract pins $pin] [list $shape]]
      } elseif {$section eq "obstruction"} {
        dict set abstract obstructions [concat [dict get $abstract obstructions] [list $shape]]
      } else {
        error "$path: a rectangle outside any pin or obstruction: $line"
      }
    }
  }
  if {[dict get $abstract size] eq "" || [dict size [dict get $abstract pins]] == 0} {
    error "$path has no size or no pins"
  }
  return $abstract
}

lassign $argv before_path after_path
set before [read_abstract $before_path]
set after [read_abstract $after_path]
set differences {}

if {[dict get $before size] ne [dict get $after size]} {
  lappend differences "size: [dict get $before size] before, [dict get $after size] after"
}

set before_pins [dict get $before pins]
set after_pins [dict get $after pins]
foreach pin [lsort -dictionary -unique [concat [dict keys $before_pins] [dict keys $after_pins]]] {
  if {![dict exists $after_pins $pin]} {
    lappend differences "pin $pin: only before"
  } elseif {![dict exists $before_pins $pin]} {
    lappend differences "pin $pin: only after"
  } else {
    set old [lsort [dict get $before_pins $pin]]
    set new [lsort [dict get $after_pins $pin]]
    if {$old ne $new} {
      lappend differences "pin $pin: {[join $old {, }]} before, {[join $new {, }]} after"
    }
  }
}

set old [lsort [dict get $before obstructions]]
set new [lsort [dict get $after obstructions]]
if {$old ne $new} {
  foreach shape $old {
    if {$shape ni $new} {
      lappend differences "obstruction $shape: only before"
    }
  }
  foreach shape $new {
    if {$shape ni $old} {
      lappend differences "obstruction $shape: only after"
    }
  }
}

set summary "[dict size $after_pins] pins, [llength $new] obstruction rectangles, size [dict get $after size]"
if {[llength $differences] > 0} {
  puts [join $differences "\n"]
  set count [llength $differences]
  puts "FAIL abstract comparison: $before_path and $after_path differ in $count [expr {$count == 1 ? "place" : "places"}]"
  exit 1
}
puts "PASS abstract comparison: $after_path agrees with $before_path ($summary)"
