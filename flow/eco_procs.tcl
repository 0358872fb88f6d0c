# Procedures shared by the top's ECO and threshold trim stages

# Each net's pins with their places and outlines, to find the nets whose pins a change touched
# A threshold swap keeps the outline and the pins, so it leaves the signature as it is.
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$master getWidth] [$master getHeight] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

# The register that captures at a timing endpoint, where it has an SLVT twin to swap to, or an empty string
proc capture_flop { endpoint } {
  if { [$endpoint is_top_level_port] } {
    return ""
  }
  set cell [$endpoint instance]
  set name [[[sta::sta_to_db_inst $cell] getMaster] getName]
  if { ![regexp {^(SDF|DFF)\w*_ASAP7_75t_R$} $name] } {
    return ""
  }
  return $cell
}

# The stages of a timing path, each an output pin's delay from the point before it with its cell, ports left out
proc path_stages { path } {
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous != "" && ![$pin is_top_level_port] && [get_property $pin direction] == "output" } {
      lappend stages [list [expr {$arrival - $previous}] [$pin instance]]
    }
    set previous $arrival
  }
  return $stages
}

# Whether an instance drives a clock net
proc drives_clock { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# The clock gate that a register hangs on through buffers, or an empty string
proc clock_gate_of { cell } {
  set inst [sta::sta_to_db_inst $cell]
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
    return ""
  }
  set net [$clock_pin getNet]
  for { set depth 0 } { $depth < 12 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return $driver
    }
    if { ![string match BUF* $master] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
