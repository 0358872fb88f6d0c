# Top clock tree

source $::env(FLOW_DIR)/setup.tcl
load_stage 5_place
set reports $::env(LEVEL_DIR)/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, as at the tile
set_wire_rc -clock -layer M5

# Take the tile and SRAM clock pins off clk
# The tree builder counts every clock gate as a macro. With the tiles on the net it balanced the gated
# branches against the tiles' insertion delay and put the top's registers at 1.48 ns at the slow
# corner. The tiles therefore get a trunk of their own, and the SRAMs join the register tree once it is
# built, so that they get no macro tree.
set clk_net [$block findNet clk]
set tile_pins {}
set sram_pins {}
foreach iterm [$clk_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [$master getName] == "buffet_tile" } {
    lappend tile_pins $iterm
  } elseif { [$master isBlock] } {
    lappend sram_pins $iterm
  }
}
foreach iterm [concat $tile_pins $sram_pins] {
  $iterm disconnect
}
puts "took [llength $tile_pins] tile and [llength $sram_pins] SRAM clock pins off clk"

# Build the register trees of clk and reg_clk with SLVT buffers, as at the tile, with leaf clusters of at most 12 sinks
# within 30 um, since leaf nets of the north port's beat clock with 13 sinks over 32 um reached 134.7 ps of clock
# slew at TT against 60 ps (run cluster-12)
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
estimate_parasitics -placement

# Find the registers' mean latency and the delay chain that each register sits behind
proc chain_sinks {} {
  set latencies [dict get [::clock_arrival::latencies] clk]
  set total 0.0
  set chains {}
  dict for {pin corners} $latencies {
    set latency [dict get $corners slow]
    set total [expr {$total + $latency}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    while { $net != "NULL" } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "" } {
        break
      }
      if { [string match delaybuf_* [$driver getName]] } {
        dict lappend chains [$driver getName] $latency
        break
      }
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set net [[$driver findITerm $input] getNet]
    }
  }
  return [list [expr {$total / [dict size $latencies]}] $chains]
}

# Take a buffer out of its net
proc bypass_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Trim the delay chains of late registers down to the mean latency
# The builder pads the ungated branches with chains of BUFx12 to match the gated ones. Each pass drops
# the last buffer of every chain whose registers are more than half a buffer (17 ps at the slow
# corner) late.
set_propagated_clock [all_clocks]
for { set pass 0 } { $pass < 20 } { incr pass } {
  lassign [chain_sinks] mean chains
  set removed 0
  dict for {tail latencies} $chains {
    set late [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $mean}]
    if { $late > 17e-12 } {
      bypass_buffer [$block findInst $tail]
      incr removed
    }
  }
  puts [format "chain trim pass %d: mean %.1f ps, %d buffers removed" $pass [expr {$mean * 1e12}] $removed]
  if { $removed == 0 } {
    break
  }
  estimate_parasitics -placement
}

# Place a clock buffer with its own output net, named apart from the buffer, since a Verilog reader cannot hold a
# wire and a cell of one name
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
proc add_buffer { name x y } {
  global block buffer_master dbu
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Give the far registers and clock gates of each leaf net a buffer of their own
# The tree builder drove the 26 ungated registers of clk from two buffers, whose leaf nets ran up to 118 um to the
# register port at the west edge, and those pins saw clock slew up to 157 ps at TT against 60 ps (run cluster-11).
# Loads more than 45 um from their driver are grouped within 20 um of the farthest one, and each group hangs on a
# buffer at its middle. The buffer is driven from the leaf driver's own input, beside it in the tree, so that the
# group keeps the leaf's depth: hung on the leaf net, 11 north port registers came one stage later than the other
# port registers and missed the port register skew by 6.5 ps (run cluster-12).
proc split_far_loads {} {
  global block dbu
  set far_limit [expr {45 * $dbu}]
  set group_limit [expr {20 * $dbu}]
  set added 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [regexp {^(ICG|SDF|DFF)} [$master getName]] } {
        lappend loads $iterm
      }
    }
    if { $driver == "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if { $distance > $far_limit } {
        lappend far [list $distance $iterm $x $y]
      }
    }
    set far [lsort -integer -decreasing -index 0 $far]
    while { [llength $far] } {
      lassign [lindex $far 0] distance seed seed_x seed_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry distance iterm x y
        if { abs($x - $seed_x) + abs($y - $seed_y) <= $group_limit } {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 2]}]
        set sum_y [expr {$sum_y + [lindex $entry 3]}]
      }
      set count [llength $group]
      set buffer [add_buffer clock_split_$added [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
      [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
      foreach entry $group {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect [[$buffer findITerm Y] getNet]
      }
      puts [format "%s: %d loads %.0f um from the driver on a buffer of their own" [$net getName] $count \
        [expr {[lindex $group 0 0] / double($dbu)}]]
      incr added
    }
  }
  return $added
}

