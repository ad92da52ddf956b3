source flow/setup.tcl
source flow/eco_wires.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
source $::env(ECO_PATCH)

# names as the netlist prints them
proc find_inst {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "eco: no cell $name"
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin"
  }
  return $iterm
}

proc signal_pins {net direction} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

# the spares that the patch takes, and their ties, are free to change
set held {}
foreach {inst_name pin name} $eco_pins {
  set inst [find_inst $inst_name]
  if {[string match spare_* [$inst getName]]} {
    regsub {_[a-z0-9]+$} [$inst getName] {} group
    foreach item [list $inst [$block findInst ${group}_tie] [$block findNet ${group}_low]] {
      if {$item ne "NULL" && [$item isDoNotTouch]} {
        $item setDoNotTouch 0
        lappend held $item
      }
    }
  }
}

# nets that the patch reads; a pin with no net gets a new one
set nets [dict create]
set changed [dict create]
foreach {name where} $eco_nets {
  switch [lindex $where 0] {
    pin {
      set iterm [find_iterm {*}[lrange $where 1 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_$name]
        $iterm connect $net
        dict set changed [$net getName] $net
      }
    }
    nearest_copy {
      # of the nets behind the port's buffers, the one clear of the held
      # layers with a pin nearest the given cell
      lassign $where kind port target
      set held_layers [split $::env(ECO_HELD) " "]
      set target_box [[find_inst $target] getBBox]
      set queue [list [[$block findBTerm $port] getNet]]
      set net NULL
      set best {}
      while {[llength $queue]} {
        set queue [lassign $queue candidate]
        set clear [expr {[llength [$candidate getBTerms]] == 0}]
        foreach layer [wire_layers $candidate] {
          if {$layer in $held_layers} {
            set clear 0
          }
        }
        foreach iterm [signal_pins $candidate in] {
          set inst [$iterm getInst]
          set box [$inst getBBox]
          set distance [expr {abs([$box xMin] - [$target_box xMin]) + abs([$box yMin] - [$target_box yMin])}]
          if {$clear && ($best eq "" || $distance < $best)} {
            set best $distance
            set net $candidate
          }
          if {[regexp {__(buf|clkbuf|dlygate[0-9a-z]*)_[0-9]+$} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
              }
            }
          }
        }
      }
      if {$net ne "NULL"} {
        puts [format "eco: %s taken %.1f um from %s" $name [expr {$best / 1000.0}] $target]
      }
    }
    port_buffer {
      set loads [signal_pins [[$block findBTerm [lindex $where 1]] getNet] in]
      if {[llength $loads] != 1} {
        error "eco: port [lindex $where 1] drives [llength $loads] pins, not one buffer"
      }
      foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    default {
      error "eco: unknown kind of net $where"
    }
  }
  dict set nets $name $net
  puts "eco: $name is [$net getName]"
}

# rewire the spares; each net whose pins change is routed again
set used [dict create]
foreach {inst_name pin name} $eco_pins {
  set iterm [find_iterm $inst_name $pin]
  if {![dict exists $nets $name]} {
    set new [odb::dbNet_create $block eco_$name]
    if {$new eq "NULL"} {
      error "eco: net eco_$name exists already"
    }
    dict set nets $name $new
  }
  set net [dict get $nets $name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] $net
  set inst [$iterm getInst]
  if {[string match spare_* [$inst getName]]} {
    dict set used [$inst getName] $inst
  }
}
# how far each spare stands from the logic it joins
dict for {name inst} $used {
  set box [$inst getBBox]
  set far 0
  set joined {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[string match spare_* [$other_inst getName]]} {
        continue
      }
      set other_box [$other_inst getBBox]
      set distance [expr {(abs([$box xMin] - [$other_box xMin]) + abs([$box yMin] - [$other_box yMin])) / double([$block getDbUnitsPerMicron])}]
      lappend joined [format "%s/%s %.0f um" [string map {\\ ""} [$other_inst getName]] [[$other getMTerm] getName] $distance]
    }
  }
  if {[llength $joined]} {
    set joined [lsort -real -index end-1 $joined]
    puts "eco: spare $name ([[$inst getMaster] getName]) joins [llength $joined] pins of the layout, nearest [lindex $joined 0], farthest [lindex $joined end]"
  } else {
    puts "eco: spare $name ([[$inst getMaster] getName]) joins spares only"
  }
}

foreach item [lsort -unique $held] {
  if {![dict exists $used [$item getName]]} {
    $item setDoNotTouch 1
  }
}

# a tie net left with no load goes, with its wires
foreach {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    puts "eco: net $name left with one pin"
  }
}

# a net with wires on a held layer cannot be routed again without them
set held_layers [split $::env(ECO_HELD) " "]
set routed 0
foreach {name net} $changed {
  foreach layer [wire_layers $net] {
    if {$layer in $held_layers} {
      error "eco: $name has wires on $layer, which the patch must not change"
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr routed
  }
}
puts "eco: [dict size $used] spare cells used, [dict size $changed] nets to route, $routed of them routed before"

set file [open $build/8_patch.nets w]
puts $file [join [dict keys $changed] \n]
close $file
write_db $build/8_patch.odb
write_def $build/8_patch.def
