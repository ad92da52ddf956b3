# A plain flip-flop that is not a spare is taken off the scan by the check:
# one spare flip-flop is given an ordinary register's name.
foreach inst [$block getInsts] {
  if {[string match spare_*_flop0 [$inst getName]]} {
    $inst rename u_token_chain.plain_register
    puts "case: [$inst getName] is no longer a spare"
    break
  }
}
