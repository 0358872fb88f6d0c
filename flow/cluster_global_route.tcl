# Top global route

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage 6_cts
set reports $::env(LEVEL_DIR)/reports
unset_case_analysis [get_ports t_scan_en]

# Route M2 to M7, with M1 for pin access only
# The platform's adjustment of 0.25 left horizontal overflow on 4,800 gcells over the middle SRAM pairs,
# where the SRAMs block M1 to M4 and only M6 runs east and west, and the extra iterations took over a
# minute each without clearing it. A tenth is held back instead.
set_global_routing_layer_adjustment M2-M7 0.1
pin_access

# The tiles' mean clock pin arrival at SS
proc tile_arrival {} {
  sta::worst_slack_cmd max
  set pins [get_pins u_tile_*/clk]
  set total 0.0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set total [expr {$total + [dict get [::clock_arrival::at_vertex $vertex rise 1] clk slow]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Time the tile trunk on the tree stage's placement estimate first
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set placed_arrival [tile_arrival]

# Stop on any overflow, since global_route fails unless it clears
global_route -congestion_report_file $reports/7_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# Read the constraints again on the routed estimate
# Read at load, with no wire estimated, they referred the port delays to a register 90 ps later at SS than the top's
# mean (run cluster-24).
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports t_scan_en]
estimate_parasitics -global_routing

# Derate the trunk's wires until the tiles' mean clock arrival at SS is the placement estimate's
# The trunk's runs to the tile clock pins cross the tiles, whose blockages cover M1 to M6, and the global router lays
# them over the tiles on M5, or on M3 for tile 7 (run cluster-23). There they reached the tile pins at 360 to 384 ps at
# SS and 262 to 286 ps at FF, against 327 and 234 ps in the tree stage's estimate and 302 to 318 and 218 to 231 ps on
# the routed wires of run cluster-21, whose hold from tile 6's outputs into the top missed by 6.6 ps at FF after a
# global-route repair with a 25 ps margin. Repairs here therefore time the tiles' clock near the placement estimate.
set raw_arrival [tile_arrival]
set trunk [get_nets tile_clock_*]
set low 0.1
set high 1.0
for { set step 0 } { $step < 12 } { incr step } {
  set derate [expr {($low + $high) / 2.0}]
  set_timing_derate -net_delay -early $derate $trunk
  set_timing_derate -net_delay -late $derate $trunk
  if { [tile_arrival] > $placed_arrival } {
    set high $derate
  } else {
    set low $derate
  }
}
puts [format "tile trunk wires derated by %.3f: tiles' mean clock arrival at SS %.1f ps, placement estimate %.1f ps,\
  global route %.1f ps" $derate [expr {[tile_arrival] * 1e12}] [expr {$placed_arrival * 1e12}] \
  [expr {$raw_arrival * 1e12}]]
report_checks -path_delay min_max -scenes {slow fast} -digits 3 > $reports/7_1_grt_pre_repair.rpt

# Report the tile clock pins against the top's registers on routed wires
lassign [::clock_arrival::measure clk] name pins means
foreach corner {slow fast} {
  puts [format "%s: top registers %.1f ps mean" $corner [expr {[dict get $means $corner] * 1e12}]]
  foreach pin [get_pins u_tile_*/clk] {
    set vertex [lindex [$pin vertices] 0]
    puts [format "  %s %.1f ps" [get_full_name $pin] \
      [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner] * 1e12}]]
  }
}

# Give slow clock pins a copy of their driver beside them
# Channel 8's control clock gate hung with two other gates on one delay buffer of the tree, about 34 um from each, and
# its clock edge reached 106.3 ps here and 102.3 ps at TT, against sign-off's 60 ps at TT (run cluster-24). Pins over
# 50 ps are grouped within 20 um, and each group gets a copy of its driver at its middle, fed from the driver's own
# inputs, so that it keeps its depth in the tree: a buffer of the same size, or a clock gate with the same enables.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set copies 0