proc pin_x { iterm } {
  global dbu
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# Drive a group of tile pins from a buffer at their middle, halving the group down to single pins
# Each pin has a buffer of its own just above it, so that the drop from the trunk is a net between clock buffers,
# which the global router keeps on the clock layers (M4 to M7). Ending at the pin, the drops were routed as signal
# nets: seven went up the channels on M3 and tile 4's on M5, which brought its clock 35 ps early (run cluster-11).
proc build_branch { pins level } {
  global trunk_y dbu
  set x [expr {([pin_x [lindex $pins 0]] + [pin_x [lindex $pins end]]) / 2.0}]
  set buffer [add_buffer tile_clock_${level}_[expr {round($x)}] $x $trunk_y]
  set net [[$buffer findITerm Y] getNet]
  if { [llength $pins] == 1 } {
    set pin [lindex $pins 0]
    set box [$pin getBBox]
    set pin_buffer [add_buffer tile_clock_pin_[expr {round($x)}] [pin_x $pin] \
      [expr {[$box yMax] / double($dbu) + 3.0}]]
    [$pin_buffer findITerm A] connect $net
    $pin connect [[$pin_buffer findITerm Y] getNet]
  } else {
    set half [expr {[llength $pins] / 2}]
    foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
      [[build_branch $part [expr {$level + 1}]] findITerm A] connect $net
    }
  }
  return $buffer
}

puts "[split_far_loads] clock buffers added for far loads"
estimate_parasitics -placement

# Lay the tile trunk in the port strip under the tiles, from a root under the clock pin
# A tree built by clock_tree_synthesis -clk_nets in the same session stopped with CTS-0065, so the trunk
# is laid here: a binary tree over the tile clock pins, balanced by construction since the tiles stand
# at one pitch. Laid along the band above the tiles, where the spine wires drop to the tile pins, its
# nets took detours of up to 290 ps at global route. The port strip carries little wiring along the
# die, and each tile pin is reached by a straight run over its own tile from the buffer below it.
set trunk_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.6}]
set tile_pins [lsort -command {apply {{a b} {expr {[pin_x $a] < [pin_x $b] ? -1 : 1}}}} $tile_pins]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_root [add_buffer tile_clock_root [expr {[$port_box xMin] / double($dbu)}] \
  [expr {[$port_box yMin] / double($dbu) - 2.0}]]
[$trunk_root findITerm A] connect $clk_net
[[build_branch $tile_pins 1] findITerm A] connect [[$trunk_root findITerm Y] getNet]
estimate_parasitics -placement

