# ============================================================================
# check_constraints.tcl : names, endpoints and clocks of one mode's SDC
# ============================================================================

source [file dirname [file normalize [info script]]]/lib/common.tcl

set mode $::env(MODE)
read_libraries
read_db $::env(PLACED)
source $platform_dir/setRC.tcl

set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts [format "pass  %-30s %s" $name $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-30s %s" $name $detail]
  }
}

# ----------------------------------------------------------------------------
# Names that match nothing
# ----------------------------------------------------------------------------

# Every query of the SDC must find something; the reader only warns
utl::redirectStringBegin
set read_error [catch {read_sdc constraints/$design\_$mode.sdc} message]
set warnings [utl::redirectStringEnd]
puts -nonewline $warnings
set unmatched [regexp -all -inline -line {^.*not found.*$} $warnings]
check $mode/sdc_read [expr {!$read_error}] [expr {$read_error ? $message : "constraints/$design\_$mode.sdc"}]
check $mode/names [expr {![llength $unmatched]}] "[llength $unmatched] queries match nothing [lrange $unmatched 0 1]"
check $mode/clocks [expr {[llength [all_clocks]] > 0}] "[llength [all_clocks]] clocks"

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# In the shift mode scan_en holds every clock gate's SE at 1, and OpenSTA
# then passes no rising edge through the gate, so the registers behind the
# gates look unclocked there. Endpoints are judged in the functional mode,
# which times them all.
estimate_parasitics -placement
if {$mode eq "func"} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set report [utl::redirectStringEnd]
  puts -nonewline $report
  set lines [regexp -all -inline -line {^\S.*$} $report]
  check $mode/setup [expr {![llength $lines]}] \
    "unconstrained endpoints, unclocked registers, loops and generated clocks: [join $lines {; }]"
}

puts "constraints check ($mode): $passed passed, $failed failed"
if {$failed} {
  exit 1
}
