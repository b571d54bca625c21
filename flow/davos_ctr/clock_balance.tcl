# Engine clock pins padded to the top's mean register arrival

# Each engine's registers are to land on the top's mean register arrival (make davos_ctr-clock: within 0.25 ns of
# it, and the pins within 0.2 ns of each other). The pin's target is the top's mean less the engine's insertion, read
# from the engine's own views by query, never typed in (run record D8). The figures come from a run of their own at
# the slow corner (trunk_measure), which times the layout as that check does, on the parasitics of the stage with
# their capacitance scaled to sign-off's max RC at the slow corner and min RC at the fast one (1.12 and 0.88):
#   placement        estimate_parasitics -placement, after the clock tree
#   global_routing   estimate_parasitics -global_routing, after global routing
#   extracted        OpenROAD's extraction of the routed design's DEF with the kit's rules, as sign-off's
# Each round adds delay buffers at a pin that is early, or removes the ones nearest the pin where it is late, by the
# number that the offset asks for; on routed designs the touched nets are routed again.
source [file join $::env(TOP_FLOW_DIR) .. .. scripts clock_trunk.tcl]

proc top_clock_engines {} {
  return {u_engine0 u_engine1 u_engine2 u_engine3}
}

# the figures of the design as it stands, at one corner
proc top_clock_figures {kind corner {insertion ""}} {
  set work [file join $::env(RESULTS_DIR) clock_balance]
  file mkdir $work
  set odb $work/design.odb
  set spef $work/design.spef
  switch $kind {
    placement {
      file delete -force {*}[glob -nocomplain $work/design*.spef]
      estimate_parasitics -placement -spef_file $spef
    }
    global_routing {
      file delete -force {*}[glob -nocomplain $work/design*.spef]
      estimate_parasitics -global_routing -spef_file $spef
    }
    extracted {
      # OpenROAD's extraction of the DEF, as sign-off makes its parasitics (scripts/extract_def.tcl)
      file delete -force $spef
      write_def $work/design.def
      set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
      exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$work/design.def EXTRACT_RULES=$::env(RCX_RULES) \
        EXTRACT_SPEF=$spef $::env(TOP_EXTRACT_EXE) -exit -no_splash \
        [file join $::env(TOP_FLOW_DIR) .. .. scripts extract_def.tcl] >& $work/extract.log
      if {![file exists $spef]} {
        error "clock_balance.tcl: the extraction wrote no SPEF; see $work/extract.log"
      }
    }
    default {
      error "clock_balance.tcl: no parasitics of kind $kind"
    }
  }
  # With several scenes the estimate writes one file each; take the corner's.
  if {![file exists $spef]} {
    set files [glob -nocomplain $work/design*${corner}*.spef]
    if {[llength $files] != 1} {
      error "clock_balance.tcl: no single SPEF of the $corner corner among [glob -nocomplain $work/design*.spef]"
    }
    set spef [lindex $files 0]
  }
  write_db $odb
  trunk_measure $odb $spef $corner $::env(ENGINE_VIEWS) $insertion [dict get {slow 1.12 fast 0.88} $corner]
}

# the delay buffers on the way to an engine's pin, nearest the pin first
# (the one that drives the pin left out, which the resizer keeps as a buffer into a block's pin)
proc top_clock_delays {engine} {
  set delays {}
  foreach link [lreverse [trunk_chain $engine]] {
    set name [lindex $link 0]
    if {![string match ${engine}_clock_delay* $name]} break
    lappend delays $name
  }
  return [lrange $delays 1 end]
}

# Remove the delay buffer that drives an engine's pin, which the resizer keeps: the pin and the other loads of its
# net (the pin's antenna diode) go over to the buffer's input net. Returns 0 where the pin has no delay buffer.
proc top_clock_unlink {engine} {
  set block [ord::get_db_block]
  set pin [$block findITerm $engine/clk]
  set out_net [$pin getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match ${engine}_clock_delay* [[$driver getInst] getName]]} {
    return 0
  }
  set inst [$driver getInst]
  set in_net [[$inst findITerm A] getNet]
  foreach iterm [$out_net getITerms] {
    if {$iterm eq $driver} continue
    # the pin's antenna diode is dont_touch, which holds its connection; it moves with the pin and stays so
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
  return 1
}

