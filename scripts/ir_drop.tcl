# Static drop at full load

set script_dir [file dirname [file normalize [info script]]]
source $::env(FLOW_DIR)/setup.tcl
set design $::env(DESIGN)
set level $::env(LEVEL_DIR)
set stage $::env(IR_STAGE)
set out_dir $::env(IR_DIR)
set map_dir $::env(IR_MAPS)
file mkdir $out_dir $map_dir
file delete $out_dir/$design.figures

# Stop with a verdict line
proc fail { message } {
  puts "FAIL ir_drop $::design: $message"
  exit 1
}

# Read the level's share of the drop at full load from its limits
set limits_file [file dirname $script_dir]/signoff/$design.limits.toml
if { [catch { open $limits_file } channel] } {
  fail "no $limits_file"
}
set limits [read $channel]
close $channel
if { ![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> share_pct] } {
  fail "no ir_drop_pct in $limits_file"
}

# Read the level's database and parasitics
puts "ir_drop $design: reading $level/$stage.odb"
if { ![file exists $level/$stage.odb] } {
  fail "no database $level/$stage.odb"
}
if { [catch { load_stage $stage } message] } {
  fail "loading $stage: $message"
}
set block [ord::get_db_block]
if { [file exists $level/$stage.spef] } {
  read_spef $level/$stage.spef
  set parasitics "extracted ($stage.spef)"
} elseif { $stage == "final" } {
  fail "no $level/final.spef beside the routed database"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "ir_drop $design: parasitics $parasitics"

# Give M8 and M9 the sign-off's resistance, which the platform leaves at zero
# The extraction rules' 8.4e-3 and 8.9e-3 are a little lower, so this errs towards more drop.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Take the full-load activity named by the power run, or the stand-in
# The tile takes the activity of its first copy, since every tile does the same work at full load.
if { [file exists $::env(IR_ACTIVITY)] } {
  set keys {}
  set notes [open $::env(IR_ACTIVITY)]
  foreach line [split [read $notes] "\n"] {
    set line [string trim $line]
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    if { ![regexp {^(file|scope)\s*[:=]?\s*(\S+)$} $line -> key value] } {
      close $notes
      fail "unparsed line in $::env(IR_ACTIVITY): $line"
    }
    dict set keys $key $value
  }
  close $notes
  if { ![dict exists $keys file] || ![dict exists $keys scope] || ![file exists [dict get $keys file]] } {
    fail "$::env(IR_ACTIVITY) names no readable file and scope"
  }
  set activity_file [dict get $keys file]
  set scope [dict get $keys scope]
  if { $design == "buffet_tile" } {
    set scope $scope/u_tile_0
  }
  if { [regexp {\.saif(\.gz)?$} $activity_file] } {
    read_saif -scope $scope $activity_file
  } else {
    read_vcd -scope $scope $activity_file
  }

  # Fail when the scope matched too few pins, which would leave the default activity in force
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set annotated 0
  set unannotated 0
  foreach line [split [string trim $annotation] "\n"] {
    if { ![regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count] } {
      fail "unparsed activity annotation line: $line"
    }
    if { $source == "unannotated" } {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
  puts "ir_drop $design: $annotated pins annotated from the simulation, $unannotated not"

  # The power bench traces only cell outputs and ports, and each load pin takes its driver's activity, so the
  # annotated pins are judged against the cells' output pins
  set outputs 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        incr outputs
      }
    }
  }
  puts "ir_drop $design: $outputs connected cell output pins"
  if { $annotated == 0 || 2 * $annotated < $outputs } {
    fail "scope $scope annotates fewer than half the cells' output pins"
  }
  set activity_kind simulation
  set activity "[file tail $activity_file] scope $scope"
} else {
  # Toggle every input but the resets in half the cycles until the full-load simulation exists
  set_power_activity -input -activity 0.5 -duty 0.5
  set_power_activity -input_ports [get_ports *rst_n] -activity 0.0 -duty 1.0
  set activity_kind stand-in
  set activity "stand-in, inputs at activity 0.5, resets held"
}
puts "ir_drop $design: activity $activity"

# Report the cells' power at full load in groups
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
puts "ir_drop $design: power at full load, slow corner (mW)"
foreach group {total sequential combinational clock macro} index {3 7 11 15 19} {
  puts [format "  %-14s %8.3f" $group [expr {[lindex $groups $index] * 1e3}]]
}
set cell_power [expr {[lindex $groups 3] - [lindex $groups 19]}]
set load $cell_power

