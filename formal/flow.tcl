yosys -import

# READ
# SOURCES lists the RTL, the mutated copy, the cell models and the harness.
read_slang {*}$::env(SOURCES) --top $top
hierarchy -top $top
yosys proc
flatten
opt_clean
source [file join [file dirname [info script]] gate_enables.tcl]
gate_enables $top

# DIVIDED CLOCK
# A script may set divided to {CLOCK FAST ENABLE}: every flip-flop on CLOCK moves onto FAST
# and loads only in the cycles that ENABLE marks, which models a clock that rises with
# every other edge of FAST. A gated flip-flop's enable becomes a multiplexer first.
if {[info exists divided]} {
  lassign $divided clock fast enable
  set on_clock [list w:$clock %co:+\[CLK\] t:\$aldff t:\$aldffe t:\$adff t:\$adffe t:\$dff t:\$dffe \
    %u %u %u %u %u %i]
  dffunmap {*}$on_clock
  set count 0
  foreach flop [selected $on_clock] {
    chtype -map \$aldff \$aldffe -map \$adff \$adffe -map \$dff \$dffe $top/$flop
    setparam -set EN_POLARITY 1 $top/$flop
    yosys cd $top
    connect -port $flop \\EN $enable
    connect -port $flop \\CLK $fast
    yosys cd
    incr count
  }
  log "divided clock: $count registers move from $clock onto $fast"
  opt_clean
  select -assert-none t:\$*dff* w:$fast %co:+\[CLK\] %d
  select -assert-none r:CLK_POLARITY=0
}

# CUT POINTS
# Each net in shared is cut in both copies and driven from one free value: the mutant's
# net is cut first and tied to the original's, whose driver is then cut. Nets in cuts are
# cut alone.
foreach net $shared {
  cutpoint w:mutant.$net
}
delete t:\$anyseq
yosys cd $top
foreach net $shared {
  connect -nounset -set mutant.$net original.$net
}
yosys cd
foreach net $shared {
  cutpoint w:original.$net
}
foreach net $cuts {
  cutpoint w:$net
}
delete t:RM_IHPSG13_*
opt_clean

# MODEL
# Every register starts at zero, the reset value of each one that has a reset, so both
# copies start from the same state.
setundef -init -zero
if {$clocks > 1} {
  clk2fflogic
} else {
  async2sync
}
setundef -init -zero
chformal -cover -remove
setundef -undriven -anyseq
opt -fast
formalff -assume
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -ywmap model.ywa model.aig
