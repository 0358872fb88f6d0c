# Top threshold trim on the repaired routed layout
# After the repair and its new route the sign-off timed setup at SS 42 ps short on 44 endpoints, the worst the north
# port inputs n_fill_data into their beat registers, each through a chain of RVT hold buffers (run cluster-15). An
# SLVT cell has the outline, the pins and the routing shapes of its RVT twin, so this stage swaps cells of the
# failing paths to SLVT one at a time and keeps a swap only where every endpoint keeps its hold margin at FF; no
# cell moves and no wire changes, so the layout needs no new route.
# The port delays refer to the register nearest the mean clock arrival. The repair session chose it before it read
# the extracted wires, and its register reached the clock 31 ps before the one that the sign-off chose on them at SS,
# so the repair saw the port paths 31 ps better than the sign-off (run cluster-15). This stage reads the
# constraints again once the wires are annotated.

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage 7_3_eco
set level $::env(LEVEL_DIR)
set reports $level/reports
set block [ord::get_db_block]

foreach scene {slow fast} {
  read_spef -corner $scene $level/7_3_eco.spef
}
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports t_scan_en]
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "port delays of [lindex [split $key ,] 0] refer to [get_full_name $pin]"
}

# Setup margin sought at SS and hold floor kept at FF, in ps
set setup_target 8.0
set hold_floor 8.0
set hold_start [sta::worst_slack -min -scene fast]
if { $hold_start < $hold_floor } {
  set hold_floor $hold_start
}
puts [format "before: setup %.1f ps at SS, hold %.1f ps at FF, hold floor %.1f ps" \
  [sta::worst_slack -max -scene slow] $hold_start $hold_floor]

# Record each net's pins, to prove that no swap changes the layout's connectivity
source $::env(FLOW_DIR)/eco_procs.tcl
set signatures [dict create]
foreach net [$block getNets] {
  dict set signatures [$net getName] [net_signature $net]
}

# Swap one cell of the data path to SLVT and keep it where the hold floor holds at FF, or swap it back
proc try_swap { cell } {
  global hold_floor
  set inst [sta::sta_to_db_inst $cell]
  if { [drives_clock $inst] } {
    return 0
  }
  set name [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin] || [[ord::get_db] findMaster $twin] == "NULL" } {
    return 0
  }
  replace_cell $cell $twin
  if { [sta::worst_slack -min -scene fast] < $hold_floor } {
    replace_cell $cell $name
    return 0
  }
  puts "swapped [$inst getName] to $twin"
  return 1
}

# Walk each path short of the target, its slowest RVT stages first, until it meets the target
# The capturing register counts as a stage worth 10 ps, about what its SLVT twin saves in setup time at SS.
set capture_gain 10.0
# The endpoints are kept by name, since a swap frees the timing paths found before it.
proc setup_slack { endpoint } {
  return [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $endpoint] 0] slack]
}
set endpoints {}
foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target -group_path_count 100000 \
  -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $end endpoint]]
}
puts "[llength $endpoints] endpoints short of $setup_target ps at SS"
set swapped 0
foreach name $endpoints {
  set endpoint [get_pins $name]
  set stages [path_stages [lindex [find_timing_paths -path_delay max -scenes slow -to $endpoint] 0]]
  set capture [capture_flop $endpoint]
  if { $capture != "" } {
    lappend stages [list $capture_gain $capture]
  }
  foreach stage [lsort -real -decreasing -index 0 $stages] {
    if { [setup_slack $endpoint] >= $setup_target } {
      break
    }
    incr swapped [try_swap [lindex $stage 1]]
  }
  puts [format "%s: setup %.1f ps at SS" $name [setup_slack $endpoint]]
}
puts "trim: $swapped cells swapped to SLVT"

# Fail where a swap changed a net's pins or places
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $signatures $name] || [dict get $signatures $name] != [net_signature $net] } {
    error "the swaps changed the pins of net $name"
  }
}

save_stage 7_4_trim

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/7_4_trim_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/7_4_trim_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_4_trim_electrical.rpt
foreach scene {slow fast} {
  puts [format "after %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $scene [sta::worst_slack -max -scene $scene] \
    [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
puts "after: [regexp -all -line {VIOLATED} [exec cat $reports/7_4_trim_electrical.rpt]] electrical violations"
