# Placement rows

set block [ord::get_db_block]
source [file join [file dirname [info script]] outline.tcl]

# cut rows under the engines
cut_rows

# Keep rows only where cells belong: the elbow, the west strip beside the pins of engines 0 and 1, and the
# channels beside the pins of engines 2 and 3. The channels of the west arm and the strip above the south arm
# carry wires alone, and rows there would need rails that no TopMetal1 strap can feed.
set west_column [list 0 $notch_y [expr {$engine_x(0) + $engine_width}] $die_height]
# The supply bands along the south edge and the north edge of the west arm hold only the landing straps.
set keep_outs [list $west_column [list 0 0 $die_width $elbow_bottom] [list 0 $arm_top $notch_x $die_height] \
  [list $engine_x(2) [expr {$engine_y(2) + $engine_height}] [expr {$engine_x(2) + $engine_width}] $notch_y] \
  [list $engine_x(3) [expr {$engine_y(3) + $engine_height}] [expr {$engine_x(3) + $engine_width}] $notch_y]]

# trim each row against the keep-outs, keeping the pieces outside them
set dbu [[ord::get_db] getDbuPerMicron]
foreach keep_out $keep_outs {
  lassign [lmap value $keep_out {expr {round($value * $dbu)}}] left bottom right top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set sites [expr {($left - $x0) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $sites $step
    }
    set start [expr {$x0 + int(ceil(double($right - $x0) / $step)) * $step}]
    set sites [expr {($x1 - $start) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $sites $step
    }
  }
}

# Keep logic out of the west strip and the channels beside the engines' pins, so that their tracks stay free for
# the engines' nets. The blockages are soft: the global placer keeps away, while the detailed placer may still
# legalize the pin buffers, diodes and spares that belong there.
foreach region [list \
  [list [expr {$engine_x(0) + $engine_width}] $notch_y [expr {$notch_x - $margin_x}] $arm_top] \
  [list $notch_x $elbow_bottom $engine_x(2) [expr {$notch_y - $margin_y}]] \
  [list [expr {$engine_x(2) + $engine_width}] $elbow_bottom $engine_x(3) [expr {$notch_y - $margin_y}]]] {
  create_blockage -region $region -soft
}
