# The middle's density limit served global placement alone, since the legalizer refuses the fixed taps
# under it.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
source [file join [file dirname [info script]] scan_enable_buffer.tcl]
source [file join [file dirname [info script]] datapath_placement.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
