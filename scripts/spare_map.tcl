# usage: DBF_ODB=build/dbf/eco.odb DBF_CSV=build/dbf/handoff/dbf_spares.csv openroad -exit -no_init scripts/spare_map.tcl

read_db $::env(DBF_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc field {text} {
  if {[regexp {[",]} $text]} {
    return "\"[string map {\" \"\"} $text]\""
  }
  return $text
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return "port [$term getName]"
    }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [plain [[$term getInst] getName]]/[[$term getMTerm] getName]
    }
  }
  return ""
}

proc loads_of {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach other [$net getITerms] {
    if {$other ne $term} {
      lappend loads [plain [[$other getInst] getName]]/[[$other getMTerm] getName]
    }
  }
  foreach port [$net getBTerms] {
    lappend loads "port [$port getName]"
  }
  return $loads
}

# spare cells
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]{2,})_} [$inst getName] -> number]} {
    lappend spares [list [$inst getName] $number $inst]
  }
}
if {![llength $spares]} {
  utl::error FLW 990 "no spare cell in $::env(DBF_ODB)"
}

# one row a cell
set rows {}
foreach entry [lsort -index 0 $spares] {
  lassign $entry name number inst
  set ties {}
  set clock ""
  set scan_from ""
  set scan_to ""
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL"} {
      continue
    }
    switch -- [[$term getMTerm] getName] {
      CLK { set clock [plain [$net getName]] }
      SCD { set scan_from [driver_of $net] }
      default {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
            lappend ties [plain [[$other getInst] getName]]
          }
        }
      }
    }
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    set scan_to [join [loads_of [$inst findITerm Q]] ";"]
  }
  lassign [$inst getLocation] x y
  lappend rows [join [lmap value [list [plain $name] [[$inst getMaster] getName] \
    [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]] [$inst getOrient] spare_$number \
    [join [lsort -unique $ties] ";"] $clock $scan_from $scan_to] {field $value}] ,]
}

set file [open $::env(DBF_CSV).new w]
puts $file "# spare cells written by scripts/spare_map.tcl from $::env(DBF_ODB)"
puts $file "instance,cell,x_um,y_um,orientation,cluster,ties,clock_net,scan_from,scan_to"
puts $file [join $rows \n]
close $file
file rename -force $::env(DBF_CSV).new $::env(DBF_CSV)
puts "spare map: [llength $rows] spare cells written to $::env(DBF_CSV)"
