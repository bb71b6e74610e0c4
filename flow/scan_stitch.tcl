set block [ord::get_db_block]
set chains $::env(DBF_SCAN_CHAINS)

# placement regions
# they steer global placement only, so that legalization, repair and the clock
# tree put their cells where timing needs them
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# reset synchronizers
# each chain of stages stays together, first stage first, so that no scan chain
# ends on a first stage and a first stage feeds only the stage after it
set synchronizer {}
foreach inst $flops {
  if {[string match *reset_sync* [$inst getName]]} {
    lappend synchronizer $inst
  }
}
set next_stage {}
set first_stages {}
foreach inst $synchronizer {
  set data_net [[$inst findITerm D] getNet]
  set driven_by_stage 0
  foreach other $synchronizer {
    if {[[$other findITerm Q] getNet] eq $data_net} {
      set driven_by_stage 1
      dict set next_stage $other $inst
    }
  }
  if {!$driven_by_stage} {
    lappend first_stages $inst
  }
}
set synchronizer_chains {}
foreach inst $first_stages {
  set chain [list $inst]
  while {[dict exists $next_stage [lindex $chain end]]} {
    lappend chain [dict get $next_stage [lindex $chain end]]
  }
  if {[llength $chain] != 2} {
    utl::error FLW 911 "reset synchronizer stage [$inst getName] starts a chain of [llength $chain] flops, not two"
  }
  dict set synchronizer_chains $inst $chain
}
if {[llength $synchronizer] != 4 || [dict size $synchronizer_chains] != 2} {
  utl::error FLW 911 "reset synchronizers not found as two chains of two flops: [lmap inst $synchronizer {$inst getName}]"
}
set later_stages [lmap chain [dict values $synchronizer_chains] {lindex $chain 1}]

# order by location
# flops are taken band by band across the die, in alternating directions
set die [$block getDieArea]
set bands [expr {4 * $chains}]
set band_height [expr {([$die yMax] - [$die yMin]) / double($bands)}]
set keyed {}
foreach inst $flops {
  if {$inst in $later_stages} {
    continue
  }
  lassign [location $inst] x y
  set band [expr {min($bands - 1, int(($y - [$die yMin]) / $band_height))}]
  set along [expr {$band % 2 ? -$x : $x}]
  set item [expr {[dict exists $synchronizer_chains $inst] ? [dict get $synchronizer_chains $inst] : [list $inst]}]
  lappend keyed [list $band $along $item]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

# port buffers
# each scan port gets a buffer of its own, since the chains are stitched after the
# flow has buffered the ports
proc buffer_port {block term input name} {
  set core [$block getCoreArea]
  set box [$term getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 4000, ([$box yMin] + [$box yMax]) / 2))}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $output
}

# chains of equal length
set items [llength $ordered]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $items / $chains}]
  set last [expr {($chain + 1) * $items / $chains - 1}]
  set members [concat {*}[lrange $ordered $first $last]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set previous [buffer_port $block $scan_in $previous scan_in_buffer_$chain]
  foreach inst $members {
    set shift_in [$inst findITerm SCD]
    if {[$shift_in getNet] ne "NULL"} {
      $shift_in disconnect
    }
    $shift_in connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # the RTL ties scan_out low, so its tie cells go
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  set previous [buffer_port $block $scan_out $previous scan_out_buffer_$chain]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL" && $old ne $previous} {
    foreach term [$old getITerms] {
      set inst [$term getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  utl::report "scan chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