proc copy_driver { driver x y } {
  global block copies
  set name clock_split_route_$copies
  incr copies
  set inst [odb::dbInst_create $block [$driver getMaster] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    set pin [$inst findITerm [[$iterm getMTerm] getName]]
    if { [$iterm isOutputSignal] } {
      $pin connect $net
    } elseif { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      $pin connect [$iterm getNet]
    }
  }
  return $net
}

proc slow_clock_pins { limit } {
  set slow_pins {}
  foreach pin [get_pins -hierarchical {*/CLK}] {
    if { [get_property $pin slew_max] > $limit } {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend slow_pins [$iterm getNet] $iterm
    }
  }
  return $slow_pins
}

proc split_slow_clock_pins { slow_pins } {
  global block dbu
  set added 0
  dict for {net pins} $slow_pins {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      continue
    }
    while { [llength $pins] } {
      lassign [[lindex $pins 0] getInst] seed
      lassign [$seed getLocation] seed_x seed_y
      set group {}
      set rest {}
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        if { abs($x - $seed_x) + abs($y - $seed_y) <= 20 * $dbu } {
          lappend group $iterm
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        } else {
          lappend rest $iterm
        }
      }
      set pins $rest
      set count [llength $group]
      set copy [copy_driver $driver [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy
      }
      puts [format "%s: %d clock pins from %s onto a copy of it, the first %s" [$net getName] $count \
        [$driver getName] [[[lindex $group 0] getInst] getName]]
      incr added
    }
  }
  return $added
}

for { set pass 0 } { $pass < 3 } { incr pass } {
  set slow_pins [slow_clock_pins 50]
  if { [dict size $slow_pins] == 0 } {
    break
  }
  global_route -start_incremental
  set added [split_slow_clock_pins $slow_pins]
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/7_1_congestion_clock.rpt
  estimate_parasitics -global_routing
  puts "clock slew pass $pass: $added driver copies"
}

# Estimate every net again
# After the copies, repair_design stopped with EST-0104 (inconsistent parasitics state) on the global-route estimate
# alone, and a placement estimate first clears it.
estimate_parasitics -placement
estimate_parasitics -global_routing

# Repair on global route parasitics
# Slew and load are repaired to two thirds and four fifths of their limits, since the extracted wire of the top's long
# nets came out 20 to 50% over the global route's estimate: on the net of _30528_/A, 18.1 fF and 304 ps estimated
# against 26.9 fF and 450 ps extracted, over the limit of 320 ps (run cluster-12).
set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
repair_design -slew_margin 33 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $::env(REPAIR_PASSES)
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Legalize the repairs and route their nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_1_congestion_repair.rpt
check_placement -verbose

# Tie the new buffers' supply pins
global_connect
estimate_parasitics -global_routing

# Report both corners with the scan enable free
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/7_1_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/7_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_1_grt_electrical.rpt

# Report the slowest clock edges at register and clock gate pins, which sign-off bounds at 60 ps at TT
set clock_slews {}
foreach pin [get_pins -hierarchical {*/CLK}] {
  lappend clock_slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set clock_slews [lsort -real -decreasing -index 0 $clock_slews]
set slew_report [open $reports/7_1_grt_clock_slew.rpt w]
foreach entry [lrange $clock_slews 0 19] {
  puts $slew_report [format "%6.1f ps  %s" {*}$entry]
}
close $slew_report
puts [format "clock pin slew at most %.1f ps of %d pins" [lindex $clock_slews 0 0] [llength $clock_slews]]
foreach scene {slow fast} {
  puts [format "%s: setup %.3f ns, tns %.3f ns, hold %.3f ns" $scene \
    [expr {[sta::worst_slack -max -scene $scene] / 1000.0}] \
    [expr {[sta::total_negative_slack -max -scene $scene] / 1000.0}] \
    [expr {[sta::worst_slack -min -scene $scene] / 1000.0}]]
}
report_design_area
save_stage 7_1_grt
