# Top repair after the clock tree

# Buffer the tree's long upper nets. The builder aims its slew at the register pins, and left the nets between its
# upper levels, which cross the die, at up to 0.96 ns at the slow corner against the 0.4 ns clock-path limit.
repair_clock_nets -max_wire_length $::env(TOP_CLOCK_WIRE)

# Strengthen the tree's buffers whose nets still read a slow slew. The repair left an sg13g2_buf_4 on a net of
# 250 fF at the root of the tree, whose far pin read 0.333 ns on placement estimates and 0.504 ns once extracted,
# against the 0.4 ns clock-path limit (make davos_ctr-clock-slew, release record R11). A buffer of the top's tree
# whose loads read over TOP_CLOCK_NET_SLEW ns at the slow corner on placement estimates takes the next stronger
# tree buffer, until they read under it or it is an sg13g2_buf_16.
proc clock_net_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins [get_full_name $inst]/X]] -filter "direction == input"] {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}
set stronger [dict create sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
estimate_parasitics -placement
set strengthened 0
foreach inst [get_cells -quiet {clkbuf_* wire*}] {
  if {[get_pins -quiet [get_full_name $inst]/X] eq ""} continue
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  set db_net [[$db_inst findITerm X] getNet]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} continue
  set before [clock_net_slew $inst]
  set slew $before
  set from [[$db_inst getMaster] getName]
  while {$slew > $::env(TOP_CLOCK_NET_SLEW) && [dict exists $stronger [[$db_inst getMaster] getName]]} {
    $db_inst swapMaster [[ord::get_db] findMaster [dict get $stronger [[$db_inst getMaster] getName]]]
    estimate_parasitics -placement
    set slew [clock_net_slew $inst]
  }
  if {[[$db_inst getMaster] getName] ne $from} {
    incr strengthened
    puts [format "post_cts.tcl: %s from %s to %s, slew at its loads %.3f to %.3f ns" [get_full_name $inst] $from \
      [[$db_inst getMaster] getName] $before $slew]
  }
}
puts "post_cts.tcl: $strengthened tree buffers strengthened for slew"

# Engine clock trunk
# The tree builder balances each engine's pin by the longest insertion in its Liberty view, through the
# long-wire buffers of the tree, and left the pins 0.5 to 1.4 ns apart and up to 1 ns off the top's registers
# (run record T6). Each engine's pin is taken off the tree and fed by a chain of its own from the clock port's
# net, with a buffer every TOP_TRUNK_STEP um where rows allow, and padded at the pin until the engine's registers
# land on the top's mean register arrival (clock_balance.tcl). Leaf buffers left without loads are removed.
source [file join $::env(TOP_FLOW_DIR) .. .. scripts clock_trunk.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer $::env(TOP_ENGINE_CLOCK_BUFFER)
set step [expr {$::env(TOP_TRUNK_STEP) * $dbu}]
# A span longer than TOP_TRUNK_SPAN um crosses an engine, where no row can take a buffer, and gets the stronger
# TOP_TRUNK_SPAN_BUFFER as its driver: engine 3's trunk ran 1.6 mm over engine 2 from an sg13g2_buf_8 and reached
# 0.398 ns of slew against the 0.4 ns clock-path limit (release record R6). The buffers on the port's net, which
# also drives the top's own tree, keep TOP_ENGINE_CLOCK_BUFFER (run record D12).
set span_limit [expr {$::env(TOP_TRUNK_SPAN) * $dbu}]
set span_buffer $::env(TOP_TRUNK_SPAN_BUFFER)
set port_net [[$block findBTerm clk] getNet]
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

proc top_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock == 1"] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  expr {$total / $count}
}

