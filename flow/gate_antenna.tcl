# antenna ratios at standard-cell inputs, in the form of the stricter deck
# The kit's antenna deck counts a net's diffusion at every layer, so a gate whose
# driver joins the net only on a high metal passes it. The stricter form of the
# deck counts a diffusion only from the layer that joins it, which is also how
# check_antennas sets its required ratio: 200 while no diffusion is joined, far
# higher after. The largest cumulative ratio at a layer still under the 200 rule
# is the figure here. It leaves out the pin's own Metal1, which the deck counts:
# on the dbf8 build of commit fa70b63 it named the same 53 gates from 150 as
# the deck, each 0.3 to 1.3 lower (199.3 against 200.2 at the worst).
# Needs sram_parse_antenna_report from sram_antenna.tcl.

# routed signal nets whose pins span at least min_span_um (half perimeter);
# a shorter net would need a long detour to reach a ratio of 150
proc gate_antenna_nets {block min_span_um} {
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) >= $min_span_um * $dbu} {
      lappend nets $net
    }
  }
  return $nets
}

# one row for every standard-cell input of the given nets whose ratio reaches
# threshold: {instance pin net ratio layer}
proc gate_antenna_ratios {block nets threshold} {
  set rows {}
  foreach net $nets {
    utl::redirectStringBegin
    check_antennas -net [$net getName] -verbose
    set report [sram_parse_antenna_report [utl::redirectStringEnd]]
    dict for {key layers} $report {
      set worst 0.0
      set worst_layer none
      dict for {layer figures} $layers {
        lassign $figures ratio required
        if {$required > 0.0 && $required <= 200.0 && $ratio > $worst} {
          set worst $ratio
          set worst_layer $layer
        }
      }
      if {$worst < $threshold} {
        continue
      }
      set separator [string last / $key]
      set inst [$block findInst [string range $key 0 [expr {$separator - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 942 "check_antennas names a pin $key of no instance"
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lappend rows [list [$inst getName] [string range $key [expr {$separator + 1}] end] [$net getName] $worst $worst_layer]
    }
  }
  return [lsort -real -decreasing -index 3 $rows]
}

proc gate_report_antenna_ratios {title rows} {
  utl::report "$title: [llength $rows]"
  foreach row $rows {
    lassign $row inst pin net ratio layer
    utl::report [format "  %-60s %-8s %7.1f at %-7s %s" $inst $pin $ratio $layer $net]
  }
}
