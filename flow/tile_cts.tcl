# Tile clock tree

source $::env(FLOW_DIR)/setup.tcl
load_stage 5_place
set reports $::env(LEVEL_DIR)/reports

# Estimate clock wires on M5
# The platform's clock wire figure (51 ohm/um) is an average over the lower layers, and the tree is
# routed on M4 to M6, so it would overstate insertion delay and skew by about half.
set_wire_rc -clock -layer M5

# Build the tree through the root and leaf gates
# The tree uses SLVT buffers because RVT ones gave 465 ps of insertion at the slow corner, and the
# 5% early and late derates on that unshared latency cost every port path about 45 ps. SLVT
# brought it to 340 ps, setup from -53 to -28 ps and the hold buffers from 1,897 to 713.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# Legalize the clock buffers
estimate_parasitics -placement
detailed_placement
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

# Trim the delay chains on the ungated branches down to the mean latency
# The builder pads the branches that bypass the root gate with chains of about a dozen BUFx12, which
# left their registers 80 ps after the gated ones. Those registers take the south requests, so the
# sign-off's port rule (within 5% of the period of the mean) and hold at the ports both need them
# at the mean. Each pass drops the last buffer of every chain whose registers are more than half a
# buffer (17 ps at the slow corner) late.
set_propagated_clock [all_clocks]
for { set pass 0 } { $pass < 20 } { incr pass } {
  lassign [chain_sinks] mean chains
  set removed 0
  dict for {tail latencies} $chains {
    set late [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $mean}]
    if { $late > 17e-12 } {
      bypass_buffer [[ord::get_db_block] findInst $tail]
      incr removed
    }
  }
  puts [format "chain trim pass %d: mean %.1f ps, %d buffers removed" $pass [expr {$mean * 1e12}] $removed]
  if { $removed == 0 } {
    break
  }
  estimate_parasitics -placement
}

# Spread the delay chain at the clk pin away from it
# Legalization packed the chain's BUFx12 within 5 um of the pin in the outer rows, where every stage, switching at
# the full clock rate, drew on the same rail segments and strap: run tile-17 read 0.402% of static drop on VDD
# against 0.4%, at delaybuf_41_clk. Each buffer now starts one step further along a diagonal that begins 16 rows
# inside the core, four sites across and four rows per step, and the legalizer places it from there.
set block [ord::get_db_block]
set chain {}
set net [[$block findBTerm clk] getNet]
while { 1 } {
  set next ""
  foreach iterm [$net getITerms] {
    if { [string match delaybuf_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] == "A" } {
      set next [$iterm getInst]
    }
  }
  if { $next == "" } {
    break
  }
  lappend chain $next
  set net [[$next findITerm Y] getNet]
}
set site [[lindex [$block getRows] 0] getSite]
set core [$block getCoreArea]
set pin [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set step_x [expr {$pin_x < ([$core xMin] + [$core xMax]) / 2 ? 4 * [$site getWidth] : -4 * [$site getWidth]}]
set step_y [expr {$pin_y > ([$core yMin] + [$core yMax]) / 2 ? -4 * [$site getHeight] : 4 * [$site getHeight]}]
set start_y [expr {$pin_y > ([$core yMin] + [$core yMax]) / 2 ? [$core yMax] - 16 * [$site getHeight]
                                                               : [$core yMin] + 16 * [$site getHeight]}]
set step 0
foreach inst $chain {
  $inst setLocation [expr {$pin_x + $step * $step_x}] [expr {$start_y + $step * $step_y}]
  incr step
}
puts "delay chain at the clk pin: [llength $chain] buffers spread"

detailed_placement
estimate_parasitics -placement

# Order the scan chains by clock leaf
source $::env(FLOW_DIR)/scan_order.tcl
order_chains_by_leaf

# Read the constraints again, so that port delays count from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 3
report_checks -path_delay min_max -scenes {slow fast} -digits 3 > $reports/6_cts_pre_repair.rpt

# Free the scan enable so that shift paths get hold repair
unset_case_analysis [get_ports t_scan_en]

# Repair slew and load, then setup and hold at both corners
# Hold keeps a margin over the limit because routing took 5 ps of it on the first routed tile, and
# the top times the tile flat and finds it 4 to 6 ps worse.
set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
repair_design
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
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [string match clkbuf* $name] } {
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
