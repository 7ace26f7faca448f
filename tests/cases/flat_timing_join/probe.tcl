# ============================================================================
# probe.tcl : wire capacitance of the joined nets against hand sums
# ============================================================================

set case_dir [file dirname [file normalize [info script]]]
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $case_dir/block.v
read_verilog $case_dir/top.v
link_design join_top
read_spef $::env(SPEF)

# Totals in fF of each piece in top.spef and block.spef (the slice's in pF).
# A coupling capacitor counts on its own net, as read_spef grounds it.
set expected {
  to_west       7.5   "top 2.5 + u_west d_in[0] 5.0"
  west_to_east  12.3  "u_west q_out[0] 4.0 + top 3.3 + u_east d_in[0] 5.0"
  clk_buffered  4.5   "top 2.1 + u_west clk 1.2 + u_east clk 1.2"
  d_in          2.8   "top 1.3 + u_west d_in[1] 1.5"
  side_west     5.1   "u_west q_out[1] 2.0 + top 1.6 + u_east d_in[1] 1.5"
  from_east     5.0   "u_east q_out[0] 4.0 + top 1.0"
  q_side        3.0   "u_east q_out[1] 2.0 + top 1.0"
  u_west/entry  3.5   "u_west entry 3.5"
}

set failed 0
foreach {name wanted pieces} $expected {
  set net [get_nets $name]
  set wire [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  set verdict pass
  if {abs($wire - $wanted) > 0.01} {
    set verdict FAIL
    incr failed
  }
  puts [format "%s  wire/%-13s %6.3f fF, wanted %s = %.1f fF" $verdict $name $wire $pieces $wanted]
}
puts "joined nets: [expr {[llength $expected] / 3 - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
