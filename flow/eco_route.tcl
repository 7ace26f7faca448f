# ============================================================================
# eco_route.tcl : detailed route of the hold ECO
# ============================================================================

source [file dirname [file normalize [info script]]]/lib/common.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/$design/back_end.tcl

# ECO_STAGE is the prefix of the round (5_3 or 5_4, see eco.tcl), and
# ROUTE_INPUT names the database of a second attempt
set stage 5_3
if {[info exists ::env(ECO_STAGE)]} {
  set stage $::env(ECO_STAGE)
}
set input ${stage}_1_eco_grt
if {[info exists ::env(ROUTE_INPUT)]} {
  set input $::env(ROUTE_INPUT)
}
set ::clock_tree_built 1
load_corners $out/$input.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set route_end_iterations $eco_route_end_iterations
if {[info exists ::env(ROUTE_END_ITERATIONS)]} {
  set route_end_iterations $::env(ROUTE_END_ITERATIONS)
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router keeps the wires of untouched nets. On a routed database it
# has stopped with DRT-1231 (a pin without access point) on a net that
# the repair had not touched. The wires of each net it names are then taken
# out as well, and the route is run again in a fresh session on that
# database. The top's retry stopped the same way at the next pins of the
# same slice edge (run K41), so a second stop takes out every signal wire
# and the third session routes all nets from their guides. A third stop
# is an error.
set failed [catch {tee -variable route_log [list detailed_route -droute_end_iter $route_end_iterations \
  -output_drc $out/reports/${stage}_eco_drc.rpt -verbose 1]} message]
if {$failed} {
  if {![string match *DRT-1231* $message] || $input ni [list ${stage}_1_eco_grt ${stage}_2_eco_retry]} {
    error $message
  }
  set block [ord::get_db_block]
  set stream [open $out/reports/${stage}_eco_access_$input.txt w]
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set split [string last / $pin]
    set owner [string range $pin 0 [expr {$split - 1}]]
    set term [string range $pin [expr {$split + 1}] end]
    if {$owner eq "PIN"} {
      set net [[$block findBTerm $term] getNet]
    } else {
      set net [[[$block findInst $owner] findITerm $term] getNet]
    }
    puts $stream [format "%-50s %s" $pin [$net getName]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $stream
  if {$input eq "${stage}_1_eco_grt"} {
    save_stage ${stage}_2_eco_retry
    exit
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  save_stage ${stage}_3_eco_reroute
  exit
}

set antennas [check_antennas -report_file $out/reports/${stage}_eco_antennas.txt]
save_stage ${stage}_eco

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set stream [open $out/reports/${stage}_eco_summary.txt w]
puts $stream [format "%-28s %s" "routed from" $input]
puts $stream [format "%-28s %d" "router violations" [drt::detailed_route_num_drvs]]
puts $stream [format "%-28s %d" "antenna violations" $antennas]
close $stream
