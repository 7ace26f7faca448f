# ============================================================================
# flat_timing.tcl : both levels timed flat at one corner, in sta
# ============================================================================

set corner $::env(CORNER)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The cells of the corner and every macro of both levels, unless the
# caller names the files
if {[info exists ::env(LIBS)]} {
  set libs $::env(LIBS)
} else {
  set flow_dir [file normalize flow]
  source $flow_dir/lib/platform.tcl
  source $flow_dir/lib/corners.tcl
  set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
  set black_boxes {}
  set libs [corner_libs $corner]
}
foreach lib $libs {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set instances {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq $::env(BLOCK)} {
    lappend instances [string map {\\ ""} [get_full_name $inst]]
  }
}
if {![llength $instances]} {
  puts "FAIL  no instance of $::env(BLOCK) in $::env(TOP)"
  exit 1
}
puts "instances [lsort $instances]"
if {[lsort $instances] ne [lsort $::env(INSTANCES)]} {
  puts "FAIL  the joined parasitics hold instances [lsort $::env(INSTANCES)]"
  exit 1
}

# Both levels joined into one file, so a net across a slice pin has one
# parasitic network from its driver to every load
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Macros with a typical view only keep the 10% derate that their own
# level's constraints give them
foreach macro [expr {[info exists ::env(TYPICAL_MACROS)] ? $::env(TYPICAL_MACROS) : ""}] {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late  1.10 -cell_delay $cells
  }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts -nonewline $annotation

# Drivers without parasitics, split by whether their net has a load
proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} {
      incr count
    }
  }
  $pins finish
  return $count
}

set found(unannotated) -1
set found(partly) -1
set listed(unannotated) {}
set listed(partly) {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    set found($section) $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partly
    set found($section) $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    lappend listed($section) $name
  } elseif {![regexp {^(  \S+)?$} $line]} {
    puts "FAIL  cannot read the annotation line '$line'"
    exit 1
  }
}
foreach section {unannotated partly} {
  if {$found($section) != [llength $listed($section)]} {
    puts "FAIL  annotation report counts $found($section) $section drivers and lists [llength $listed($section)]"
    exit 1
  }
}

set loaded {}
set unloaded 0
foreach name $listed(unannotated) {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    puts "FAIL  driver $name not found"
    exit 1
  }
  if {[load_count $pin]} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
foreach name [lrange $loaded 0 19] {
  puts "loaded driver without parasitics: $name"
}
puts "parasitics [llength $loaded] $unloaded [llength $listed(partly)]"

foreach {side word} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "FAIL  no $word path is timed"
    exit 1
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "result %s %.2f %s" $word $slack $endpoint]
  report_checks -path_delay $side -group_path_count 5 -fields {fanout cap slew} -digits 1
}