# Set each macro's full-load draw
# A set power replaces the instance's Liberty power in the solver (its total power equals the cells' power plus the
# set figures), so the full figure is set, and each rail's solved total is checked against the load below.
set sram_power 3.0e-3
set srams 0
set tiles 0
if { $design == "buffet_cluster" } {
  set tile_figures $out_dir/buffet_tile.figures
  if { ![file exists $tile_figures] } {
    fail "no $tile_figures: run the tile first"
  }
  set channel [open $tile_figures]
  set tile_results [read $channel]
  close $channel
  foreach key {database power_mw activity share_pct drop_VDD_mv drop_VSS_mv} {
    if { ![dict exists $tile_results $key] } {
      fail "$tile_figures holds no $key"
    }
  }
  if { [dict get $tile_results database] != "$::env(TILE_DIR)/final.odb" } {
    fail "$tile_figures is of [dict get $tile_results database], not of $::env(TILE_DIR)/final.odb"
  }
  if { [dict get $tile_results activity] != $activity_kind } {
    fail "the tile's power rests on other activity than the top's"
  }
  set tile_power [expr {[dict get $tile_results power_mw] * 1e-3}]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { $master_name == "fakeram_256x64" } {
      set target $sram_power
      incr srams
    } elseif { $master_name == "buffet_tile" } {
      set target $tile_power
      incr tiles
    } else {
      continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $target -corner slow
    set load [expr {$load + $target}]
  }
  if { $srams == 0 || $tiles == 0 } {
    fail "found $srams SRAMs and $tiles tiles"
  }
  puts [format "ir_drop %s: load %.2f mW (cells %.2f, %d SRAMs at %.2f, %d tiles at %.2f)" $design \
    [expr {$load * 1e3}] [expr {$cell_power * 1e3}] $srams [expr {$sram_power * 1e3}] $tiles \
    [expr {$tile_power * 1e3}]]
} else {
  puts [format "ir_drop %s: load %.2f mW" $design [expr {$load * 1e3}]]
}

# Feed the top at its bumps and the tile at its own supply pins
set sources {}
foreach net {VDD VSS} {
  if { $design == "buffet_cluster" } {
    set vsrc $level/bumps_$net.vsrc
    if { ![file exists $vsrc] || [file size $vsrc] == 0 } {
      fail "no bump file $vsrc"
    }
    dict set sources $net [list -vsrc $vsrc]
    continue
  }
  set pins 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if { $layer != "NULL" && [$layer getName] == "M6" } {
          incr pins
        }
      }
    }
  }
  if { $pins == 0 } {
    fail "$net has no M6 pin shape"
  }
  puts "ir_drop $design: $net fed at $pins M6 pin shapes"
  dict set sources $net {}
}

# Solve each rail at full load
set scale 1.25
set supply ""
foreach net {VDD VSS} {
  set voltages $out_dir/${design}_$net.csv
  file delete $voltages
  puts "ir_drop $design: solving $net"
  sta::redirect_string_begin
  set failed [catch {
    analyze_power_grid -net $net -corner slow {*}[dict get $sources $net] -voltage_file $voltages
  } message]
  set solver_report [sta::redirect_string_end]
  puts -nonewline $solver_report
  if { $failed } {
    fail "analyze_power_grid on $net: $message"
  }
  if { ![regexp {Supply voltage\s*:\s*(\S+) V} $solver_report -> net_voltage]
       || ![regexp {Worstcase IR drop:\s*(\S+) V} $solver_report -> grid_drop]
       || ![regexp {Total power\s*:\s*(\S+) W} $solver_report -> solved_power] } {
    fail "no supply, worst drop or total power in the solver report of $net"
  }

  # The solver must carry the load that the drop is judged at
  if { abs($solved_power - $load) > 0.01 * $load } {
    fail [format "the solver's total power on %s is %.2f mW, not the load of %.2f mW" $net \
      [expr {$solved_power * 1e3}] [expr {$load * 1e3}]]
  }
  if { $net == "VDD" } {
    set supply $net_voltage
  }

  # Read the drop at every supply pin, which the grid figure leaves out
  set channel [open $voltages]
  set header [gets $channel]
  if { $header != "Instance,Terminal,Layer,X location,Y location,Voltage" } {
    close $channel
    fail "unexpected header in $voltages: $header"
  }
  set map [open $out_dir/${design}_$net.map w]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  puts $map "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}]\
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
  set pin_drop 0.0
  set worst_pin ""
  set count 0
  while { [gets $channel line] >= 0 } {
    set fields [split $line ","]
    if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] } {
      close $channel
      close $map
      fail "unparsed line in $voltages: $line"
    }
    lassign $fields name terminal layer x y voltage

    # Measure from the net's own source voltage, because the bump files feed VSS at 0.63 V as well
    set drop [expr {abs($net_voltage - $voltage)}]
    if { $drop > $pin_drop } {
      set pin_drop $drop
      set worst_pin "$name/$terminal at ($x, $y)"
    }
    set drop_mv [expr {$drop * $scale * 1e3}]
    set inst [$block findInst $name]
    if { $inst != "NULL" && [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      puts $map [format "macro %.3f %.3f %.3f %.3f %.4f" [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMax] / double($dbu)}] $drop_mv]
    } else {
      puts $map [format "cell %s %s %.4f" $x $y $drop_mv]
    }
    incr count
  }
  close $channel
  close $map
  if { $count == 0 } {
    fail "no supply pin in $voltages"
  }
  set drop [expr {max($grid_drop, $pin_drop)}]
  dict set results $net $drop
  puts [format "ir_drop %s: %s worst %.3f mV on the grid, %.3f mV at %d pins, worst pin %s" $design $net \
    [expr {$grid_drop * 1e3}] [expr {$pin_drop * 1e3}] $count $worst_pin]
}

