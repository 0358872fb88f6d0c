# Top ECO on the routed layout
# The routed top of run cluster-13 missed sign-off by small margins: setup by 0.065 ns at SS on 147 endpoints, hold
# by 0.005 ns at FF on 6, the port register skew by 5.6 ps, the clock slew on 6 pins and the slew at the input of one
# far-load clock buffer. This stage repairs them on the extracted wires with as few cell changes as it can: threshold
# swaps first, since an SLVT cell has the outline and pins of its RVT twin, and where the swaps alone meet setup and
# hold the route is kept; otherwise the clock pins, sizing and the hold buffers follow, and every net is routed again
# in detail on its kept guides. Since that route moves every wire, the setup swaps keep a wider margin: a full repair
# of cluster-11 moved setup from -0.070 to -0.190 ns.
# The port delays refer to the register nearest the mean clock arrival, which the constraints choose when they are
# read. Read before the extracted wires, they chose a register 31 ps earlier at SS than the sign-off did on them, and
# the repair of run cluster-15 saw the port paths 31 ps better than the sign-off and left 44 endpoints 42 ps short.
# The constraints are therefore read again once the wires are annotated. Paths that the swaps leave short are sized
# up, and hold buffers on them that the hold at FF does not need are taken out.

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage 7_2_route
set level $::env(LEVEL_DIR)
set reports $level/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the fill out, so that the hold buffers find room
remove_fillers

# Annotate each corner with the routed wires, extracted in a session of their own
foreach scene {slow fast} {
  read_spef -corner $scene $level/7_2_route.spef
}
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports t_scan_en]

# Print the slack of each corner and the slew misses
proc report_state { label } {
  global reports
  set file $reports/7_3_eco_${label}_electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set electrical [regexp -all -line {VIOLATED} [exec cat $file]]
  foreach scene {slow fast} {
    puts [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $label $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene]]
  }
  puts "$label: $electrical electrical violations"
  return $electrical
}

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/7_3_eco_before_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/7_3_eco_before_hold.rpt
report_state before

# Record each net's pins, to find the nets that the global router must route again
source $::env(FLOW_DIR)/eco_procs.tcl
set signatures [dict create]
foreach net [$block getNets] {
  dict set signatures [$net getName] [net_signature $net]
}
set masters [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}


# Swap a cell of the timing graph to its SLVT twin, or return 0 where it has none
proc swap_threshold { cell } {
  set name [[[sta::sta_to_db_inst $cell] getMaster] getName]
  if { ![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin] || [[ord::get_db] findMaster $twin] == "NULL" } {
    return 0
  }
  replace_cell $cell $twin
  return 1
}

# Bring the north port's registers nearer the top's mean clock arrival
# They hang on the clock gate of the beat registers, whose ICGx1 took 49 ps at SS, and those on the far-load buffer
# clock_split_3 reached 690 ps against the top's mean of 640 ps, 5.6 ps over the port register skew (run cluster-13).
# The gate's SLVT twin takes 15 ps less at SS and 5.6 ps less at FF (probe of run cluster-13).
set beat_gate [get_cells u_north_port.u_gate_beat.gate]
if { ![swap_threshold $beat_gate] } {
  error "no SLVT twin of the beat clock gate"
}
puts "swapped the beat clock gate to [[[sta::sta_to_db_inst $beat_gate] getMaster] getName]"

