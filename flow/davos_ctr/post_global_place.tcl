# Top scan chains and spares

source $::env(TOP_FLOW_SCRIPTS)/scan.tcl
source $::env(TOP_FLOW_SCRIPTS)/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stitch the top's flops by place into chains 16 to 18 on the core clock and 19 on the register clock, a
# serpentine over bands of rows. The engines' chains 0 to 15 are wired in the netlist.
proc stitch_domain {clock chains report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {16 * 3.78 * $dbu}]
  set flops {}
  foreach register [get_cells [all_registers -clock $clock -edge_triggered]] {
    set inst [$block findInst [get_full_name $register]]
    if {[$inst findITerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]
  set count [llength $flops]
  set index 0
  foreach chain $chains {
    set members [lrange $flops [expr {$index * $count / [llength $chains]}] [expr {($index + 1) * $count / [llength $chains] - 1}]]
    incr index

    # Keep a synchronizer's first stage off the end of a chain.
    while {[string match *sync.meta* [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    # join scan_in, each Q and scan_out
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set place {}
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [scan_q_net $block $inst]
      set here [$inst getLocation]
      if {$place ne ""} {
        set length [expr {$length + abs([lindex $here 0] - [lindex $place 0]) + abs([lindex $here 1] - [lindex $place 1])}]
      }
      set place $here
    }
    scan_drive_port $block scan_out\[$chain\] $previous [[lindex $members end] getLocation]

    # Buffer the chain's input at its port, since the flow buffered the ports before the chains existed.
    set port_box [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects [get_ports scan_in\[$chain\]]] \
      -location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
        [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]] \
      -buffer_name scan_in_buffer_$chain -net_name scan_in_net_$chain
    puts $report [format "%-6d %-8s %-8d %-10.0f %s / %s" $chain $clock [llength $members] [expr {$length / double($dbu)}] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
  return $count
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-8s %-8s %-10s %s" chain clock flops length_um "first / last"]
set core_flops [stitch_domain clk {16 17 18} $report]
set register_flops [stitch_domain reg_clk {19} $report]
close $report
puts "Scan: $core_flops core flops in chains 16 to 18, $register_flops register-port flops in chain 19"

# Put spare groups only where there are rows: the elbow with the channel beside engine 2, the west strip and
# the channel between engines 2 and 3. Groups stand at most 180 um apart, so that every point of a row has one
# within 100 um along the row and across it, with room for the move onto a row. In the strip and the channel they
# stand at most 130 um apart, the first and last 25 um from the ends, since legalization there, among the pin
# buffers, moved the channel's last group 35 um along the channel, and 65 + 35 um stays within reach.
# Every group holds the five spare types. Groups in the strip and the channel stand against the engine's edge,
# at the strip's west side and the channel's east side, beside the pin buffers. Their flops have the clock pin
# tied low, and an ECO that takes one connects it to the nearest leaf: clocked, they spread the top's tree over
# the whole die, which took its insertion delay from 3.8 to 6.8 ns and moved the configuration reset's first
# stage out of the interface's window (run record R9).
source $::env(TOP_FLOW_DIR)/outline.tcl
set spare_masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_sdfrbp_1}
set regions [list \
  [list $margin_x $elbow_bottom $engine_x(2) [expr {$notch_y - $margin_y}] $spare_masters ""] \
  [list [expr {$engine_x(0) + $engine_width}] $notch_y [expr {$notch_x - $margin_x}] $arm_top $spare_masters west] \
  [list [expr {$engine_x(2) + $engine_width}] $elbow_bottom $engine_x(3) [expr {$notch_y - $margin_y}] \
    $spare_masters east]]
set clock [[$block findBTerm clk] getNet]
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report [format "%-6s %-10s %-10s %s" group x_um y_um cells]
set group 0
foreach region $regions {
  lassign $region left bottom right top masters side
  if {$side eq ""} {
    set columns [expr {max(1, int(ceil(($right - $left) / 180.0)))}]
    set lines [expr {max(1, int(ceil(($top - $bottom) / 180.0)))}]
  } else {
    set columns 1
    set lines [expr {int(ceil(($top - $bottom - 50.0) / 130.0)) + 1}]
  }
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round(($left + ($column + 0.5) * ($right - $left) / $columns) * $dbu)}]
      if {$side eq ""} {
        set y [expr {round(($bottom + ($line + 0.5) * ($top - $bottom) / $lines) * $dbu)}]
      } else {
        set y [expr {round(($bottom + 25.0 + $line * ($top - $bottom - 50.0) / ($lines - 1)) * $dbu)}]
      }
      lassign [nearest_row $block $x $y] x y
      set names [spare_group $block [ord::get_db] $group $masters $x $y {sg13g2_tielo L_LO} {sg13g2_tiehi L_HI} \
        [expr {$side eq "" ? $clock : ""}]]

      # Move a narrow region's group against the engine's edge, its flop on the row above the gates, since the
      # whole group takes 34 um of the channel's 35 um rows and legalization moved it 35 um to a free row.
      if {$side ne ""} {
        set site [expr {round(0.48 * $dbu)}]
        set height [[[$block findInst [lindex $names 0]] getMaster] getHeight]
        set gates [lsearch -all -inline -not $names *_sdfrbp_*]
        set flops [lsearch -all -inline $names *_sdfrbp_*]
        set row_y $y
        foreach cells [list $gates $flops] {
          set width 0
          foreach name $cells {
            incr width [[[$block findInst $name] getMaster] getWidth]
          }
          if {$side eq "west"} {
            set row_x [lindex [nearest_row $block [expr {round($left * $dbu)}] $row_y] 0]
          } else {
            set row_x [expr {(round($right * $dbu) - $width) / $site * $site}]
          }
          foreach name $cells {
            set inst [$block findInst $name]
            $inst setLocation $row_x $row_y
            incr row_x [[$inst getMaster] getWidth]
          }
          incr row_y $height
        }
        set x [lindex [[$block findInst [lindex $names 0]] getLocation] 0]
      }
      puts $report [format "%-6d %-10.1f %-10.1f %s" $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $names]
      incr group
    }
  }
}
close $report
puts "Spares: $group groups"

# check the reach and draw the map
source $::env(TOP_FLOW_SCRIPTS)/spare_map.tcl
spare_map spare_ 100.0 100.0 $::env(REPORTS_DIR)/spare_map.txt

# Keep the spare gates from repair, but leave the spare flops free, since the tree builder stops on a kept flop.
set_dont_touch [get_cells -filter "ref_name != sg13g2_sdfrbp_1" spare_*]
global_connect