# Write the level's figures for the top and for the run records
set figures [open $out_dir/$design.figures w]
puts $figures "database $level/$stage.odb"
puts $figures "power_mw [format %.3f [expr {$load * 1e3}]]"
puts $figures "activity $activity_kind"
puts $figures "supply_v $supply"
puts $figures "share_pct $share_pct"
foreach net {VDD VSS} {
  puts $figures "drop_${net}_mv [format %.4f [expr {[dict get $results $net] * 1e3}]]"
}
close $figures

# Draw each rail's map at 1.25 times full load
# Static drop is linear in the load current, so the full-load solution is scaled rather than solved again.
set limit_mv [expr {$share_pct / 100.0 * $supply * $scale * 1e3}]
foreach net {VDD VSS} {
  set picture $map_dir/${design}_$net.png
  file delete $picture
  if { [catch { exec klayout -zz -r $script_dir/ir_map.py -rd data=$out_dir/${design}_$net.map \
      -rd picture=$picture -rd "title=$design $net at 1.25 x full load" -rd limit=$limit_mv 2>@1 } message]
       || ![file exists $picture] } {
    fail "map $picture not drawn: $message"
  }
  puts "ir_drop $design: wrote $picture"
}

# Tabulate each level against its share and the levels' sum against the requirement
set rows [list $design]
if { $design == "buffet_cluster" } {
  set rows [list buffet_tile buffet_cluster "sum of levels"]
}
set total_limit_pct 3.0
set sums {VDD 0.0 VSS 0.0}
set failures {}
puts ""
puts "level           rail   full load            1.25 x full load     limit at 1.25 x"
foreach name $rows {
  foreach net {VDD VSS} {
    if { $name == "sum of levels" } {
      set drop [dict get $sums $net]
      set limit_pct $total_limit_pct
    } elseif { $name == $design } {
      set drop [dict get $results $net]
      set limit_pct [expr {$share_pct * $scale}]
    } else {
      set drop [expr {[dict get $tile_results drop_${net}_mv] * 1e-3}]
      set limit_pct [expr {[dict get $tile_results share_pct] * $scale}]
    }
    if { $name != "sum of levels" } {
      dict set sums $net [expr {[dict get $sums $net] + $drop}]
    }
    set percent [expr {100.0 * $drop / $supply}]
    set state pass
    if { $percent * $scale > $limit_pct } {
      set state FAIL
      lappend failures "$name $net [format %.3f%% [expr {$percent * $scale}]] over $limit_pct%"
    }
    puts [format "%-15s %-4s  %7.3f mV %6.3f%%   %7.3f mV %6.3f%%   %5.2f%%  %s" $name $net [expr {$drop * 1e3}] \
      $percent [expr {$drop * $scale * 1e3}] [expr {$percent * $scale}] $limit_pct $state]
  }
}
puts ""
puts "ir_drop $design: activity $activity, parasitics $parasitics"
if { [llength $failures] > 0 } {
  fail [join $failures ", "]
}
puts "PASS ir_drop $design"
