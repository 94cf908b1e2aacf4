# MACRO PLACEMENT
# Positions follow the floorplan table of the specification and are computed from the core box.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set channel $::env(PAIR_CHANNEL)
set west_strip $::env(WEST_STRIP)
set east_strip $::env(EAST_STRIP)
set row_halo $::env(MACRO_ROWS_HALO_Y)

proc macro_inst {pattern} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 201 "Macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Positions are kept on the site grid. A macro's extent is rounded up to whole sites and rows, so
# that stacked or abutted macros never overlap, and a channel is rounded down, so that it never
# grows past its width.
set site_width 0.054
set row_height 0.270

proc on_grid {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc macro_width {inst} {
  global site_width
  set width [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [expr {ceil($width / $site_width - 1e-6) * $site_width}]
}

proc macro_height {inst} {
  global row_height
  set height [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [expr {ceil($height / $row_height - 1e-6) * $row_height}]
}

# Core-relative lower-left corner, already on the grid.
proc put {inst x y orient} {
  global core_x core_y
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] -orientation $orient
}

# WEST COLUMN
# Six ingress regfiles stacked from the north edge, pins facing the capture strip.
set ingress_width [macro_width [macro_inst u_ingress_fifo*u_ram_0*]]
set column_height [expr {6 * [macro_height [macro_inst u_ingress_fifo*u_ram_0*]]}]
if {$column_height > $core_height} {
  utl::error FLW 204 [format "The ingress column (%.2f um) is taller than the core (%.2f um)" $column_height $core_height]
}
for {set index 0} {$index < 6} {incr index} {
  set inst [macro_inst u_ingress_fifo*u_ram_${index}*]
  put $inst [on_grid $west_strip $site_width] [on_grid [expr {$core_height - ($index + 1) * [macro_height $inst]}] $row_height] R0
}

# NORTH ROW
# Store pairs 0 to 3 and then the region pair. The west macro of each pair is mirrored so that
# both face the shared channel, which holds the pair's interface registers.
set row_start [expr {[on_grid $west_strip $site_width] + $ingress_width}]
set north_pairs {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend north_pairs [list u_reorder_store*u_bank_[expr {2 * $pair}]* u_reorder_store*u_bank_[expr {2 * $pair + 1}]*]
}
lappend north_pairs [list u_region_lookup*u_way_0* u_region_lookup*u_way_1*]

set x $row_start
set pair_starts {}
foreach pair $north_pairs {
  lassign $pair west_pattern east_pattern
  set west [macro_inst $west_pattern]
  set east [macro_inst $east_pattern]
  set north_height [macro_height $west]
  lappend pair_starts $x
  set north_y [on_grid [expr {$core_height - $north_height}] $row_height]
  set east_x [on_grid [expr {$x + [macro_width $west] + $channel}] $site_width]
  put $west $x $north_y MY
  put $east $east_x $north_y R0
  set x [expr {$east_x + [macro_width $east]}]
}
set row_end $x

# SOUTH EDGE
# Context macros as two facing pairs. The reorder half (macros 0 and 1) lies under store pair 0,
# beside the context lookup. The framing half (macros 2 and 3) is read and written only by the
# framer, so it lies under store pair 3, below the marker strip and the boundary tracker.
foreach pair {0 1} store_pair {0 3} {
  set west [macro_inst u_context_store*u_ctx_[expr {2 * $pair}]*]
  set east [macro_inst u_context_store*u_ctx_[expr {2 * $pair + 1}]*]
  set x [lindex $pair_starts $store_pair]
  put $west $x 0 MY
  put $east [on_grid [expr {$x + [macro_width $west] + $channel}] $site_width] 0 R0
}

# EAST COLUMN
# Two egress regfiles stacked at mid height, pins facing the record strip. Where the north row
# reaches over the column, the column moves down until its top clears the row and its halo.
set egress_top [macro_inst u_egress_fifo*u_ram_0*]
set egress_bottom [macro_inst u_egress_fifo*u_ram_1*]
set egress_width [macro_width $egress_top]
set egress_height [expr {[macro_height $egress_top] + [macro_height $egress_bottom]}]
set column_x [on_grid [expr {$core_width - $east_strip - $egress_width}] $site_width]
set column_y [on_grid [expr {($core_height - $egress_height) / 2}] $row_height]
if {$column_x < $row_end && $column_y + $egress_height > $core_height - $north_height - 2 * $row_halo} {
  set column_y [on_grid [expr {$core_height - $north_height - 2 * $row_halo - $egress_height}] $row_height]
}
put $egress_bottom $column_x $column_y MY
put $egress_top $column_x [expr {$column_y + [macro_height $egress_bottom]}] MY

if {$row_end > $core_width - $east_strip - $egress_width && $column_y < 0} {
  utl::error FLW 202 "The north row ($row_end um) does not fit west of the east column"
}
utl::info FLW 203 [format "Core %.2f x %.2f um, north row ends at %.2f um, east column at %.2f um" \
  $core_width $core_height $row_end $column_x]
