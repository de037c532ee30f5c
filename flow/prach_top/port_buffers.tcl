# PORT BUFFERS
# The port buffers are made after the regions, so each joins the region of the stage on its far side before
# the first legalization. Left out, they stood at the regions' edges (release run release50c).
set block [ord::get_db_block]
set joined 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[$buffer getRegion] ne "NULL" || ![[$buffer getMaster] isCore]} continue
    set regions {}
    foreach term [$buffer getITerms] {
      set far_net [$term getNet]
      if {$far_net eq "NULL" || $far_net eq $net || [$far_net getSigType] ne "SIGNAL"} continue
      foreach far [$far_net getITerms] {
        if {[$far getInst] eq $buffer} continue
        set region [[$far getInst] getRegion]
        dict set regions [expr {$region eq "NULL" ? "" : [$region getName]}] $region
      }
    }
    if {[dict size $regions] != 1 || [dict exists $regions ""]} continue
    [lindex [dict values $regions] 0] addInst $buffer
    incr joined
  }
}
utl::info FLW 909 "Port buffers joined to their stage's region: $joined"
