# Spoiled edits: those that ECO_EDITS names, with their first net taken
# instead from a signal net that has wires on met4, so that routing it again
# would change a held mask. Sourced by flow/eco_patch.tcl in place of the edits.
source $::env(ECO_EDITS)
set spoiled {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  if {"met4" ni [wire_layers $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set spoiled [list pin [string map {\\ ""} [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]
      break
    }
  }
  if {[llength $spoiled]} {
    break
  }
}
if {![llength $spoiled]} {
  error "held layer case: no signal net with met4 wires and an input pin"
}
puts "held layer case: [lindex [dict keys $eco_nets] 0] taken from [lrange $spoiled 1 2]"
dict set eco_nets [lindex [dict keys $eco_nets] 0] $spoiled
