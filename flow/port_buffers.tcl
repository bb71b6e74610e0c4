set block [ord::get_db_block]
set core [$block getCoreArea]

# port buffers
# each port's buffer is placed at its pin, so that the wire from the pin to the
# logic is driven by the buffer inside the block. A long port net would otherwise
# be a lumped pin capacitance in the block's timing model, which then disagrees
# with flat timing.
set moved 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set pin [[lindex [$term getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
utl::report "port buffers placed at their pins: $moved"

# scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]
