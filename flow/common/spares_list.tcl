# Spare cells of a block, one line each, sorted by instance: instance,
# master, lower-left x and y in um, orientation
proc ::spare_rows {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set rows {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend rows [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient]]
    }
  }
  return [lsort $rows]
}
