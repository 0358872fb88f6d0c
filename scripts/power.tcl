# Cluster power by workload

# Write the placed top's netlist and estimated parasitics, in OpenROAD
if { $::env(POWER_STEP) == "estimate" } {
  source $::env(FLOW_DIR)/setup.tcl
  load_stage 5_place
  estimate_parasitics -placement -spef_file $::env(TOP_SPEF)
  puts "wrote $::env(TOP_SPEF)"

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]] } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(TOP_NETLIST)
  puts "wrote $::env(TOP_NETLIST)"
  exit
}

# Report the power in OpenSTA, and end with a verdict on any error, the tools' own included
if { [catch {

  set power_dir $::env(POWER_DIR)
  set runs $::env(POWER_RUNS)
  set full_run $::env(FULL_RUN)
  set scope $::env(POWER_SCOPE)
  set sram_enabled_mw 3.0
  set sram_disabled_mw 0.2

  # Read the slow corner's cells
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  suppress_msg 1212
  foreach vt $::env(VT_LIST) {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }

  # Read the SRAM view without its read arc
  # OpenSTA's activity walk never enters a macro's outputs through that arc, so they and the logic they feed up
  # to the next registers fell back to a default activity. Without it they are roots and take the simulated
  # activity. This session reports no timing, and the only cost is a zero slew at the SRAM outputs.
  set view [open $::env(SRAM_LIB)]
  set sram_lib $power_dir/fakeram_256x64_power.lib
  set copy [open $sram_lib w]
  set in_read 0
  set skipping 0
  set removed 0
  foreach line [split [read $view] "\n"] {
    if { [regexp {^\s*bus\(rd_out\)} $line] } {
      set in_read 1
    }
    if { $in_read && [regexp {^\s*timing\(\)} $line] } {
      set skipping 1
      set depth 0
      incr removed
    }
    if { $skipping } {
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      if { $depth == 0 } {
        set skipping 0
        set in_read 0
      }
      continue
    }
    puts $copy $line
  }
  close $view
  close $copy
  if { $removed != 1 } {
    error "expected one read arc in $::env(SRAM_LIB), found $removed"
  }
  read_liberty $sram_lib

  # Link the top with the tile's netlist under every tile instance
  puts "power: top netlist $::env(TOP_NETLIST) ($::env(TOP_STAGE))"
  puts "power: tile netlist $::env(TILE_NETLIST)"
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design buffet_cluster
  read_sdc $::env(SDC_FILE)
  set tiles {}
  foreach cell [get_cells u_tile_*] {
    lappend tiles [get_full_name $cell]
  }
  set tiles [lsort -dictionary $tiles]
  if { [llength $tiles] != 8 } {
    error "expected 8 tile instances, found [llength $tiles]"
  }

  # Annotate the top's parasitics and each tile copy's
  puts "power: top parasitics $::env(TOP_SPEF)"
  read_spef $::env(TOP_SPEF)
  puts "power: tile parasitics $::env(TILE_SPEF)"
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }

  # Propagate the clocks through the trees that exist
  # A placed top has no tree, so its clock stays ideal and only the tiles' trees are propagated, from the cell
  # pins on each tile's clock net. OpenSTA ignores the setting on a hierarchical pin.
  if { $::env(TOP_STAGE) == "routed" } {
    set_propagated_clock [all_clocks]
  } else {
    foreach tile $tiles {
      set_propagated_clock [get_pins -of_objects [get_nets $tile/clk]]
    }
  }

  # Sort the cells into levels and groups once
  # The groups follow OpenSTA's own, in which a cell is in the clock group when all its outputs carry a clock.
  set scene [sta::cmd_scene]
  set levels [concat top $tiles]
  set srams {}
  set cell_count 0
  foreach level $levels {
    foreach group {clock sequential combinational} {
      set members($level,$group) {}
    }
  }
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    set name [get_full_name $cell]
    set level top
    regexp {^(u_tile_[0-9]+)/} $name match level
    set lib_cell [get_property $cell liberty_cell]
    if { $lib_cell == "NULL" || $lib_cell == "" } {
      error "cell $name has no Liberty view"
    }
    incr cell_count
    if { [get_property $cell is_memory] || [get_property $cell is_macro] } {
      if { [get_property $lib_cell name] != "fakeram_256x64" } {
        error "unexpected macro $name"
      }
      lappend srams $cell
      continue
    }
    set group clock
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if { [llength [get_property $pin clocks]] == 0 } {
        set group combinational
        break
      }
    }
    if { $group == "combinational" && [llength [get_pins -of_objects $cell -filter "is_register_clock == 1"]] > 0 } {
      set group sequential
    }
    lappend members($level,$group) $cell
  }
  puts "power: $cell_count cells, [llength $srams] SRAMs"
  if { [llength $srams] != 8 } {
    error "expected 8 SRAMs, found [llength $srams]"
  }

  # Report each run
  foreach run $runs {
    set activity $power_dir/$run/activity.vcd
    if { ![file exists $activity] } {
      error "missing activity $activity"
    }

    # Check that the netlist run matched the RTL run up to the window's end, without a mismatch
    set window [exec cat $power_dir/$run/window]
    if { ![regexp {^([0-9]+) ([0-9]+)$} $window match from to] || $to <= $from } {
      error "window of $run not understood: '$window'"
    }
    set log [exec cat $power_dir/$run/gates.log]
    set rtl_log [exec cat $power_dir/$run/rtl.log]
    if { ![regexp -line "^FIGURE window_start_ns $from\$" $log] } {
      error "netlist run of $run does not start its window at $from ns"
    }
    foreach figure [regexp -all -inline -line {^FIGURE .*$} $log] {
      if { [lsearch -exact [split $rtl_log "\n"] $figure] < 0 } {
        error "netlist run of $run printed '$figure', which the RTL run did not"
      }
    }
    if { ![regexp -line {^power_bench: dump ends at [0-9.]+ ns with 0 mismatches$} $log] } {
      error "netlist run of $run did not reach the end of its window cleanly"
    }
    if { [regexp -line {^MISMATCH} $log] } {
      error "netlist run of $run has mismatches"
    }
    puts "power: $run window $from to $to ns"
    puts "power: reading $activity"
    read_vcd -scope $scope $activity

    # Fail when a cell output has no simulated activity
    # Tree pins ahead of every clock gate keep the clock's own activity, which is what the simulation gives them.
    set missing 0
    foreach pin [get_pins -hierarchical -filter "direction == output && is_hierarchical == 0" *] {
      set origin [lindex [get_property $pin activity] 2]
      if { $origin != "vcd" && $origin != "clock" && $origin != "constant" } {
        incr missing
        if { $missing <= 10 } {
          puts "power: no simulated activity on [get_full_name $pin] ($origin)"
        }
      }
    }
    if { $missing > 0 } {
      error "$missing cell outputs have no simulated activity in $run"
    }

    # Add up each level's groups in mW
    foreach level $levels {
      foreach group {clock sequential combinational} {
        set power($run,$level,$group) 0.0
        foreach cell $members($level,$group) {
          set cell_mw [expr {[lindex [sta::instance_power $cell $scene] 3] * 1e3}]
          set power($run,$level,$group) [expr {$power($run,$level,$group) + $cell_mw}]
        }
      }
      set power($run,$level,memory) 0.0
    }

    # Count each SRAM at its enabled and disabled figures, by the share of cycles its enable is high
    # The enable changes only after a rising clock edge, so its duty over the window is that share of cycles.
    foreach sram $srams {
      set duty [lindex [get_property [get_pins [get_full_name $sram]/ce_in] activity] 1]
      set enabled($run,[get_full_name $sram]) $duty
      set sram_mw [expr {$sram_enabled_mw * $duty + $sram_disabled_mw * (1.0 - $duty)}]
      set power($run,top,memory) [expr {$power($run,top,memory) + $sram_mw}]
    }

    # Check the sort against OpenSTA's own groups
    lassign [sta::design_power $scene] total_internal total_switching total_leakage total \
      sequential_internal sequential_switching sequential_leakage sequential \
      combinational_internal combinational_switching combinational_leakage combinational \
      clock_internal clock_switching clock_leakage clock
    foreach group {clock sequential combinational} {
      set sum 0.0
      foreach level $levels {
        set sum [expr {$sum + $power($run,$level,$group)}]
      }
      set expected [expr {[set $group] * 1e3}]
      if { abs($sum - $expected) > 1e-3 * abs($expected) + 1e-6 } {
        error "$group group of $run adds up to $sum mW, OpenSTA gives $expected mW"
      }
    }

    # Add the block's row and the standard-cell totals
    foreach group {clock sequential combinational memory} {
      set power($run,block,$group) 0.0
      foreach level $levels {
        set power($run,block,$group) [expr {$power($run,block,$group) + $power($run,$level,$group)}]
      }
    }
    foreach level [concat $levels block] {
      set power($run,$level,cells) [expr {$power($run,$level,clock) + $power($run,$level,sequential) \
        + $power($run,$level,combinational)}]
    }

    # Write the run's report
    set report [open $power_dir/$run/power.rpt w]
    puts $report "Power of run $run at SS 0.63 V 100 C, in mW"
    puts $report "Activity $activity, scope $scope, $from to $to ns"
    puts $report "Top netlist $::env(TOP_NETLIST), parasitics $::env(TOP_SPEF) ($::env(TOP_STAGE))"
    puts $report "Tile netlist $::env(TILE_NETLIST), parasitics $::env(TILE_SPEF)"
    puts $report ""
    puts $report [format "%-10s %10s %10s %13s %10s %10s" level clock sequential combinational cells memory]
    foreach level [concat $levels block] {
      puts $report [format "%-10s %10.3f %10.3f %13.3f %10.3f %10.3f" $level $power($run,$level,clock) \
        $power($run,$level,sequential) $power($run,$level,combinational) $power($run,$level,cells) \
        $power($run,$level,memory)]
    }
    puts $report ""
    puts $report "Share of cycles with the SRAM enabled"
    foreach key [lsort -dictionary [array names enabled $run,*]] {
      puts $report [format "%-44s %6.4f" [lindex [split $key ,] 1] $enabled($key)]
    }
    puts $report ""
    puts $report "OpenSTA's report, with the SRAM view's own power in the macro group"
    close $report
    report_power -digits 6 >> $power_dir/$run/power.rpt
    puts "power: wrote $power_dir/$run/power.rpt"

    # Tell the drop analysis where the full-load activity is
    if { $run == $full_run } {
      # The drop analysis reads the file and scope lines and skips the comments
      set note [open $power_dir/ACTIVITY.txt w]
      puts $note "# The full-load activity, from the netlist run of bench run $run."
      puts $note "file: $activity"
      puts $note "scope: $scope"
      puts $note "# It covers $from to $to ns, the bench's measuring window."
      puts $note "# Link buffet_cluster from $::env(TOP_NETLIST) with buffet_tile from $::env(TILE_NETLIST)."
      puts $note "# Read $::env(TOP_SPEF), then $::env(TILE_SPEF) with -path u_tile_0 to u_tile_7."
      puts $note "# Read the SRAM view as $sram_lib, which lacks the read arc, so that the SRAM outputs"
      puts $note "# and the logic they feed take their simulated activity."
      puts $note "# Only cell outputs and the top's ports are traced, and OpenSTA gives each load pin its driver's activity."
      puts $note "# Count each SRAM at $sram_enabled_mw mW times its enabled share plus $sram_disabled_mw mW times the rest,"
      puts $note "# in place of the view's own figure. The shares are listed in $power_dir/$run/power.rpt."
      close $note
      puts "power: wrote $power_dir/ACTIVITY.txt"
    }
  }

  # Print the groups of every run
  puts ""
  puts [format "%-10s %-10s %10s %10s %13s %10s %10s" run level clock sequential combinational cells memory]
  foreach run $runs {
    foreach level [concat $levels block] {
      puts [format "%-10s %-10s %10.3f %10.3f %13.3f %10.3f %10.3f" $run $level $power($run,$level,clock) \
        $power($run,$level,sequential) $power($run,$level,combinational) $power($run,$level,cells) \
        $power($run,$level,memory)]
    }
  }

  # Judge the standard-cell ratios against full load
  puts ""
  set failures 0
  foreach {run limit} $::env(POWER_LIMITS) {
    set ratio [expr {$power($run,block,cells) / $power($full_run,block,cells)}]
    if { $ratio <= $limit } {
      set verdict PASS
    } else {
      set verdict FAIL
      incr failures
    }
    puts [format "power: %s / %s standard-cell power %.1f%% (limit %.0f%%) %s" $run $full_run \
      [expr {100.0 * $ratio}] [expr {100.0 * $limit}] $verdict]
  }
  if { $failures > 0 } {
    error "$failures ratios over their limits"
  }

} message] } {
  puts "power: $message"
  puts "POWER FAIL"
  exit 1
}
puts "POWER PASS"