# Read the tile's insertion delay, the middle of its early and late clock tree paths on a rise
proc tile_insertion { file } {
  set text [exec cat $file]
  if { ![regexp {pin\("clk"\)(.*?)pin\(} $text -> clock_pin]
       || ![regexp {min_clock_tree_path.*?cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock_pin -> early]
       || ![regexp {max_clock_tree_path.*?cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock_pin -> late] } {
    error "no clock tree path on clk in $file"
  }
  return [expr {($early + $late) / 2.0 * 1e-12}]
}
set insertion [dict create slow [tile_insertion $::env(SLOW_LIBS)] fast [tile_insertion $::env(FAST_LIBS)]]
puts [format "tile insertion delay %.1f ps slow, %.1f ps fast" \
  [expr {[dict get $insertion slow] * 1e12}] [expr {[dict get $insertion fast] * 1e12}]]

# Find how far the tile registers lie behind the top's mean at each corner
proc tile_offsets {} {
  global tile_pins insertion
  lassign [::clock_arrival::measure clk] name pins means
  set offsets {}
  foreach corner {slow fast} {
    set total 0.0
    foreach pin $tile_pins {
      set vertex [lindex [[sta::find_pin [$pin getName /]] vertices] 0]
      set total [expr {$total + [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]}]
    }
    set tiles [expr {$total / [llength $tile_pins] + [dict get $insertion $corner]}]
    dict set offsets $corner [expr {$tiles - [dict get $means $corner]}]
  }
  return $offsets
}

proc worst_offset { offsets } {
  return [tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]]
}

# Put a buffer ahead of the given loads of a net
proc delay_loads { net loads name } {
  global dbu
  set box [[lindex $loads 0] getBBox]
  set inst [add_buffer $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [[$inst findITerm Y] getNet]
  }
  [$inst findITerm A] connect $net
  return $inst
}

# Delay the later side, one buffer at a time, until the offsets stop shrinking at both corners
# The trunk reaches the tile pins in about 200 ps and the tiles add 286 ps at the slow corner, while the
# top's own tree is about 350 ps deep, so the top's registers are the side that is delayed (by about
# 185 ps in ten buffers).
set offsets [tile_offsets]
for { set step 0 } { $step < 40 } { incr step } {
  puts [format "tile registers after the top's mean by %.1f ps slow, %.1f ps fast" \
    [expr {[dict get $offsets slow] * 1e12}] [expr {[dict get $offsets fast] * 1e12}]]
  if { [dict get $offsets slow] > 0 } {
    set loads {}
    foreach iterm [$clk_net getITerms] {
      if { [$iterm getInst] != $trunk_root && ![$iterm isOutputSignal] } {
        lappend loads $iterm
      }
    }
  } else {
    set loads [list [$trunk_root findITerm A]]
  }
  set delay [delay_loads $clk_net $loads clock_delay_$step]
  estimate_parasitics -placement
  set trial [tile_offsets]
  if { [worst_offset $trial] >= [worst_offset $offsets] } {
    bypass_buffer $delay
    estimate_parasitics -placement
    break
  }
  set offsets $trial
}

# Find the ungated clock nets that drive registers or gates, with their drivers
proc ungated_leaf_nets { net } {
  set found {}
  set driver ""
  set leaf 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$iterm isOutputSignal] } {
      set driver $inst
    } elseif { [string match BUF* $master] && [[$inst findITerm Y] getNet] != "NULL" } {
      set found [concat $found [ungated_leaf_nets [[$inst findITerm Y] getNet]]]
    } elseif { [regexp {^(ICG|SDF|DFF)} $master] } {
      set leaf 1
    }
  }
  if { $leaf && $driver != "" } {
    lappend found [list $net $driver]
  }
  return $found
}

# Give the clock latency of a pin at the slow corner, the middle of early and late
proc slow_latency { pin } {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise 1] clk slow]
}

