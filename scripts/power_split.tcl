# ----------------------------------------------------------------------------
# power_split.tcl  Power groups of the top and each block copy
# ----------------------------------------------------------------------------
# Sourced into the power_ratio.py session after report_power. Each leaf cell
# goes to the group that report_power gives it: macro, pad, clock when every
# output pin is on the clock network, sequential, else combinational.
# Report lines, power in W:
#   parts     top BLOCK ...
#   group     PART GROUP INTERNAL SWITCHING LEAKAGE TOTAL
#   hierarchy BLOCK INTERNAL SWITCHING LEAKAGE TOTAL
#   leaves    PART COUNT
#   end

proc power_split_group {instance registers_name kinds_name outputs_name} {
  upvar $registers_name registers
  upvar $kinds_name kinds
  upvar $outputs_name outputs

  # Macro, pad and output ports by library cell
  set cell [$instance liberty_cell]
  if { ![info exists kinds($cell)] } {
    set kind cell
    if { [get_property $instance is_macro] || [get_property $instance is_memory] } {
      set kind Macro
    } elseif { ![catch {get_property $instance is_pad} pad] && $pad } {
      set kind Pad
    }
    set kinds($cell) $kind
    set outputs($cell) {}
    set ports [$cell liberty_port_iterator]
    while { [$ports has_next] } {
      set port [$ports next]
      if { [get_property $port direction] in {output tristate bidirect} } {
        lappend outputs($cell) [get_name $port]
      }
    }
    $ports finish
  }
  if { $kinds($cell) ne "cell" } {
    return $kinds($cell)
  }

  # Clock network
  # Output pins are looked up by port name. A pin iterator on every leaf cell
  # raised the scanner's session by about 1.5 GB of memory.
  set clock 1
  foreach name $outputs($cell) {
    if { ![sta::is_clock [$instance find_pin $name]] } {
      set clock 0
      break
    }
  }
  if { $clock } {
    return Clock
  }

  if { [info exists registers($instance)] } {
    return Sequential
  }
  return Combinational
}

proc power_split_walk {parent part skip scene registers_name kinds_name outputs_name sums_name counts_name} {
  upvar $registers_name registers
  upvar $kinds_name kinds
  upvar $outputs_name outputs
  upvar $sums_name sums
  upvar $counts_name counts
  set children [$parent child_iterator]
  while { [$children has_next] } {
    set child [$children next]
    if { [lsearch -exact $skip $child] >= 0 } {
      continue
    }
    if { ![$child is_leaf] } {
      power_split_walk $child $part {} $scene registers kinds outputs sums counts
      continue
    }
    if { [$child liberty_cell] eq "NULL" } {
      continue
    }
    set group [power_split_group $child registers kinds outputs]
    lassign [sta::instance_power $child $scene] internal switching leakage total
    lassign $sums($part,$group) sum_internal sum_switching sum_leakage sum_total
    set sums($part,$group) [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
                                 [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
    incr counts($part)
  }
  $children finish
}

proc power_split {block_names path} {
  set scene  [sta::cmd_scene]
  set groups {Sequential Combinational Clock Macro Pad}

  # Block instances
  set blocks {}
  foreach name $block_names {
    set block [sta::find_instance $name]
    if { $block eq "NULL" || [$block is_leaf] } {
      error "power_split: $name is not a hierarchical instance"
    }
    lappend blocks $block
  }

  # Register cells
  array set registers {}
  foreach register [all_registers -cells] {
    set registers($register) 1
  }

  # Empty sums
  array set kinds {}
  array set outputs {}
  foreach part [concat top $block_names] {
    set counts($part) 0
    foreach group $groups {
      set sums($part,$group) {0.0 0.0 0.0 0.0}
    }
  }

  # Top's own leaves, then each block's
  power_split_walk [sta::top_instance] top $blocks $scene registers kinds outputs sums counts
  foreach block $blocks name $block_names {
    power_split_walk $block $name {} $scene registers kinds outputs sums counts
  }

  # Report
  set out [open $path w]
  puts $out "parts     [join [concat top $block_names]]"
  foreach part [concat top $block_names] {
    foreach group $groups {
      puts $out [format "group     %-20s %-14s %s" $part $group [join [lmap value $sums($part,$group) {format %.6e $value}]]]
    }
    puts $out [format "leaves    %-20s %d" $part $counts($part)]
  }

  # Each block as sta sums its instance
  foreach block $blocks name $block_names {
    puts $out [format "hierarchy %-20s %s" $name [join [lmap value [sta::instance_power $block $scene] {format %.6e $value}]]]
  }
  puts $out "end"
  close $out
}