# Swap the clock gate of each register on a port path that lies more than 30 ps after the top's mean at SS to SLVT
# Sign-off holds those registers within 44.4 ps of the mean at every corner. On cluster-24's global route channel 8's
# flags came 44.9 ps late at SS behind a gate with 106.3 ps of clock slew, and an SLVT gate takes about 15 ps less.
# A swap stays where the worst setup at SS and the worst hold at FF do not fall.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if { ![regexp {^(clk|reg_clk|rst_n|w_|t_)} [get_name $port]] } {
      lappend inputs $port
    }
  }
  set cells {}
  foreach path [find_timing_paths -from $inputs -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if { ![$endpoint is_top_level_port] } {
      lappend cells [$endpoint instance]
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1] {
    set startpoint [get_property $path startpoint]
    if { ![$startpoint is_top_level_port] } {
      lappend cells [$startpoint instance]
    }
  }
  return [lsort -unique $cells]
}
proc pull_port_registers { limit } {
  lassign [::clock_arrival::measure clk] name pins means
  set gates {}
  foreach cell [port_registers] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if { $clock_pin == "" || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]] } {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
    if { ![dict exists $arrival clk] } {
      continue
    }
    set late [expr {([dict get $arrival clk slow] - [dict get $means slow]) * 1e12}]
    set gate [clock_gate_of $cell]
    if { $late > $limit && $gate != "" && [lsearch -exact $gates $gate] < 0 } {
      lappend gates $gate
      puts [format "%s %.1f ps after the mean at SS, behind %s" [get_full_name $cell] $late [$gate getName]]
    }
  }
  set swapped 0
  foreach gate $gates {
    set master [[$gate getMaster] getName]
    if { ![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_SL} twin] } {
      continue
    }
    set setup [sta::worst_slack -max -scene slow]
    set hold [sta::worst_slack -min -scene fast]
    replace_cell [get_cells [$gate getName]] $twin
    if { [sta::worst_slack -max -scene slow] < $setup || [sta::worst_slack -min -scene fast] < $hold } {
      replace_cell [get_cells [$gate getName]] $master
      puts "kept [$gate getName] at $master"
      continue
    }
    incr swapped
  }
  return $swapped
}
puts "[pull_port_registers 30.0] clock gates of late port registers swapped to SLVT"


# Swap the cells of the paths within 20 ps of missing setup at SS to SLVT, the slowest first, until the swapped delay
# covers the shortfall four times over, in passes until none is left
# The capturing register counts as a stage too: the SLVT scan register's setup time at SS is about 10 ps shorter than
# its RVT twin's (ASAP7 sequential library, SDFHx2 at slews up to 40 ps), and the north port's write_pair[2] still
# captured n_fill_mask[1] in an RVT register, 6.9 ps short, when every cell before it was SLVT (run cluster-16).
set setup_margin 20.0
set capture_gain 10.0
proc swap_setup_paths {} {
  global setup_margin
  set ends [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 100000 \
    -endpoint_path_count 1]
  set swapped 0
  foreach end $ends {
    set need [expr {($setup_margin - [get_property $end slack]) * 4.0}]
    set stages [path_stages $end]
    set capture [capture_flop [get_property $end endpoint]]
    if { $capture != "" } {
      lappend stages [list $::capture_gain $capture]
    }
    set covered 0.0
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      if { $covered >= $need } {
        break
      }
      lassign $stage delay cell
      if { [swap_threshold $cell] } {
        set covered [expr {$covered + $delay}]
        incr swapped
      }
    }
  }
  return $swapped
}
for { set pass 0 } { $pass < 8 } { incr pass } {
  set swapped [swap_setup_paths]
  puts [format "setup swap pass %d: %d cells to SLVT, setup %.1f ps at SS" $pass $swapped \
    [sta::worst_slack -max -scene slow]]
  if { $swapped == 0 } {
    break
  }
}

# Swap the drivers of pins over the slew limit to SLVT
set file $reports/7_3_eco_swap_electrical.rpt
report_check_types -max_slew -violators > $file
set swapped 0
foreach pin [get_pins -quiet [regexp -all -inline -line {^\S+/\S+(?=\s)} [exec cat $file]]] {
  set net [get_nets -quiet -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    incr swapped [swap_threshold [$driver instance]]
  }
}
puts "$swapped slew drivers swapped to SLVT"
report_state swapped

