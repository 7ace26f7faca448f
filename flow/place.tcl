# ============================================================================
# place.tcl : repair and legalization after global placement
# ============================================================================

source [file dirname [file normalize [info script]]]/lib/common.tcl

load_stage $out/3_1_global_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------

# A buffer at every port that switches. buffer_ports passes over inputs
# under case analysis, so scan_en gets its buffer by name.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell $port_driver -net scan_en \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# Synthesis leaves one tie cell of each value for the whole level. The
# slice's tie-low net reached 353 loads across the slice, with 2.1 ns of
# slew at SS and nine router violations (runs E27 and X27), so each load
# gets a tie cell of its own beside it.
foreach tie [list $tie_low $tie_high] {
  set tie_cell [lindex [get_lib_cells */[lindex $tie 0]] 0]
  set tie_library [get_name [get_property $tie_cell library]]
  repair_tie_fanout -separation 0.5 $tie_library/[lindex $tie 0]/[lindex $tie 1]
}

# Synthesis gives SRAMs that take the same address or write data one
# net. Such a net joins pins of two SRAMs, and its tree crosses the SRAM
# cluster on M4, the layer of the pins: in run D29, 45 of the slice's 48
# router violations lay on five of these nets. Each SRAM's pins on such a
# net therefore get a buffer of their own beside them, after the tie cells
# so that no constant net is buffered. Only SRAMs count. At the top the
# same buffers at the slices' pins (3,740 in run P36) doubled the global
# route's overflow at the die centre (41,120 in R36, 19,682 in R30).
# Setup repair would take the buffers out again, so it removes no buffer
# in this stage and the next. Marked dont_touch instead, they stopped hold
# repair after the tree (RSZ-3006 at a buffer's input).
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set shared {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set by_macro [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $macros [[$inst getMaster] getName]] >= 0 && [$iterm isInputSignal]
        && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      dict lappend by_macro [$inst getName] $iterm
    }
  }
  if {[dict size $by_macro] > 1} {
    lappend shared [list [$net getName] $by_macro]
  }
}
set stream [open $out/reports/3_place_macro_nets.txt w]
puts $stream [format "%-32s %-28s %s" net macro "pins buffer"]
set count 0
foreach entry $shared {
  lassign $entry net_name by_macro
  dict for {macro iterms} $by_macro {
    # Beside the first pin, just outside the macro's nearest edge
    set inst [$block findInst $macro]
    set box [$inst getBBox]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set gap [expr {round(2.0 * $micron)}]
    set sides [list \
      [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
      [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
      [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
      [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
    set best {}
    foreach {distance point} $sides {
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $point]
      }
    }
    lassign [lindex $best 1] bx by
    set pins {}
    foreach iterm $iterms {
      lappend pins [sta::find_pin "$macro/[[$iterm getMTerm] getName]"]
    }
    # The buffer's name gets a number appended, so it is found as the
    # driver of the pins' new net
    insert_buffer -net $net_name -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
      -location [list [expr {double($bx) / $micron}] [expr {double($by) / $micron}]] \
      -buffer_name macro_pin_buffer_$count -net_name macro_pin_net_$count
    set name ""
    foreach driver [[[lindex $iterms 0] getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set name [[$driver getInst] getName]
      }
    }
    if {$name eq "" || $name eq $macro} {
      error "no buffer inserted at $macro on $net_name"
    }
    puts $stream [format "%-32s %-28s %4d %s" $net_name $macro [llength $iterms] $name]
    incr count
  }
}
puts $stream "shared nets [llength $shared], buffers $count"
close $stream
puts "macro pin buffers: $count"

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_buffer_removal

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement -max_displacement $max_displacement

# Legalization moved the repaired cells and cost the slice 13 ps (run P15:
# -36.3 ps after repair, -49.2 ps legal), so sizing repairs once more on the
# legal placement, where it moves few cells
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# Repair buffers join the supplies here
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_cells $out/reports/3_place_cells.txt
report_timing_summary $out/reports/3_place_timing.txt
save_stage 3_place
