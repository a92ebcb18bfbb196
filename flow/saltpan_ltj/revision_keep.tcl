# METAL-REVISION TIES
# Both ties of each of the eight pairs are dont_touch from the first database
# on. The floorplan's tie fanout repair otherwise deletes all sixteen, the
# open ones too, and gives each bit a new tie beside its load.
set ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {u_metal_revision[./]u_tie_(high|low)_[0-7]$} [$inst getName]]} {
    lappend ties $inst
  }
}
if {[llength $ties] != 16} {
  utl::error FLW 915 "expected 16 metal-revision ties, found [llength $ties]"
}

foreach inst $ties {
  $inst setDoNotTouch 1
}
utl::info FLW 916 "dont_touch on [llength $ties] metal-revision ties"
