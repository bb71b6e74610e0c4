# usage: DBF_ODB=... DBF_OUT=DIR [DBF_LEF=FILE] openroad -exit -no_init scripts/handoff_layout.tcl

read_db $::env(DBF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# layers that the signal routing uses
set used {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      dict set used [[$decoder getLayer] getName] 1
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      dict set used [[[$decoder getTechVia] getTopLayer] getName] 1
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      dict set used [[[$decoder getVia] getTopLayer] getName] 1
    }
  }
}

set routed [lsort [dict keys $used]]
foreach layer $routed {
  if {$layer ni $signal_layers} {
    error "signal routing on $layer"
  }
}

# supply pins and the grid's own shapes
proc inside {box boxes} {
  foreach other $boxes {
    if {[$box xMin] >= [$other xMin] && [$box yMin] >= [$other yMin] && [$box xMax] <= [$other xMax] && [$box yMax] <= [$other yMax]} {
      return 1
    }
  }
  return 0
}
set loose 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach bpin [[$block findBTerm [$net getName]] getBPins] {
    lappend pins {*}[$bpin getBoxes]
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        dict set used $layer 1
        if {$layer eq "TopMetal1" && ![$box isVia] && ![inside $box $pins]} {
          incr loose
        }
      }
    }
  }
}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          dict set used [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      dict set used [[$box getTechLayer] getName] 1
    }
  }
}
set used [lsort [dict keys $used]]
puts "layers in use: $used"
if {$loose > 0} {
  error "$loose TopMetal1 shapes of the grid lie outside the supply pins"
}

# abstract
# the bloated abstract also blocks all of TopMetal1, which holds nothing but the
# supply pins, so that obstruction is dropped and the SoC may route between them
set lef [expr {[info exists ::env(DBF_LEF)] ? $::env(DBF_LEF) : "$::env(DBF_OUT)/[$block getName].lef"}]
write_abstract_lef -bloat_occupied_layers $lef.full
set file [open $lef.full]
set lines [split [read $file] "\n"]
close $file
file delete $lef.full
set section ""
set layer ""
set kept {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obstruction
    set layer ""
  } elseif {[regexp {^\s*END\s*$} $line] && $section eq "obstruction"} {
    set section ""
    set layer ""
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  }
  if {$section ne "obstruction" || $layer ne "TopMetal1"} {
    lappend kept $line
  }
}
set file [open $lef w]
puts -nonewline $file [join $kept "\n"]
close $file

# what the abstract must say
set errors {}
set file [open $lef]
set text [read $file]
close $file
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> size_x size_y] || abs($size_x - $width) > 0.001 || abs($size_y - $height) > 0.001} {
  lappend errors "the outline is not the die, $width by $height"
}
if {[string match *TopMetal2* $text]} {
  lappend errors "TopMetal2 appears in the abstract"
}

set pins {}
set obstructions {}
set pin ""
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set section pin
    dict set pins $pin {use "" layers {} rects {}}
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obstruction
  } elseif {$section eq "pin" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set section ""
  } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use] && $section eq "pin"} {
    dict set pins $pin use $use
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {$section eq "pin"} {
      dict set pins $pin layers [lsort -unique [concat [dict get $pins $pin layers] $layer]]
    } elseif {$section eq "obstruction"} {
      lappend obstructions $layer
    }
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2] && $section eq "pin"} {
    dict set pins $pin rects [concat [dict get $pins $pin rects] [list [list $x1 $y1 $x2 $y2]]]
  }
}

# signal pins on their edges
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins $name]} {
    lappend errors "$name has no pin"
    continue
  }
  if {[string match s_axis_* $name]} {
    set edge west
    set expected Metal3
  } elseif {[string match m_axis_* $name]} {
    set edge east
    set expected Metal3
  } else {
    set edge south
    set expected Metal2
  }
  if {[dict get $pins $name layers] ne $expected || [dict get $pins $name use] ne "SIGNAL"} {
    lappend errors "$name is on [dict get $pins $name layers], not $expected"
  }
  foreach rect [dict get $pins $name rects] {
    lassign $rect x1 y1 x2 y2
    set touches [dict get [dict create west [expr {$x1 == 0}] east [expr {abs($x2 - $width) < 0.001}] south [expr {$y1 == 0}]] $edge]
    if {!$touches} {
      lappend errors "$name is not on the $edge edge: $rect"
    }
  }
}

# supply pins on TopMetal1
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name] || [dict get $pins $name use] ne $use || [dict get $pins $name layers] ne "TopMetal1"} {
    lappend errors "$name is not a $use pin on TopMetal1 alone"
  }
}
if {[dict size $pins] != [llength [$block getBTerms]]} {
  lappend errors "the abstract has [dict size $pins] pins and the block [llength [$block getBTerms]]"
}

# obstructions on the signal layers in use
set blocked [lsort $obstructions]
set wanted [lsort [lmap layer $used { expr {$layer in $signal_layers ? $layer : [continue]} }]]
if {$blocked ne $wanted} {
  lappend errors "obstructions on {$blocked}, the block uses {$wanted}"
}

puts "abstract: [dict size $pins] pins, obstructions on $blocked"
if {[llength $errors] > 0} {
  puts [join $errors "\n"]
  error "the abstract $lef is not as the SoC needs it"
}
puts "abstract checked"
