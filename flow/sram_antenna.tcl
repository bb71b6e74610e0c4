# antenna ratios at the SRAM inputs, with the SRAM's own metal
# check_antennas counts only the routed wires up to an SRAM pin. The metal inside
# the SRAM between its pin and the input gate, which its LEF gives as the pin's
# ANTENNAMAXAREACAR, is left out, so it is added here at every layer below the
# one that first joins a driver's diffusion.

# internal cumulative ratio of every input pin of a macro LEF
proc sram_internal_ratios {lef} {
  set ratios {}
  set file [open $lef]
  set pin ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {ANTENNAMAXAREACAR\s+(\S+)\s+LAYER} $line -> ratio]} {
      dict set ratios $pin $ratio
    }
  }
  close $file
  return $ratios
}

# check_antennas -verbose text of one net, as {pin {layer {ratio required} ...} ...}
proc sram_parse_antenna_report {text} {
  set result {}
  set pin ""
  set layer ""
  set ratio ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
      set layer ""
    } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> name]} {
      set layer $name
      set ratio ""
    } elseif {[regexp {^\s*Cumulative area ratio:\s+(\S+)} $line -> value]} {
      set ratio $value
    } elseif {[regexp {^\s*Required ratio:\s+(\S+)\s+\(Cumulative area\)} $line -> required]} {
      if {$pin eq "" || $layer eq "" || $ratio eq ""} {
        utl::error FLW 940 "unparsed antenna report line: $line"
      }
      dict set result $pin $layer [list $ratio $required]
    }
  }
  return $result
}

# one row for every signal input of every macro:
# {instance pin net ratio layer internal}, where ratio is the largest cumulative
# ratio, internal metal included, at a layer with no diffusion joined yet
proc sram_antenna_ratios {block lef_dir} {
  set internal {}
  set rows {}
  set nets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {![dict exists $internal [$master getName]]} {
      dict set internal [$master getName] [sram_internal_ratios [file join $lef_dir [$master getName].lef]]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      dict lappend nets [$net getName] $iterm
    }
  }

  dict for {name iterms} $nets {
    utl::redirectStringBegin
    check_antennas -net $name -verbose
    set report [sram_parse_antenna_report [utl::redirectStringEnd]]
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set key "[$inst getName]/$pin"
      set pin_internal [dict get $internal [[$inst getMaster] getName] $pin]
      if {![dict exists $report $key]} {
        utl::error FLW 941 "check_antennas gave no report for $key"
      }
      set worst 0.0
      set worst_layer none
      dict for {layer figures} [dict get $report $key] {
        lassign $figures ratio required
        # a metal layer's cumulative limit is 200 until a diffusion joins the
        # net; cut layers give a limit of 0 here and are left out
        if {$required > 0.0 && $required <= 200.0 && $ratio + $pin_internal > $worst} {
          set worst [expr {$ratio + $pin_internal}]
          set worst_layer $layer
        }
      }
      lappend rows [list [$inst getName] $pin $name $worst $worst_layer $pin_internal]
    }
  }
  return $rows
}

proc sram_report_antenna_ratios {rows threshold} {
  set above [lsort -real -decreasing -index 3 [lmap row $rows {expr {[lindex $row 3] >= $threshold ? $row : [continue]}}]]
  set worst [lindex [lsort -real -decreasing -index 3 $rows] 0]
  utl::report [format "SRAM inputs: %d, at or above %.0f: %d, worst %.1f (%s/%s)" [llength $rows] $threshold \
    [llength $above] [lindex $worst 3] [lindex $worst 0] [lindex $worst 1]]
  foreach row $above {
    lassign $row inst pin net ratio layer pin_internal
    utl::report [format "  %-45s %-14s %7.1f at %-7s internal %5.1f  %s" $inst $pin $ratio $layer $pin_internal $net]
  }
  return $above
}
