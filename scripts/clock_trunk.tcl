# Engine clock trunks of the top: shared procedures

# The flow's padding, its trim on the routed database and the trunk report measure the same way as
# make davos_ctr-clock: a clock pin's arrival is the midpoint of its early and late arrival at its active edge, so
# that the early and late derates cancel, and the top's mean is taken over the clock pins of the top's own
# registers, macros left out.

set ::trunk_script_dir [file dirname [file normalize [info script]]]

# midpoint arrival at a pin, on the edge that comes first
proc trunk_mid_arrival {pin} {
  set rise [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  set fall [list [get_property $pin arrival_min_fall] [get_property $pin arrival_max_fall]]
  if {"" in $rise} {
    return ""
  }
  if {"" in $fall} {
    set fall $rise
  }
  lassign [expr {[lindex $rise 1] <= [lindex $fall 1] ? $rise : $fall}] min max
  expr {($min + $max) / 2.0}
}

# mean midpoint arrival of the clock pins of the top's own registers of a clock
proc trunk_top_mean {{clock clk}} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set arrival [trunk_mid_arrival $pin]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    error "clock_trunk.tcl: no register of $clock with an arrival"
  }
  expr {$total / $count}
}

# The chain from an engine's clock pin back to the clock port: a list of {instance master x y net} from the
# port's side to the pin's, each with the net that it drives, in microns.
proc trunk_chain {engine} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chain {}
  set net [[$block findITerm $engine/clk] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock_trunk.tcl: net [$net getName] on the way to $engine/clk has no driver"
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    set chain [linsert $chain 0 [list [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$net getName]]]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      error "clock_trunk.tcl: [$inst getName] on the way to $engine/clk is not a buffer"
    }
    set net [$input getNet]
  }
  if {$net eq "NULL"} {
    error "clock_trunk.tcl: the chain to $engine/clk ends unconnected"
  }
  return $chain
}

# routed wire length of a net by layer, in microns, as a dict; empty where the net has no routed wire
proc trunk_wire_layers {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set lengths [dict create]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set length [expr {(max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])) / double($dbu)}]
    set layer [[$shape getTechLayer] getName]
    set sum [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
    dict set lengths $layer [expr {$sum + $length}]
  }
  return $lengths
}

# the engine's mean insertion at a corner, from its own views, in a run of its own
proc trunk_engine_insertion {corner views slew} {
  set script [file join $::trunk_script_dir engine_insertion.tcl]
  set log [exec env ENGINE_INSERTION_VIEWS=$views ENGINE_INSERTION_CORNER=$corner \
    ENGINE_INSERTION_SLEW=$slew [info nameofexecutable] -exit -threads 4 $script 2>@1]
  foreach line [split $log \n] {
    if {[regexp {^INSERTION: ctr_engine ([a-z]+) mean ([0-9.]+) ns} $line -> found value] && $found eq $corner} {
      return $value
    }
  }
  error "clock_trunk.tcl: the engine's insertion at $corner was not reported:\n$log"
}

# The top's clock figures at one corner, from a database and a SPEF, in a run of its own (clock_trunk_measure.tcl):
# a dict with top (the top's mean register arrival), insertion (the engine's), and for each engine its pin arrival,
# transition and registers' offset from the top's mean (pin, slew and offset, keyed by engine), and spread (of
# the pins). The engine's insertion is queried from its views unless given.
proc trunk_measure {odb spef corner views {insertion ""} {scale 1.0}} {
  set script [file join $::trunk_script_dir clock_trunk_measure.tcl]
  set log [exec env TRUNK_ODB=$odb TRUNK_SPEF=$spef TRUNK_CORNER=$corner TRUNK_VIEWS=$views \
    TRUNK_INSERTION=$insertion TRUNK_CAP_SCALE=$scale [info nameofexecutable] -exit -threads 4 $script 2>@1]
  set result [dict create]
  foreach line [split $log \n] {
    if {[regexp {^TRUNK: top ([-0-9.]+)$} $line -> value]} {
      dict set result top $value
    } elseif {[regexp {^TRUNK: insertion ([-0-9.]+)$} $line -> value]} {
      dict set result insertion $value
    } elseif {[regexp {^TRUNK: (u_engine[0-9]) pin ([-0-9.]+) slew ([-0-9.]+) offset ([-0-9.+]+)$} $line -> engine pin slew offset]} {
      dict set result pin $engine $pin
      dict set result slew $engine $slew
      dict set result offset $engine $offset
    } elseif {[regexp {^TRUNK: spread ([-0-9.]+)$} $line -> value]} {
      dict set result spread $value
    }
  }
  foreach key {top insertion pin offset spread} {
    if {![dict exists $result $key]} {
      error "clock_trunk.tcl: the measure at $corner gave no $key:\n$log"
    }
  }
  if {[dict size [dict get $result pin]] != 4} {
    error "clock_trunk.tcl: the measure at $corner did not give four engine pins:\n$log"
  }
  return $result
}

# The targets of make davos_ctr-clock on one corner's figures (from trunk_measure): the pins within 0.2 ns of each
# other, and each engine's registers within 0.25 ns of the top's mean. Returns the misses, empty where all are met.
proc trunk_judge {figures corner} {
  set misses {}
  if {[dict get $figures spread] > 0.2} {
    lappend misses [format "pins %.3f ns apart at %s" [dict get $figures spread] $corner]
  }
  foreach engine [lsort [dict keys [dict get $figures offset]]] {
    set offset [dict get $figures offset $engine]
    if {abs($offset) > 0.25} {
      lappend misses [format "%s registers %+.3f ns off the top's mean at %s" $engine $offset $corner]
    }
  }
  return $misses
}
