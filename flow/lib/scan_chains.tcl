# ============================================================================
# scan_chains.tcl : scan chains stitched by location
# ============================================================================

# Port that drives a net through buffers and inverters only, or ""
proc driving_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Whether a port is one whose paths the constraints leave untimed, as
# an asynchronous input's are
proc untimed_port {name} {
  if {$name eq ""} {
    return 0
  }
  return [expr {![llength [find_timing_paths -from [get_ports $name] -path_delay max]]}]
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Centre of an instance in um
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Flops as {inst x y}, walked band by band from south to north (or north
# to south), alternating west and east within each band
proc serpentine {flops band northward} {
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int(floor([lindex $flop 2] / $band))}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$northward} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# A chain covers one strip of the die. It runs away from the scan ports'
# edge along the strip's western half and back along its eastern half,
# so it starts and ends near its ports whatever the strip. The top's
# chains ran north from the south edge and back, 270 um from their ports
# on the north edge, and scan_out missed by 161.8 ps (run R53).
proc order_strip {flops band from_north} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [serpentine [lrange $flops 0 [expr {$half - 1}]] $band [expr {!$from_north}]] \
    [serpentine [lrange $flops $half end] $band $from_north]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Output net of a flop's QN, made if the flop's output was left open
proc flop_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A port buffer placed at the pin, clamped into the core for the legalizer
proc buffer_at_pin {bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $::port_driver]
  set buffer [odb::dbInst_create $block $master "[regsub -all {[][]} [$bterm getName] _]buffer"]
  set box [$bterm getBBox]
  $buffer setLocation \
    [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Net that a chain's first SI takes from its input port, through a new
# port buffer
proc scan_in_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $port]
    $bterm connect $port_net
  }
  set buffer [buffer_at_pin $bterm]
  set net [odb::dbNet_create $block "[regsub -all {[][]} $port _]buffered"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  return $net
}

# Drives an output port from a chain's last flop. The RTL ties scan_out
# low, so the tie is cut off here. The port keeps its buffer, and gets one
# if it had none.
proc drive_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver [expr {$port_net eq "NULL" ? "NULL" : [output_driver $port_net]}]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    remove_unloaded $tie_net
    return
  }

  # The tie's net may hold other ports and pins, so the port leaves it
  if {$port_net ne "NULL"} {
    $bterm disconnect
    remove_unloaded $port_net
  }
  set port_net [odb::dbNet_create $block "[regsub -all {[][]} $port _]driven"]
  $bterm connect $port_net
  set buffer [buffer_at_pin $bterm]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

# Removes the ties and buffers that fed a net once nothing reads it
proc remove_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [output_driver $net]
    if {$driver eq "NULL" || ![regexp {^(TIE|BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Every clock gate's test enable must come from scan_en, so that shift
# clocks every flop
proc check_gate_enables {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        lappend loose [$inst getName]
      }
    }
  }
  if {[llength $loose]} {
    error "clock gates whose SE is not scan_en: [lrange $loose 0 4]"
  }
}

# Stitches every scan flop of the level into 'count' chains on scan_in and
# scan_out from bit 'first' on, and writes the chain report
proc stitch_scan_chains {count first report {band 1.08}} {
  set block [ord::get_db_block]
  set ::micron [[ord::get_db_tech] getDbUnitsPerMicron]
  check_gate_enables

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops [concat $inst [inst_centre $inst]]
    }
  }
  set total [llength $flops]
  if {$total < $count} {
    error "$total scan flops cannot fill $count chains"
  }

  # Strips from west to east, lengths within one flop of each other
  set port_box [[$block findBTerm "scan_out\[$first\]"] getBBox]
  set from_north [expr {[$port_box yMin] > [[$block getDieArea] yMax] / 2}]
  set flops [lsort -real -index 1 $flops]
  set base [expr {$total / $count}]
  set longer [expr {$total % $count}]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$base + ($chain < $longer ? 1 : 0)}]
    lappend chains [order_strip [lrange $flops $start [expr {$start + $length - 1}]] $band $from_north]
    incr start $length
  }

  # A flop that takes an untimed port straight into its D, as a
  # synchronizer's first stage does, never ends a chain: the tail of the
  # chain is turned round at the last flop that does not. Flops on timed
  # ports may end one. The top's texel stage 1 takes its bus straight in,
  # and with every port counted the east chain turned round 270 um south
  # of its scan_out and missed by 313.3 ps (run R54).
  set ordered {}
  foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    set turn $last
    while {$turn > 0 && [untimed_port [driving_port [[[lindex $chain $turn 0] findITerm D] getNet]]]} {
      incr turn -1
    }
    if {$turn < $last} {
      set chain [concat [lrange $chain 0 [expr {$turn - 1}]] [lreverse [lrange $chain $turn end]]]
    }
    lappend ordered $chain
  }

  # Nets: scan_in to SI, QN to the next SI, the last QN to scan_out
  set lines {}
  set index $first
  foreach chain $ordered {
    set in_port "scan_in\[$index\]"
    set out_port "scan_out\[$index\]"
    set net [scan_in_net $in_port]
    set length 0.0
    set previous {}
    set names {}
    foreach flop $chain {
      lassign $flop inst x y
      connect_input $inst SI $net
      set net [flop_output_net $inst]
      if {[llength $previous]} {
        set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
      lappend names [$inst getName]
    }
    drive_scan_out $out_port $net
    lappend lines [list $index $in_port $out_port [llength $chain] $length $names]
    incr index
  }

  # One line a chain, flops in shift order from scan_in. SDFH has only
  # QN, so the flop at an odd position holds the shifted value inverted,
  # and a chain of odd length inverts from scan_in to scan_out.
  set stream [open $report w]
  puts $stream "# [format "%-6s %-14s %-14s %6s %9s %10s" chain in out flops inverts "length um"]"
  foreach line $lines {
    lassign $line index in_port out_port count length
    puts $stream "# [format "%-6d %-14s %-14s %6d %9s %10.0f" $index $in_port $out_port $count \
      [expr {$count % 2 ? "yes" : "no"}] $length]"
  }
  puts $stream "#"
  puts $stream "# chain  in  out  flops  order"
  foreach line $lines {
    lassign $line index in_port out_port count length names
    puts $stream "$index $in_port $out_port $count [join $names { }]"
  }
  close $stream
  return $total
}