# true where a point lies on a placement row
proc on_row {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# remove a driver whose net has lost every load, and its own driver in turn
proc prune {net} {
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || [llength [$net getBTerms]] > 0} return
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

estimate_parasitics -placement
foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
  set pin_iterm [$block findITerm $engine/clk]
  set old_net [$pin_iterm getNet]
  set box [$pin_iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # points from the pin back to the port: along the pin's column to the port's row, then west to the port
  set points {}
  set distance 0
  set x $pin_x
  set y $pin_y
  set legs [list [list 0 [expr {$port_y - $pin_y}]] [list [expr {$port_x - $pin_x}] 0]]
  foreach leg $legs {
    lassign $leg dx dy
    set length [expr {abs($dx) + abs($dy)}]
    for {set walked 0} {$walked < $length} {incr walked [expr {$dbu * 10}]} {
      set here_x [expr {$x + ($dx == 0 ? 0 : ($dx > 0 ? $walked : -$walked))}]
      set here_y [expr {$y + ($dy == 0 ? 0 : ($dy > 0 ? $walked : -$walked))}]
      incr distance [expr {$dbu * 10}]
      if {$distance >= $step && [on_row $here_x $here_y]} {
        lappend points [list [expr {$here_x / double($dbu)}] [expr {$here_y / double($dbu)}] $distance]
        set distance 0
      }
    }
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }

  # the chain, built from the pin back, then joined to the port's net
  set load [get_pins $engine/clk]
  set first [insert_buffer -buffer_cell $trunk_buffer -load_pins [list $load] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name ${engine}_clock_trunk -net_name ${engine}_clock_trunk]
  set head [get_full_name $first]
  set strong {}
  set index 0
  foreach point $points {
    lassign $point point_x point_y span
    # the chain's last buffer loads the port's net, so it keeps the ordinary buffer
    set cell [expr {$span > $span_limit && $index < [llength $points] - 1 ? $span_buffer : $trunk_buffer}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list [get_pins $head/A]] -location [list $point_x $point_y] \
      -buffer_name ${engine}_clock_trunk -net_name ${engine}_clock_trunk]
    set head [get_full_name $buffer]
    if {$cell eq $span_buffer} {
      lappend strong [format "%s (%.0f um)" $head [expr {$span / double($dbu)}]]
    }
    incr index
  }
  if {[llength $strong] > 0} {
    puts "post_cts.tcl: $engine spans over TOP_TRUNK_SPAN driven by $span_buffer: [join $strong {, }]"
  }
  set head_input [[$block findInst $head] findITerm A]
  set leaf_net [$head_input getNet]
  $head_input disconnect
  $head_input connect $port_net
  prune $leaf_net
  puts "post_cts.tcl: $engine/clk fed from the clock port by [expr {[llength $points] + 1}] buffers"
}

# pad each pin to the target, on placement estimates
source $::env(TOP_FLOW_DIR)/clock_balance.tcl

# Common delay line
# The tree builder balanced the top's registers against the engines' pins, each with the longest insertion of its
# view, and so ran the whole tree through a line of single buffers: in one layout 33 of them fed all 4,696 top
# sinks, 13 of them on short nets, and put the top's mean register arrival at 6.6 ns, where the engines, now on
# their trunks, need only 4.4 ns. That common delay moves no register against another, but it moved the configuration reset's first
# stage to 5.2 to 6.0 ns after the port's edge, against the 1.0 to 4.6 ns that the interface gives, and sign-off's
# 5% derates, which no common-path credit returns on port paths, took 0.34 ns from the inputs at 150 MHz (release
# record R11). Buffers of that line are bypassed until the top's mean lies TOP_CHAIN_MARGIN above the latest engine
# pin plus its insertion, so that every engine still takes delay buffers. A buffer qualifies only where its input
# and output nets each span under TOP_CHAIN_SHORT um and it drives a single buffer, so no long-wire repeater goes.
proc net_span {net} {
  set box ""
  foreach iterm [$net getITerms] {
    set b [$iterm getBBox]
    if {$box eq ""} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] [expr {max($x1, [$b xMax])}] \
        [expr {max($y1, [$b yMax])}]]
    }
  }
  lassign $box x0 y0 x1 y1
  expr {($x1 - $x0 + $y1 - $y0) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return ""
  }
  return [lindex $loads 0]
}

# the buffers from the tree's root down to its first branch
proc common_line {port_net} {
  set root ""
  foreach iterm [$port_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ![string match *_clock_trunk* $name] && ![string match *_clock_delay* $name] &&
        [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      if {$root ne ""} {
        error "post_cts.tcl: the clock port's net feeds two tree roots, [$root getName] and $name"
      }
      set root [$iterm getInst]
    }
  }
  if {$root eq ""} {
    error "post_cts.tcl: no tree root on the clock port's net"
  }
  set line {}
  set inst $root
  while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend line $inst
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} break
    set load [single_load [$out getNet]]
    if {$load eq "" || [$load getMTerm] eq "NULL" || [[$load getMTerm] getName] ne "A"} break
    set inst [$load getInst]
  }
  return $line
}

