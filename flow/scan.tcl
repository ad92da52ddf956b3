proc scan_twin {master} {
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> base]} {
    set twin sky130_fd_sc_hd__s$base
    if {[[ord::get_db] findMaster $twin] ne "NULL"} {
      return $twin
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc swap_scan_flops {block scan_enable} {
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable_net
    incr swapped
  }
  return $swapped
}

# clock port that a register pin is clocked from, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {__(clk)?(buf|inv)_|__clkbuf|__clkinv} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# a register whose output feeds only the data pin of one other register of its clock is
# followed by that register in the chain, so that no chain leaves a synchronizer's first stage
proc scan_successor {flop domain_of} {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || $next eq $flop || ![dict exists $domain_of $next]} {
    return ""
  }
  if {[dict get $domain_of $next] ne [dict get $domain_of $flop]} {
    return ""
  }
  return $next
}

proc chain_order {units pin_x band} {
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [dict get $unit place] x y
    lappend xs $x
    lappend ys $y
  }
  set mean_x [expr {([tcl::mathop::+ {*}$xs]) / double([llength $xs])}]
  set middle_y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
  set away [expr {$mean_x < $pin_x ? -1 : 1}]
  set keyed {}
  foreach unit $units {
    lassign [dict get $unit place] x y
    set column [expr {int(floor($away * ($x - $pin_x) / $band))}]
    if {$y < $middle_y} {
      set key [expr {$column * 2}]
      set rising [expr {$column % 2 == 0}]
    } else {
      set key [expr {1000000 - $column * 2}]
      set rising [expr {$column % 2 != 0}]
    }
    lappend keyed [list $key [expr {$rising ? $y : -$y}] $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# the tie that held a scan output low goes once nothing else uses it
proc remove_unused_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

proc stitch_scan_chains {block chains band} {
  set domain_of {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set domain [clock_source [$inst findITerm CLK]]
    if {[lsearch -exact [dict values $chains] $domain] < 0} {
      error "scan: [$inst getName] is clocked from '$domain', which has no chain"
    }
    dict set domain_of $inst $domain
  }

  # units of registers that must stay in sequence
  set successor {}
  set has_predecessor {}
  dict for {flop domain} $domain_of {
    set next [scan_successor $flop $domain_of]
    if {$next ne ""} {
      dict set successor $flop $next
      dict set has_predecessor $next 1
    }
  }
  set visited {}
  set units {}
  foreach pass {heads rest} {
    dict for {flop domain} $domain_of {
      if {[dict exists $visited $flop] || ($pass eq "heads" && [dict exists $has_predecessor $flop])} {
        continue
      }
      set members {}
      set member $flop
      while {$member ne "" && ![dict exists $visited $member]} {
        dict set visited $member 1
        lappend members $member
        set member [expr {[dict exists $successor $member] ? [dict get $successor $member] : ""}]
      }
      set box [[lindex $members 0] getBBox]
      dict lappend units $domain [dict create members $members place [list [$box xMin] [$box yMin]]]
    }
  }

  # balanced chains of each clock, split west to east
  set dbu [$block getDbUnitsPerMicron]
  set report {}
  foreach domain [lsort -unique [dict values $chains]] {
    set indexes {}
    dict for {index clock} $chains {
      if {$clock eq $domain} {
        lappend indexes $index
      }
    }
    set domain_units [expr {[dict exists $units $domain] ? [dict get $units $domain] : {}}]
    set total 0
    set keyed {}
    foreach unit $domain_units {
      incr total [llength [dict get $unit members]]
      lappend keyed [list [lindex [dict get $unit place] 0] $unit]
    }
    set count 0
    set part 0
    set parts {}
    foreach item [lsort -integer -index 0 $keyed] {
      set unit [lindex $item 1]
      dict lappend parts $part $unit
      incr count [llength [dict get $unit members]]
      if {$count * [llength $indexes] >= $total * ($part + 1) && $part < [llength $indexes] - 1} {
        incr part
      }
    }
    foreach index $indexes part_units [lrange [concat [dict values $parts] {{} {} {} {} {}}] 0 [expr {[llength $indexes] - 1}]] {
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      set pin_x [[$scan_in getBBox] xMin]
      set previous [$scan_in getNet]
      set length 0
      foreach unit [chain_order $part_units $pin_x [expr {int($band * $dbu)}]] {
        foreach flop [dict get $unit members] {
          [$flop findITerm SCD] connect $previous
          set q [$flop findITerm Q]
          if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_chain_${index}_$length"]
          }
          set previous [$q getNet]
          incr length
        }
      }
      set tie [$scan_out getNet]
      $scan_out connect $previous
      remove_unused_tie $tie
      lappend report $index $domain $length
    }
  }
  return $report
}
