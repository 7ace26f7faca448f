# ============================================================================
# eco_supply.tcl : take out the wires of nets that a route left on a supply
# ============================================================================

source [file dirname [file normalize [info script]]]/lib/common.tcl
source $flow_dir/lib/corners.tcl

# The slice routes signals on M2 to M5, and its SRAMs block M1 to M4
# (their LEF's obstructions) with M4 supply pins from edge to edge. Nets
# that join pins of two SRAMs, or an SRAM's output to the logic beyond the
# cluster, cross an SRAM where the global route overflows (R56: 431), and
# the detailed router leaves some of their M4 wires on the SRAMs' supply
# pins. In E56 net14666 lay on a VDD pin and a VSS pin of the way 1 data
# SRAM, and in the slice's GDS VDD and VSS were then one net: a trace of
# E56's GDS by metal and vias alone finds VDD and VSS joined, with the
# outputs of place13248 and place14666 as the only cell pins on them that
# are not supplies. That is the top's VDD to VSS short in LVS.
#
# This step runs in a second ECO round between its repair (eco.tcl) and
# its detailed route (eco_route.tcl), on ${ECO_STAGE}_1_eco_grt. It reads
# the DRC report of the route before (ECO_SHORTS) and takes out the wires
# of each signal net that the report gives as shorted to VDD or VSS, so
# that the round's detailed route routes them afresh from their guides.
# It cannot move their guides, which cross the SRAMs, so it does not
# promise to clear the shorts; the round's own DRC report says what is
# left.
set stage $::env(ECO_STAGE)
set shorts_report $::env(ECO_SHORTS)
set ::clock_tree_built 1
read_db $out/${stage}_1_eco_grt.odb
set block [ord::get_db_block]

if {![file exists $shorts_report]} {
  error "no DRC report $shorts_report"
}
set stream [open $shorts_report]
set text [read $stream]
close $stream
set nets [dict create]
foreach {line sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
  set names {}
  foreach source [split [string trim $sources]] {
    if {[string match net:* $source]} {
      lappend names [string range $source 4 end]
    }
  }
  if {[llength $names] != 2} {
    continue
  }
  set supplies {}
  foreach name $names {
    if {$name in {VDD VSS}} {
      lappend supplies $name
    }
  }
  if {[llength $supplies] != 1} {
    continue
  }
  foreach name $names {
    if {$name ni {VDD VSS}} {
      dict lappend nets $name [lindex $supplies 0]
    }
  }
}

set log [open $out/reports/${stage}_eco_supply.txt w]
puts $log "DRC report read: $shorts_report"
puts $log [format "%-44s %-10s %s" net supplies wire]
dict for {name supplies} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "net $name of $shorts_report is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $log [format "%-44s %-10s %s" $name [join [lsort -unique $supplies] ,] \
               [expr {$wire eq "NULL" ? "none" : "taken out"}]]
}
puts $log "nets taken out: [dict size $nets]"
close $log
save_stage ${stage}_1_eco_grt