# bypass one buffer: its load goes over to its input net
proc bypass_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  set driver [$inst findITerm X]
  foreach iterm [$out_net getITerms] {
    if {$iterm eq $driver} continue
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $in_net
    $load setDoNotTouch $kept
  }
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

set figures [top_clock_figures placement slow]
top_clock_report "placement before the line is trimmed, slow" $figures
set latest [tcl::mathfunc::max {*}[dict values [dict get $figures pin]]]
set floor [expr {$latest + [dict get $figures insertion] + $::env(TOP_CHAIN_MARGIN)}]
set excess [expr {[dict get $figures top] - $floor}]
set line [common_line $port_net]
set candidates {}
foreach inst [lrange $line 1 end] {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  if {[net_span $in_net] < $::env(TOP_CHAIN_SHORT) && [net_span $out_net] < $::env(TOP_CHAIN_SHORT)} {
    lappend candidates [$inst getName]
  }
}
puts [format "post_cts.tcl: the tree runs through %d common buffers, %d of them on short nets; top mean %.3f ns, floor %.3f ns" \
  [llength $line] [llength $candidates] [dict get $figures top] $floor]
set mean_before [top_mean_arrival]
set removed 0
foreach name $candidates {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set input_arrival [get_property [get_pins $name/A] arrival_max_rise]
  set output_arrival [get_property [get_pins $name/X] arrival_max_rise]
  # the buffer's own delay and its net's, as the next one's input sees them
  set gain [expr {$output_arrival - $input_arrival}]
  if {[expr {$mean_before - [top_mean_arrival] + $gain}] > $excess} break
  bypass_buffer $inst
  incr removed
  estimate_parasitics -placement
}
if {$removed > 0} {
  detailed_placement
}
puts [format "post_cts.tcl: %d buffers of the common line bypassed, top mean %.3f to %.3f ns on this session's estimate" \
  $removed $mean_before [top_mean_arrival]]

top_clock_balance placement

# Port registers near the mean
# Sign-off holds the registers at the ports within 0.5 ns of the mean clock arrival, and the tree left a few of
# the symbol arbiter's output registers 0.54 ns early (run record T6). Each port register more than 0.3 ns early
# gets buffers at its clock pin until it is within 0.3 ns. A register that an input port reaches gets them until
# it is within 0.1 ns, since its input budget counts from the mean and a lane's ready register missed the 150 MHz
# grade by 0.037 ns with its clock 0.25 ns early (run record R9).
estimate_parasitics -placement
set mean [top_mean_arrival]
set input_registers [dict create]
foreach cell [get_fanout -from [get_ports -quiet {smp* frm_* sym* reg_* tms tdi}] -endpoints_only -only_cells] {
  dict set input_registers [get_full_name $cell] 1
}
set port_registers [concat [dict keys $input_registers] \
  [lmap cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {get_full_name $cell}]]
set core_registers [dict create]
foreach cell [all_registers -clock clk -edge_triggered] {
  dict set core_registers [get_full_name $cell] 1
}
set padded 0
foreach cell [lsort -unique $port_registers] {
  if {$cell eq ""} continue
  set clock_pin [get_pins -quiet $cell/CLK]
  if {$clock_pin eq "" || ![dict exists $core_registers $cell]} continue
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival eq ""} continue
  set window [expr {[dict exists $input_registers $cell] ? 0.1 : 0.3}]
  set inst [[ord::get_db_block] findInst $cell]
  lassign [$inst getLocation] x y
  set added 0
  while {[get_property $clock_pin arrival_max_rise] < $mean - $window && $added < 4} {
    insert_buffer -buffer_cell $trunk_buffer -load_pins [list $clock_pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name port_clock_delay -net_name port_clock_delay
    incr added
    estimate_parasitics -placement
  }
  if {$added > 0} {
    incr padded
    puts [format "post_cts.tcl: %s clock from %.3f to %.3f ns, mean %.3f ns" $cell $arrival \
      [get_property $clock_pin arrival_max_rise] $mean]
  }
}
puts "post_cts.tcl: $padded port registers padded toward the mean"

# free the weak buffers for timing repair
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}

# Read the constraints again, so that the port budgets follow the tree, then repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
