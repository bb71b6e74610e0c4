# tie reach after the ECO stage's legalization
# The placement stage groups the tied inputs of dbf so that each tie cell has
# at most DBF_TIE_FANOUT loads within DBF_TIE_REACH um (pin to pin,
# Manhattan), with 8 um to spare for legalization. Legalization can still move
# a load past the reach: in the layout of release 1.5 one flop's RESET_B came
# to lie 75.0 um from its tie cell. Such a load is moved onto the nearest tie
# cell of the same constant that serves standard cells only, has room for one
# more load and lies at least 1 um inside the reach; the report names each
# move. A load that finds none stays where it is, and make tie-report fails on
# it. Macro pins are left alone, since their ties serve one macro each.
proc tie_reach_repair {block reach_um fanout_limit} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set inside [expr {($reach_um - 1.0) * $dbu}]
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
      lappend ties $inst
    }
  }
  set moves {}
  foreach tie $ties {
    set output [$tie getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] -> tie_x tie_y
    foreach term [[$output getNet] getITerms] {
      set inst [$term getInst]
      if {$inst eq $tie || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$term getAvgXY] -> x y
      if {abs($x - $tie_x) + abs($y - $tie_y) <= $reach} {
        continue
      }
      set best ""
      set best_gap 0
      foreach other $ties {
        if {$other eq $tie || [$other getMaster] ne [$tie getMaster]} {
          continue
        }
        set other_output [$other getFirstOutput]
        if {$other_output eq "NULL" || [set other_net [$other_output getNet]] eq "NULL"} {
          continue
        }
        set terms [$other_net getITerms]
        if {[llength $terms] - 1 + [llength [$other_net getBTerms]] >= $fanout_limit} {
          continue
        }
        set macro 0
        foreach load $terms {
          if {[[[$load getInst] getMaster] isBlock]} {
            set macro 1
          }
        }
        lassign [$other_output getAvgXY] -> other_x other_y
        set gap [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {!$macro && $gap <= $inside && ($best eq "" || $gap < $best_gap)} {
          set best $other
          set best_gap $gap
        }
      }
      set name "[$inst getName]/[[$term getMTerm] getName]"
      set far [expr {(abs($x - $tie_x) + abs($y - $tie_y)) / double($dbu)}]
      if {$best eq ""} {
        utl::warn FLW 990 [format "tie reach: %s lies %.2f um from %s and no tie cell of its constant can take it" \
          $name $far [$tie getName]]
        continue
      }
      $term disconnect
      $term connect [[$best getFirstOutput] getNet]
      lappend moves [format "%s from %s (%.2f um) to %s (%.2f um)" $name [$tie getName] $far [$best getName] \
        [expr {$best_gap / double($dbu)}]]
    }
  }
  utl::report "tie loads moved for the reach of $reach_um um: [llength $moves]"
  foreach move $moves {
    utl::report "  $move"
  }
  return [llength $moves]
}
