yosys -import

# Each instance of the kit's clock gate, flattened into a latch and an AND, becomes a clock
# enable on the flip-flops behind it, which it is while the clock is low between edges. The
# flip-flops then take the gate's clock, so that a proof sees the clocks of the design's
# ports alone. The test enable is left out, because every proof that uses this holds
# scan_en low. Run with the flattened top module as argument, or source it and call
# gate_enables.
proc selected {selection} {
  set result {}
  foreach line [split [tee -q -s result.string select -list {*}$selection] "\n"] {
    set name [lindex [split [string trim $line] /] 1]
    if {$name ne ""} {
      lappend result $name
    }
  }
  return $result
}

proc gate_enables {top} {
  set count 0
  foreach latch [selected {w:*.u_cell.open_latch}] {
    set gate [string range $latch 0 end-[string length ".u_cell.open_latch"]]
    set behind [list w:$latch %co %co %co:+\[CLK\] t:\$aldff t:\$adff t:\$dff %u %u %i]
    foreach flop [selected $behind] {
      chtype -map \$aldff \$aldffe -map \$adff \$adffe -map \$dff \$dffe $top/$flop
      setparam -set EN_POLARITY 1 $top/$flop
      yosys cd $top
      connect -port $flop \\EN $gate.enable
      connect -port $flop \\CLK $gate.clk
      yosys cd
      incr count
    }
  }
  log "gate_enables: $count registers take their gate's enable"
  opt_clean
  select -assert-none t:\$dlatch
}

if {$argc > 0} {
  gate_enables [lindex $argv 0]
}