# Slow each hold miss at FF by swapping its capturing register and its data path's SLVT cells back to RVT, the
# register first and then the slowest stage first, while the worst setup at SS stays at zero or above, or where it is
# below zero, no worse than before
# In a probe of cluster-24's global route an SLVT beat register of the north port held 6.8 ps more at FF as its RVT
# twin. Cells that drive a clock net, such as a clock gate at a gating check, keep their threshold.
proc swap_hold_paths {} {
  set swapped 0
  set setup_floor [expr {min(0.0, [sta::worst_slack -max -scene slow])}]
  set endpoints {}
  foreach end [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1] {
    lappend endpoints [get_property $end endpoint]
  }
  foreach endpoint $endpoints {
    set cells {}
    if { ![$endpoint is_top_level_port] } {
      lappend cells [$endpoint instance]
    }
    foreach stage [lsort -real -decreasing -index 0 \
      [path_stages [lindex [find_timing_paths -path_delay min -scenes fast -to $endpoint] 0]]] {
      lappend cells [lindex $stage 1]
    }
    foreach cell $cells {
      set slack [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $endpoint] 0] slack]
      if { $slack >= 0 } {
        break
      }
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if { [drives_clock $inst] || ![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_R} twin]
           || [[ord::get_db] findMaster $twin] == "NULL" } {
        continue
      }
      replace_cell $cell $twin
      set kept [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $endpoint] 0] slack]
      if { [sta::worst_slack -max -scene slow] < $setup_floor || $kept <= $slack } {
        replace_cell $cell $master
        continue
      }
      incr swapped
    }
  }
  return $swapped
}
puts "[swap_hold_paths] cells on hold misses swapped to RVT"
set electrical [report_state threshold]

# Keep the route where the threshold swaps alone meet setup at SS and hold at FF with no electrical miss
# A swap keeps each cell's outline and pins, so the routed wires stay as they are, while a repair that adds or moves
# cells routes every net again, which took 3 h 33 min at 14 threads for the first route of run cluster-21.
set swap_only [expr {[sta::worst_slack -max -scene slow] >= 0 && [sta::worst_slack -min -scene fast] >= 0
                     && $electrical == 0}]
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $signatures $name] || [dict get $signatures $name] != [net_signature $net] } {
    error "a threshold swap changed the pins of net $name"
  }
}

# Fill the rows, save the top and report it on freshly extracted wires
proc finish_eco {} {
  global level reports
  # Fill every row again in both threshold flavours and tie the new cells' supply pins
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
  global_connect

  # Save the repaired top before extracting it, since extraction drops the router's patches
  save_stage 7_3_eco

  # Report the repaired top on freshly extracted wires
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $level/7_3_eco.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $level/7_3_eco.spef
  }
  read_constraints $::env(SDC_FILE)
  unset_case_analysis [get_ports t_scan_en]
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/7_3_eco_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/7_3_eco_hold.rpt
  report_state after
  report_design_area
}

if { $swap_only } {
  puts "ECO: threshold swaps only, the route is kept"
  finish_eco
  exit
}

# The resizer's moves below report each changed net to the global router
global_route -start_incremental

# Move the far registers of each leaf net onto a far-load buffer beside them
# Registers more than 45 um from their leaf buffer see its long wire: five north port registers 48 um from theirs
# reached 89.7 ps of clock slew at TT against 60 ps (run cluster-13), since they moved there after the tree was
# built. A far-load buffer driven from the same net as their leaf buffer, within 10 um of the register, drives it
# at the same depth of the tree instead.
proc move_far_clock_pins {} {
  global block dbu
  set splits {}
  foreach inst [$block getInsts] {
    if { [string match clock_split_* [$inst getName]] } {
      lappend splits $inst
    }
  }
  set moved 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
        continue
      }
      lassign [$inst getLocation] x y
      if { abs($x - $driver_x) + abs($y - $driver_y) <= 45 * $dbu } {
        continue
      }
      foreach split $splits {
        lassign [$split getLocation] split_x split_y
        if { $split != $driver && [[$split findITerm A] getNet] == $parent
             && abs($x - $split_x) + abs($y - $split_y) <= 10 * $dbu } {
          $iterm disconnect
          $iterm connect [[$split findITerm Y] getNet]
          puts [format "moved the clock pin of %s from %s onto %s" [$inst getName] [$driver getName] \
            [$split getName]]
          incr moved
          break
        }
      }
    }
  }
  return $moved
}
puts "[move_far_clock_pins] clock pins moved onto far-load buffers"

