# parasitics as sign-off extracts them
# sign-off extracts once at nominal with the technology LEF's via resistances,
# where the database holds the platform's estimates (2 ohm a cut for 20), and
# scales every capacitance by 1.12 for the slow corner and 0.88 for the fast one
proc write_signoff_parasitics {spef prefix} {
  set file [open $::env(DBF_TECH_LEF)]
  set lef [read $file]
  close $file
  set tech [ord::get_db_tech]
  set layer ""
  foreach line [split [regsub -all -line {#.*$} $lef ""] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*END\s} $line]} {
      set layer ""
    } elseif {$layer ni {"" NULL} && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
      $layer setResistance $ohms
      set layer ""
    }
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(DBF_RULES)
  write_spef $spef

  set file [open $spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set file [open ${prefix}_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
  }
}
