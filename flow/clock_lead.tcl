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