# Hang each SRAM on the nearest ungated net of the register tree that is not later than the mean
# Each SRAM gets a buffer of its own beside the net's driver, so that the long wire to the SRAM does not slow the
# registers' clock edges on that net.
lassign [::clock_arrival::measure clk] name pins means
set mean [dict get $means slow]
foreach pin $sram_pins {
  set box [$pin getBBox]
  set best ""
  foreach candidate [ungated_leaf_nets $clk_net] {
    lassign $candidate net driver
    if { [slow_latency [$driver getName]/Y] > $mean } {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_driver $driver
      set best_distance $distance
    }
  }
  regexp {g_bank\\?\[([0-9]+)} [[$pin getInst] getName] -> bank
  lassign [$best_driver getLocation] x y
  set tap [add_buffer sram_clock_${bank}_tap [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  [$tap findITerm A] connect $best
  $pin connect [[$tap findITerm Y] getNet]
  puts [format "%s on %s, %.1f um away" [$pin getName /] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Delay each SRAM clock until it lies within half a buffer of the registers' mean
# The nearest nets mostly feed clock gates and run about 120 ps ahead of the registers. An SRAM clocked
# there lost that much setup on its address and data pins, which the placement had timed with ideal
# clocks, so each SRAM gets buffers of its own.
for { set pass 0 } { $pass < 10 } { incr pass } {
  estimate_parasitics -placement
  sta::worst_slack -max
  set added 0
  foreach pin $sram_pins {
    if { [slow_latency [$pin getName /]] < $mean - 11e-12 } {
      regexp {g_bank\\?\[([0-9]+)} [[$pin getInst] getName] -> bank
      delay_loads [$pin getNet] [list $pin] sram_clock_${bank}_$pass
      incr added
    }
  }
  puts "SRAM clock pass $pass: $added buffers added"
  if { $added == 0 } {
    break
  }
}

# Legalize the clock buffers
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Order the scan chains by clock leaf
source $::env(FLOW_DIR)/scan_order.tcl
order_chains_by_leaf

# Read the constraints again, so that port delays count from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# Report the tile registers and SRAM clocks against the top's registers
set offsets [tile_offsets]
lassign [::clock_arrival::measure clk] name pins means
set skew_report [open $reports/6_cts_latency.rpt w]
foreach corner {slow fast} {
  set latencies [lmap {pin corners} $pins {dict get $corners $corner}]
  puts $skew_report [format "%s: top registers %.1f ps mean, %.1f to %.1f ps, tile registers %+.1f ps from the mean" \
    $corner [expr {[dict get $means $corner] * 1e12}] [expr {[tcl::mathfunc::min {*}$latencies] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}$latencies] * 1e12}] [expr {[dict get $offsets $corner] * 1e12}]]
  foreach pin [concat $tile_pins $sram_pins] {
    set vertex [lindex [[sta::find_pin [$pin getName /]] vertices] 0]
    puts $skew_report [format "  %s %.1f ps" [$pin getName /] \
      [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner] * 1e12}]]
  }
}
close $skew_report
puts [exec cat $reports/6_cts_latency.rpt]
report_clock_skew -digits 3
report_checks -path_delay min_max -scenes {slow fast} -digits 3 > $reports/6_cts_pre_repair.rpt

# Free the scan enable so that shift paths get hold repair
unset_case_analysis [get_ports t_scan_en]

# Repair slew and load, with the margins of the global route stage, then setup and hold at both corners
set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
repair_design -slew_margin 33 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $::env(REPAIR_PASSES)
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Tie the new buffers' supply pins
global_connect
estimate_parasitics -placement

# Report both corners with the scan enable free
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/6_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.rpt
report_clock_skew -digits 3 > $reports/6_cts_skew.rpt
puts [exec cat $reports/6_cts_skew.rpt]

# Count the tree and the repair buffers
set buffers 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^(clkbuf|delaybuf|tile_clock|clock_delay|sram_clock|clock_split)} $name] } {
    incr clock_buffers
  } elseif { [string match hold* $name] } {
    incr buffers
  }
}
puts "clock buffers $clock_buffers, hold buffers $buffers"

foreach scene {slow fast} {
  puts [format "%s: setup %.3f ns, tns %.3f ns, hold %.3f ns" $scene \
    [expr {[sta::worst_slack -max -scene $scene] / 1000.0}] \
    [expr {[sta::total_negative_slack -max -scene $scene] / 1000.0}] \
    [expr {[sta::worst_slack -min -scene $scene] / 1000.0}]]
}
report_design_area
save_stage 6_cts
