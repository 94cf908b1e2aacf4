# LOCATION CLUSTERS
# Each sink is a list of an iterm and the x and y of its cell's centre.
proc sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split sinks at the median of the wider side until each group fits one driver.
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
         [split_sinks [lrange $sorted $half end] $size]
}

proc group_centre {group} {
  set x 0
  set y 0
  foreach sink $group {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
}

# Split sinks into the fewest groups of at most size, as even as the count allows. Each cut is made
# across the wider side at the index that leaves each half its share of the groups.
proc split_even {sinks size} {
  set count [expr {([llength $sinks] + $size - 1) / $size}]
  split_into $sinks $count
}

proc split_into {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set left_count [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $left_count / $count}]
  concat [split_into [lrange $sorted 0 [expr {$cut - 1}]] $left_count] \
         [split_into [lrange $sorted $cut end] [expr {$count - $left_count}]]
}

# Half the perimeter of a group's box, in database units.
proc group_span {group} {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Groups of at most size as split_even makes them, then halved until no box spans more than span.
proc split_compact {sinks size span} {
  set groups {}
  foreach group [split_even $sinks $size] {
    lappend groups {*}[split_span $group $span]
  }
  return $groups
}

proc split_span {group span} {
  if {[llength $group] < 2 || [group_span $group] <= $span} {
    return [list $group]
  }
  set groups {}
  foreach half [split_into $group 2] {
    lappend groups {*}[split_span $half $span]
  }
  return $groups
}
