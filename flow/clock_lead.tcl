# clock arrival at a pin: the latest rising arrival at one corner, in ns
proc clock_arrival {pin corner} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne $corner || ![string match "*(clock prop)*" [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# the timer's pin of a database pin
proc timer_pin {term} {
  return [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

proc is_buffer {cell} {
  set master [get_property $cell ref_name]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# clock pins of the registers that drive a net (side driver) or that it feeds
# (side loads), looking through buffers
proc registers_on {net side} {
  set found {}
  if {$net eq ""} {
    return {}
  }
  set direction [expr {$side eq "driver" ? "output" : "input"}]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    set cell [get_cells -of_objects $pin]
    if {[is_buffer $cell]} {
      set through [get_pins -of_objects $cell -filter [expr {$side eq "driver" ? "lib_pin_name == A" : "lib_pin_name == X"}]]
      lappend found {*}[registers_on [get_nets -quiet -of_objects $through] $side]
    } else {
      lappend found {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    }
  }
  return $found
}

# registers that drive a macro's inputs or take its read data
proc macro_neighbours {macro} {
  set clock_pins {}
  foreach pin [get_pins -of_objects [get_cells $macro]] {
    if {[get_property $pin lib_pin_name] ne "A_CLK"} {
      set side [expr {[get_property $pin direction] eq "input" ? "driver" : "loads"}]
      lappend clock_pins {*}[registers_on [get_nets -quiet -of_objects $pin] $side]
    }
  }
  return [lsort -unique $clock_pins]
}

# lead of each macro clock pin on its earliest neighbour: {macro {corner {times lead count}}}
# arrivals are searched only once a report asks for them
proc macro_leads {macros corners} {
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  set leads {}
  foreach macro $macros {
    set clock_pin [get_pins $macro/A_CLK]
    set neighbours [macro_neighbours $macro]
    foreach corner $corners {
      set macro_time [clock_arrival $clock_pin $corner]
      set earliest ""
      foreach pin $neighbours {
        set time [clock_arrival $pin $corner]
        if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
          set earliest $time
        }
      }
      dict set leads $macro $corner [list $macro_time $earliest [expr {$earliest - $macro_time}] [llength $neighbours]]
    }
  }
  return $leads
}

# clock pins of the registers on port paths, scan_en, test_mode and rst_n
# aside, and clock gates, whose latch also ends a path
proc port_register_clock_pins {} {
  set cells {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] in {rst_n scan_en test_mode}} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  set pins {}
  foreach cell $cells {
    if {[string match *lgcp* [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

proc register_mean_arrival {corner} {
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  set times {}
  foreach pin [all_registers -clock_pins] {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# A late clock pin is hung from the nearest net up its branch that the clock
# reaches by limit at the slow corner, or else from the earliest net on the
# branch if that gains at least least. The branch is climbed through buffers
# alone, so a register stays behind the same clock gate. A pin within reach
# of the new net's driver joins that net, and one farther away takes an
# sg13g2_buf_4 beside it. Returns the nets that changed.
proc hang_clock_pin {pin limit least reach name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set term [sta::sta_to_db_pin $pin]
  set old [$term getNet]
  set net $old
  set arrival [clock_arrival $pin slow]
  set target ""
  set earliest ""
  set earliest_time $arrival
  while {$target eq ""} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    set time [clock_arrival [timer_pin [$driver findITerm A]] slow]
    set loads [llength [lsearch -all [lmap load [$net getITerms] {$load isInputSignal}] 1]]
    if {$time eq "" || $loads >= 8} {
      continue
    }
    if {$time <= $limit} {
      set target $net
    } elseif {$time < $earliest_time} {
      set earliest $net
      set earliest_time $time
    }
  }
  if {$target eq "" && $earliest ne "" && $earliest_time <= $arrival - $least} {
    set target $earliest
  }
  if {$target eq ""} {
    utl::report [format "clock pin %s at %.3f ns: no earlier net on its branch" [get_full_name $pin] $arrival]
    return {}
  }

  set source ""
  foreach candidate [$target getITerms] {
    if {[$candidate isOutputSignal]} {
      set source [$candidate getInst]
    }
  }
  lassign [[$term getInst] getLocation] x y
  set distance 1e12
  if {$source ne ""} {
    lassign [$source getLocation] source_x source_y
    set distance [expr {(abs($x - $source_x) + abs($y - $source_y)) / double($dbu)}]
  }

  # A branch hung across a long wire loads its source net with more than the
  # estimate counts, so that the net's other registers move too. With
  # DBF_HANG_FARTHEST set, no branch is hung from a net farther away.
  if {[info exists ::env(DBF_HANG_FARTHEST)] && $distance > $::env(DBF_HANG_FARTHEST)} {
    utl::report [format "clock pin %s at %.3f ns: earlier net %s %.0f um away, not hung" \
      [get_full_name $pin] $arrival [$target getName] $distance]
    return {}
  }
  $term disconnect
  if {$distance < $reach} {
    $term connect $target
    set touched [list $old $target]
    set how "joined"
  } else {
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $target
    [$buffer findITerm X] connect $branch
    $term connect $branch
    set touched [list $old $target $branch]
    set how "hung from"
  }
  utl::report [format "clock pin %s at %.3f ns: %s %s, %.0f um away" \
    [get_full_name $pin] $arrival $how [$target getName] $distance]
  return $touched
}

# a register on a port path is hung so that it arrives lift before the mean
proc hang_port_register {pin mean lift name} {
  return [hang_clock_pin $pin [expr {$mean - $lift}] $lift 100 $name]
}

# A buffer of the clock network whose registers have all been hung from
# earlier nets drives nothing but still switches. Such buffers are removed with
# their nets, up the branch. A cell without an output (an antenna diode that
# global routing put on the net) is no load, and moves to the net above. The
# diode is kept, because the global router's antenna repair still holds it and
# crashed once it was destroyed. Returns the nets that lost a load and still
# stand.
proc remove_unloaded_clock_buffers {} {
  set block [ord::get_db_block]
  set touched {}
  set found 1
  while {$found} {
    set unloaded {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
        continue
      }
      set driver ""
      set loads 0
      set diodes {}
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        } elseif {[$term isInputSignal]} {
          if {![llength [lsearch -all [lmap pin [[$term getInst] getITerms] {$pin isOutputSignal}] 1]]} {
            lappend diodes [$term getInst]
          } else {
            incr loads
          }
        }
      }
      if {$driver ne "" && $loads == 0 && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        lappend unloaded [list $driver $net $diodes]
      }
    }
    set found [llength $unloaded]
    foreach entry $unloaded {
      lassign $entry driver net diodes
      set input [[$driver findITerm A] getNet]
      utl::report "clock buffer [$driver getName] drives nothing: removed"
      foreach diode $diodes {
        foreach term [$diode getITerms] {
          if {[$term getNet] eq $net} {
            $term disconnect
            $term connect $input
          }
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      if {$input ne "NULL"} {
        dict set touched [$input getName] 1
      }
    }
  }
  set nets {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# clock groups
# the registers of a clock gate or of an ungated group, by the gate's or the
# group buffer's name: {root pin, register clock pins}
proc group_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      lappend roots [$inst findITerm CLK]
    } elseif {[string match dbf_free_clock_*_buffer [$inst getName]]} {
      lappend roots [$inst findITerm A]
    }
  }
  return $roots
}

proc group_clock_pins {root} {
  set pins {}
  set nets [list [[[$root getInst] getFirstOutput] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend pins [timer_pin $term]
      }
    }
  }
  return $pins
}

proc group_means {groups} {
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  set means {}
  dict for {name group} $groups {
    set pins [lindex $group 1]
    set times [lmap pin $pins {clock_arrival $pin slow}]
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc report_groups {means stage} {
  set values [lsort -real [dict values $means]]
  utl::report [format "clock groups %s: %d, means from %.3f to %.3f ns, median %.3f ns at slow" $stage \
    [llength $values] [lindex $values 0] [lindex $values end] [lindex $values [expr {[llength $values] / 2}]]]
  set order [lsort -real -stride 2 -index 1 $means]
  foreach {name mean} [concat [lrange $order 0 5] [lrange $order end-5 end]] {
    utl::report [format "  %-50s %.3f ns" $name $mean]
  }
}

proc clock_groups {} {
  set groups {}
  foreach root [group_roots] {
    set pins [group_clock_pins $root]
    if {[llength $pins]} {
      dict set groups [[$root getInst] getName] [list $root $pins]
    }
  }
  return $groups
}

# stages sg13g2_buf_1 in front of a root pin, beside it
# A stage drives only the next stage or the root, where sg13g2_buf_1 gives
# about the delay of sg13g2_buf_2 for 40% less internal power.
proc pad_clock_pin {term stages name} {
  set block [ord::get_db_block]
  lassign [[$term getInst] getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set input [$term getNet]
    set net [odb::dbNet_create $block ${name}_$stage]
    $net setSigType CLOCK
    $term disconnect
    $term connect $net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] ${name}_${stage}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
  }
}

# spread of the port registers' arrivals about the mean of all registers
proc report_port_registers {mean stage} {
  set offsets {}
  foreach pin [port_register_clock_pins] {
    set time [clock_arrival $pin slow]
    if {$time ne ""} {
      lappend offsets [list [expr {$time - $mean}] [get_full_name $pin]]
    }
  }
  set offsets [lsort -real -index 0 $offsets]
  utl::report [format "port registers %s: %d, from %+.3f to %+.3f ns of the mean %.3f ns at slow" $stage \
    [llength $offsets] [lindex $offsets 0 0] [lindex $offsets end 0] $mean]
  utl::report "  earliest [lindex $offsets 0 1], latest [lindex $offsets end 1]"
}
