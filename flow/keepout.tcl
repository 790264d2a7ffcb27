# Keep-out for the process and thermal monitor
source [file join [file dirname [info script]] common.tcl]
mxe_load_floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign $::mxe_keepout x1 y1 x2 y2

# No cells
create_blockage -region [list $x1 $y1 $x2 $y2]

# No routing on M1 to M4
mxe_keepout_obstructions

# Cut the rows one row beyond the keep-out, so that no rail runs along its edge
set row_height [mxe_dbu 0.27]
set margin [mxe_dbu 0.54]
set cut_low [expr {[mxe_dbu $y1] - $row_height}]
set cut_high [expr {[mxe_dbu $y2] + $row_height}]
set cut_west [expr {[mxe_dbu $x1] - $margin}]
set cut_east [expr {[mxe_dbu $x2] + $margin}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_low || [$box yMin] >= $cut_high} continue
  if {[$box xMax] <= $cut_west || [$box xMin] >= $cut_east} continue

  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row

  # Pieces west and east of the cut, on the site grid
  set west_sites [expr {max(0, ($cut_west - $origin_x) / $spacing)}]
  set east_start [expr {min($sites, ($cut_east - $origin_x + $spacing - 1) / $spacing)}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction $west_sites $spacing
  }
  if {$east_start < $sites} {
    odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_start * $spacing}] $origin_y \
      $orient $direction [expr {$sites - $east_start}] $spacing
  }
  incr cut
}
puts "keepout: $x1 $y1 $x2 $y2, $cut rows cut; corridor $::mxe_corridor"
