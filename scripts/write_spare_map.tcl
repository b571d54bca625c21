# Spare-cell map for hand-off

# The flows name every spare cell and tie spare_<group>_<cell>. Places are read from the final database, since
# legalization moves cells off the grid that the placement-time table gives.
set repo [file normalize [file join [file dirname [info script]] ..]]
set level $::env(SPARE_LEVEL)
set database $::env(SPARE_DB)
set table $::env(SPARE_TABLE)
set map $::env(SPARE_MAP)
foreach file [list $database $table] {
  if {![file readable $file]} {
    puts "SPARES: missing $file"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
if {[$block getName] ne $level} {
  puts "SPARES: $database holds [$block getName], not $level"
  exit 1
}

# read the placement-time table
set planned [dict create]
set in [open $table]
gets $in
while {[gets $in line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {[scan $line "%d %f %f" group x y] != 3} {
    puts "SPARES: unreadable line in $table: $line"
    exit 1
  }
  dict set planned $group [list $x $y [lrange $line 3 end]]
}
close $in

# gather the spares of the final database by group
set found [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict set found $group [$inst getName] $inst
  }
}
if {![dict size $found]} {
  puts "SPARES: no instance named spare_* in $database"
  exit 1
}

proc um {value} {
  format %.3f [expr {$value / $::dbu}]
}

# Set each cell's planned place from the table: the group's point, with the cells abutted in the table's order.
# The table gives 0.1 um, so a cell counts as moved only beyond that.
set missing {}
set unplanned {}
set used {}
set moved_cells 0
set moved_most 0.0
set rows {}
set groups {}
foreach group [lsort -integer [dict keys [dict merge $planned $found]]] {
  if {![dict exists $found $group]} {
    lappend missing {*}[lindex [dict get $planned $group] 2]
    continue
  }
  set cells [dict get $found $group]
  if {[dict exists $planned $group]} {
    lassign [dict get $planned $group] plan_x plan_y names
    set x [expr {round($plan_x * $dbu)}]
  } else {
    set names {}
    lappend unplanned {*}[dict keys $cells]
  }
  set left inf
  set bottom inf
  set right -inf
  set top -inf
  set gates {}
  set group_moved 0.0
  foreach name [concat $names [lsort [dict keys $cells]]] {
    if {[info exists seen($name)]} continue
    set seen($name) 1
    if {![dict exists $cells $name]} {
      lappend missing $name
      continue
    }
    set inst [dict get $cells $name]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
    if {![string match *tie* [$master getName]]} {
      lappend gates [string map {sg13g2_ ""} [$master getName]]
    }

    # distance from the planned place
    set moved -
    if {$name in $names} {
      set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - round($plan_y * $dbu))) / $dbu}]
      set moved [format %.2f $distance]
      if {$distance > 0.1} {
        incr moved_cells
      }
      set moved_most [expr {max($moved_most, $distance)}]
      set group_moved [expr {max($group_moved, $distance)}]
      incr x [$master getWidth]
    }

    # every signal pin and its net, and whether an ECO has taken the cell
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && ![string match *tie* [$master getName]]} {
        lappend used $name
      }
      lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
    }
    lappend rows [format "%-6d %-22s %-16s %10s %10s %-6s %8s  %s" $group $name [$master getName] \
      [um [$box xMin]] [um [$box yMin]] [$inst getOrient] $moved [join [lsort $pins] " "]]
  }
  lappend groups [format "%-6d %10s %10s %10s %10s %10s %10s %8.2f  %s" $group \
    [um $left] [um $bottom] [um $right] [um $top] \
    [expr {[dict exists $planned $group] ? [format %.1f $plan_x] : "-"}] \
    [expr {[dict exists $planned $group] ? [format %.1f $plan_y] : "-"}] $group_moved [join $gates " "]]
}

# write the map
set count 0
dict for {group cells} $found {
  incr count [dict size $cells]
}
set die [$block getDieArea]
set out [open $map w]
puts $out "# $level spare cells"
puts $out "#"
puts $out "# Written by scripts/write_spare_map.tcl from the final database [string map [list $repo/ ""] $database],"
puts $out "# and compared with the placement-time table [string map [list $repo/ ""] $table]."
puts $out "# Places are in um from the origin of the $level die ([um [$die xMax]] by [um [$die yMax]] um). A cell's x and y"
puts $out "# are the lower-left corner of its outline as placed, as in DEF. moved_um is the distance from the place that"
puts $out "# the table gave it. Gate inputs and scan controls are tied low and flop resets high by the group's own tie"
puts $out "# cells, outputs are open, and spare flops are clocked from the clock tree. A metal-only change uses the"
puts $out "# instance names below and cuts the tie nets it needs."
puts $out "#"
puts $out [format "# groups %d, cells %d with ties, moved in legalization %d, farthest move %.2f um" \
  [dict size $found] $count $moved_cells $moved_most]
if {[llength $missing]} {
  puts $out "# in the table but not in the final database: [join $missing { }]"
}
if {[llength $unplanned]} {
  puts $out "# in the final database but not in the table: [join $unplanned { }]"
}
if {[llength $used]} {
  puts $out "# in use, with a driven output, and so no longer spare: [join $used { }]"
}
puts $out ""
puts $out "# groups"
puts $out [format "%-6s %10s %10s %10s %10s %10s %10s %8s  %s" group x_min_um y_min_um x_max_um y_max_um \
  table_x_um table_y_um moved_um cells]
puts $out [join $groups \n]
puts $out ""
puts $out "# cells"
puts $out [format "%-6s %-22s %-16s %10s %10s %-6s %8s  %s" group instance master x_um y_um orient moved_um pins]
puts $out [join $rows \n]
close $out
puts [format "SPARES: %s, %d groups, %d cells, %d moved in legalization (at most %.2f um), %d missing, %d not in the table, %d in use" \
  $map [dict size $found] $count $moved_cells $moved_most [llength $missing] [llength $unplanned] [llength $used]]
