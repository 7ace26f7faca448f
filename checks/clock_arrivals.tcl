# ============================================================================
# clock_arrivals.tcl : clock arrivals of one level at one corner
# ============================================================================

set level  $::env(LEVEL)
set corner $::env(CORNER)
set result $::env(RESULT)
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$level/6_final.odb"}]

# Sign-off's extraction of the corner where it exists, else the flow's
set signoff_corner [dict get {slow SS fast FF} $corner]
set parasitics build/signoff/$level/parasitics/$signoff_corner.spef
if {[info exists ::env(SPEF)]} {
  set parasitics $::env(SPEF)
} elseif {![file exists $parasitics]} {
  set parasitics build/$level/6_final.spef
}

set flow_dir [file normalize flow]
source $flow_dir/lib/platform.tcl

# A hardened block's routed views, as the flow names them
proc block_view {box name} {
  return build/$box/$name
}

source $flow_dir/$level/setup.tcl
source $flow_dir/lib/corners.tcl
source $platform_dir/liberty_suppressions.tcl

foreach path [concat [corner_libs $corner] [list $database $parasitics]] {
  if {![file exists $path]} {
    puts "FAIL  no $path"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
# The slice's clock port is left undriven, as for its timing view, so its
# arrivals count from the pin that the top drives
set ::timing_view [expr {$level eq "dfu_slice"}]
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# Rising arrival at a pin, midway between early and late, in ps
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [list [expr {($early + $late) / 2.0}] $early $late]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set stream [open $result w]

# Standard-cell flops only: SRAM clock pins and clock gates are no sinks
set total 0.0
set count 0
set earliest 1e9
set latest -1e9
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![regexp {^(SDF|DFF)} $cell]} {
    continue
  }
  lassign [arrival $pin] mean early late
  set total [expr {$total + $mean}]
  incr count
  set earliest [expr {min($earliest, $early)}]
  set latest [expr {max($latest, $late)}]
}
if {$count == 0} {
  puts "FAIL  no flop of $level is clocked"
  exit 1
}
puts $stream [format "flops    %d %.2f %.2f %.2f" $count [expr {$total / $count}] $earliest $latest]

# Repair names some cells after the slices, so the master is checked
foreach inst [get_cells -quiet u_slice_*] {
  if {[get_property $inst ref_name] ne "dfu_slice"} {
    continue
  }
  lassign [arrival [get_pins [get_full_name $inst]/clk]] mean early late
  puts $stream [format "block    %s %.2f %.2f %.2f" [get_full_name $inst] $mean $early $late]
}
close $stream
puts "clock arrivals of $level at $corner: $count flops, written to $result"
