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
