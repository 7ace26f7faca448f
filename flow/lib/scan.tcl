# ============================================================================
# scan.tcl : swap mapped flops for their scan twins
# ============================================================================

# scan_replace fails on ASAP7, so every DFFHQN is rebuilt here as the SDFH
# of the same drive, under the same name and on the same nets. SE goes to
# the scan enable. Until the chains are stitched, SI takes the flop's own
# QN, which loads each QN net with one SI pin as a chain will.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $::scan_twins [$master getName]]} {
      continue
    }
    set twin [$db findMaster [dict get $::scan_twins [$master getName]]]
    set name [$inst getName]
    set nets [dict create]
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $term] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    if {[dict get $nets QN] ne "NULL"} {
      [$flop findITerm SI] connect [dict get $nets QN]
    }
    incr swapped
  }

  # Every register must be a scan flop now
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name] || [string match DLL* $name] || [string match DHL* $name]} {
      error "[$inst getName] ($name) has no scan twin"
    }
  }
  return $swapped
}
