# CLOCK GATES
# The tree builder moved the sequencer's occasion gate 60 um from its registers, into the north channel,
# where it drove a 130 um net of leaf buffers and clocked its registers 900 ps late. The gates keep their
# placed sites while the tree is built.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend gates $inst
  }
}
utl::info FLW 907 "[llength $gates] clock gates held in place for the tree"
set ::held_clock_gates $gates
