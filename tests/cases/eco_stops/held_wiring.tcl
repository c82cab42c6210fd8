# The test change, with one of the read net's own loads moved onto the new net, so that the
# read net is routed in full
source [file join [file dirname [info script]] changes.tcl]
foreach iterm [[$::block findNet $test_net] getITerms] {
  if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
    connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] eco_test_inverted
    break
  }
}