# One round of edits from the figures: returns the number of buffers added and removed.
proc top_clock_edit {figures step tolerance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set edits 0
  foreach engine [top_clock_engines] {
    set offset [dict get $figures offset $engine]
    if {abs($offset) <= $tolerance} continue
    set count [expr {int(round(abs($offset) / $step))}]
    if {$count == 0} {
      set count 1
    }
    if {$offset < 0} {
      set box [[$block findITerm $engine/clk] getBBox]
      set place [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $::env(TOP_ENGINE_CLOCK_BUFFER) -load_pins [list [get_pins $engine/clk]] \
          -location $place -buffer_name ${engine}_clock_delay -net_name ${engine}_clock_delay
      }
      puts [format "clock_balance.tcl: %s registers %+.3f ns from the top's mean, %d delay buffers added" \
        $engine $offset $count]
    } else {
      set delays [top_clock_delays $engine]
      # the one that drives the pin goes last, unlinked by hand
      if {[llength $delays] < $count && [top_clock_unlink $engine]} {
        incr edits
        incr count -1
        puts [format "clock_balance.tcl: %s registers %+.3f ns from the top's mean, the delay buffer at its pin removed" \
          $engine $offset]
      }
      if {[llength $delays] < $count} {
        puts [format "clock_balance.tcl: %s registers %+.3f ns from the top's mean, only %d delay buffers to remove" \
          $engine $offset [llength $delays]]
        set count [llength $delays]
      }
      if {$count == 0} continue
      set names [lrange $delays 0 [expr {$count - 1}]]
      remove_buffers [get_cells $names]
      puts [format "clock_balance.tcl: %s registers %+.3f ns from the top's mean, %d delay buffers removed" \
        $engine $offset $count]
    }
    incr edits $count
  }
  return $edits
}

proc top_clock_report {label figures} {
  set text [join [lmap engine [top_clock_engines] {
    format "%s %.3f (%+.3f)" $engine [dict get $figures pin $engine] [dict get $figures offset $engine]
  }] ", "]
  puts [format "clock_balance.tcl: %s: top mean %.3f ns, insertion %.3f ns, pins and offsets %s, spread %.3f ns" \
    $label [dict get $figures top] [dict get $figures insertion] $text [dict get $figures spread]]
}

# Balance the pins on the stage's parasitics. The step is the slow delay of one delay buffer, learnt from the
# rounds. Routed designs get their touched nets routed again with the step's own arguments (route_args).
proc top_clock_balance {kind {route_args ""}} {
  set tolerance $::env(TOP_CLOCK_TOLERANCE)
  if {$kind eq "global_routing" && !$::env(TOP_CLOCK_GRT_EDITS)} {
    set figures [top_clock_figures $kind slow]
    top_clock_report "$kind, slow, not acted on" $figures
    return $figures
  }
  set step 0.10
  set insertion ""
  for {set round 1} {$round <= 4} {incr round} {
    set figures [top_clock_figures $kind slow $insertion]
    set insertion [dict get $figures insertion]
    top_clock_report "$kind round $round, slow" $figures
    if {$kind ne "placement"} {
      global_route -start_incremental
    }
    set edits [top_clock_edit $figures $step $tolerance]
    if {$kind ne "placement"} {
      detailed_placement
      global_route -end_incremental
      if {$kind eq "extracted" && $edits > 0} {
        detailed_route {*}$route_args
      }
    } elseif {$edits > 0} {
      detailed_placement
    }
    if {$edits == 0} {
      return $figures
    }
  }
  set figures [top_clock_figures $kind slow $insertion]
  top_clock_report "$kind after the last round, slow" $figures
  return $figures
}

# The targets of make davos_ctr-clock on the stage's figures at both corners: an error where one is missed.
proc top_clock_verify {kind} {
  set failed {}
  foreach corner {slow fast} {
    set figures [top_clock_figures $kind $corner]
    top_clock_report "$kind, $corner, against the targets" $figures
    set failed [concat $failed [trunk_judge $figures $corner]]
  }
  if {[llength $failed]} {
    error "clock_balance.tcl: engine clock targets missed on the $kind parasitics: [join $failed {; }]"
  }
  puts "clock_balance.tcl: engine clock targets met on the $kind parasitics at both corners"
}
