# spare cells, shared ties and the scan chains, the spare flops among them
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] shared_ties.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