# Drive each far-load buffer through the repeater that its split left without loads, and take out other idle buffers
# The tree builder's repair laid repeaters (max_length_*) on long clock wires; a far-load buffer took the loads of one
# and hung on the repeater's input net, 191 um from its driver, with 0.328 ns of slew at SS against 0.32 ns
# (clock_split_11, run cluster-13). Such a repeater now drives the far-load buffers that lie beyond it from its
# driver, within 10 um of the shortest way. The splits also left leaf and delay buffers without loads, which only
# load their input nets: those are taken out, as is a repeater that drives no far-load buffer.
proc reuse_idle_repeaters {} {
  global block dbu
  set detour [expr {10 * $dbu}]
  set reused 0
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if { $output == "NULL" || $input == "NULL" || [$input getSigType] != "CLOCK"
         || [llength [$output getITerms]] != 1 || [llength [$output getBTerms]] != 0 } {
      continue
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    set loads 0
    if { $driver != "" && [string match max_length* [$inst getName]] } {
      lassign [$driver getLocation] driver_x driver_y
      lassign [$inst getLocation] x y
      set kept [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      foreach iterm [$input getITerms] {
        set split [$iterm getInst]
        if { ![string match clock_split_* [$split getName]] || [$iterm isOutputSignal] } {
          continue
        }
        lassign [$split getLocation] split_x split_y
        if { $kept + abs($split_x - $x) + abs($split_y - $y)
             <= abs($split_x - $driver_x) + abs($split_y - $driver_y) + $detour } {
          $iterm disconnect
          $iterm connect $output
          $output setSigType CLOCK
          puts "[$split getName] now hangs on the idle repeater [$inst getName]"
          incr loads
        }
      }
    }
    if { $loads } {
      incr reused
    } else {
      puts "removed the idle clock buffer [$inst getName]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  return $reused
}
puts "[reuse_idle_repeaters] idle clock repeaters reused"

# Size up the cells of the paths still short of the margin, with no buffer added or taken out
# The resizer's buffering builds each net's tree from its global route, and on the routed top of run cluster-21 it
# stopped with RSZ-0074 on a net whose guides did not reach all its pins.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_size_down -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp
report_state sized

# Delay the clock gate of the registers that capture the worst setup miss at SS, one buffer at a time
# After every cell of the token table's standing paths from tile 6's credit counter was SLVT, 31 standing registers
# stayed up to 29.4 ps short at SS, while the paths from the table's registers kept at least 38 ps, and the worst hold
# into them at FF, from registers behind the same gate, did not move with its clock. In a probe of run cluster-21, one
# BUFx12 ahead of the table's gate brought setup to -11.5 ps and two to +6.7 ps (the new wires not annotated). A buffer
# stays where the worst setup at SS improves and the worst hold at FF does not fall; the hold repair below then
# covers the rest.
proc delay_clock_gate { gate name } {
  global block
  set clock [[$gate findITerm CLK] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] $name]
  lassign [$gate getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$gate findITerm CLK] disconnect
  [$inst findITerm A] connect $clock
  [$inst findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  return $inst
}
for { set step 0 } { $step < 6 } { incr step } {
  set setup [sta::worst_slack -max -scene slow]
  set hold [sta::worst_slack -min -scene fast]
  if { $setup >= $setup_margin } {
    break
  }
  set worst ""
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1] {
    if { $worst == "" || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  set endpoint [get_property $worst endpoint]
  if { [$endpoint is_top_level_port] } {
    break
  }
  set gate [clock_gate_of [$endpoint instance]]
  if { $gate == "" } {
    break
  }
  set clock [[$gate findITerm CLK] getNet]
  set inst [delay_clock_gate $gate clock_skew_$step]
  if { [sta::worst_slack -max -scene slow] <= $setup || [sta::worst_slack -min -scene fast] < $hold } {
    set net [[$inst findITerm Y] getNet]
    [$gate findITerm CLK] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    [$gate findITerm CLK] connect $clock
    puts [format "no delay kept at %s" [$gate getName]]
    break
  }
  puts [format "delayed %s by a buffer: setup %.1f ps at SS, hold %.1f ps at FF" [$gate getName] \
    [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
}
report_state skewed

# Take out the hold buffers of the paths still short of the setup margin where the hold at FF keeps a margin without
# them. The south read-valid inputs reached tiles 0 and 1 through two hold buffers each, laid by the earlier repairs,
# and missed setup at SS by up to 11 ps; at FF they kept 58 to 66 ps of hold, where each buffer took about 8.5 ps at
# FF and 18 ps at SS (probe of run cluster-16). A buffer goes only where the worst hold at FF through it, less its own
# delay there, stays at 25 ps or more, judged again after each removal; the loads of its output net move onto its
# input net. A buffer that drives a port stays.
set hold_keep 25.0
proc buffer_delay { path name } {
  set input ""
  set delay 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    set pin_name [get_full_name $pin]
    if { $pin_name == "$name/A" } {
      set input [get_property $point arrival]
    } elseif { $pin_name == "$name/Y" && $input != "" } {
      set delay [expr {[get_property $point arrival] - $input}]
    }
  }
  return $delay
}
proc remove_spare_hold_buffers {} {
  global block setup_margin hold_keep
  set candidates {}
  foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 100000 \
    -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if { ![$pin is_top_level_port] && [get_property $pin direction] == "output" } {
        set name [get_full_name [$pin instance]]
        if { [string match hold* $name] && [lsearch -exact $candidates $name] < 0 } {
          lappend candidates $name
        }
      }
    }
  }
  set removed 0
  foreach name $candidates {
    set inst [$block findInst $name]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if { [llength [$output getBTerms]] > 0 } {
      continue
    }
    set path [lindex [find_timing_paths -path_delay min -scenes fast -through [get_pins $name/Y]] 0]
    set hold [get_property $path slack]
    set delay [buffer_delay $path $name]
    if { $hold - $delay < $hold_keep } {
      continue
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    puts [format "removed the hold buffer %s: hold %.1f ps at FF, its delay %.1f ps" $name $hold $delay]
    incr removed
  }
  return $removed
}
puts "[remove_spare_hold_buffers] hold buffers removed"
set electrical [report_state unbuffered]

# Repair the remaining slew and hold misses at both corners with buffers, keeping the setup margin
# repair_design walks every net on its global route, and on the routed top of run cluster-21, with no slew,
# capacitance or fanout over its limit, it stopped with RSZ-0074 on a three-pin net within two routing cells
# (net14087), so it runs only where a limit is broken.
if { $electrical > 0 } {
  repair_design
}
repair_timing -hold -hold_margin 8 -setup_margin 0

# Legalize only the new and the resized cells: every other cell is locked where it stands
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && ![$inst isFixed]
       && [[[ord::get_db] findMaster [dict get $masters $name]] getWidth] == [[$inst getMaster] getWidth] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $statuses $name] && [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose

# Count the changed cells
set swapped 0
set added 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    incr added
  } else {
    incr kept
    if { [dict get $masters $name] != [[$inst getMaster] getName] } {
      incr swapped
    }
  }
}
puts "ECO: $swapped cells swapped or resized, $added cells added, [expr {[dict size $masters] - $kept}] cells removed"

# Route the nets whose pins changed or moved again globally, then every net in detail on the kept guides
# Routes that kept the untouched wires did not save time: the router assigned tracks to every net's guides all the
# same (448,241 wires on run cluster-21, against 448,180 in its first detailed route), and stopped with DRT-1231 at a
# pin that no change had touched, a scan enable pin after 5 minutes on cluster-21 and after 26 minutes on cluster-13.
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $signatures $name] || [dict get $signatures $name] != [net_signature $net] } {
    incr touched
  }
}
puts "nets with changed pins: $touched"
global_route -end_incremental -congestion_report_file $reports/7_3_eco_congestion.rpt
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $reports/7_3_eco_drc.rpt -verbose 1

# Count the remaining markers and fail on any
set markers 0
if { [file exists $reports/7_3_eco_drc.rpt] } {
  set markers [regexp -all -line {^violation type} [exec cat $reports/7_3_eco_drc.rpt]]
}
puts "router violations $markers"
if { $markers > 0 } {
  save_stage 7_3_eco_failed
  error "detailed route after the repair left $markers violations"
}

finish_eco
