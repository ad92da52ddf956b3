set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set sdc_file constraints/${level}_func.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set site unithd
set row_height 2.72
set site_width 0.46
set track_grid {met2 {0.23 0.46} met3 {0.34 0.68} met4 {0.46 0.92} met5 {1.70 3.40}}
set pin_sizes {met2 {0.14 0.5} met3 {0.8 0.3} met4 {0.3 0.8}}
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
source flow/$level.tcl
set_thread_count 4

# Nets held constant by case analysis get no repair, yet sign-off holds their
# slew to the limit too, so repair runs with the test ports free.
proc repair_limits {{margin 0}} {
  set ports [get_ports $::case_ports]
  unset_case_analysis $ports
  set length {}
  if {[info exists ::max_wire_length]} {
    set length [list -max_wire_length $::max_wire_length]
  }
  repair_design -case_ports -slew_margin $margin -cap_margin $margin {*}$length
  set_case_analysis 0 $ports
}

# A block's input pin counts its gates only from the layer that its view
# names, and an SRAM's only from the gate area given in its run-time LEF, so a
# long wire into one can break an antenna rule at sign-off while the router's
# own repair leaves it: such pins get a diode beside them, once.
proc block_pin_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster $::antenna_diode]
  set diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] ni $::diode_blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$net getTermBBox]
      if {max([$box dx], [$box dy]) < $::block_pin_diode_length * $dbu} {
        continue
      }
      set guarded 0
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq $::antenna_diode} {
          set guarded 1
        }
      }
      if {$guarded} {
        continue
      }
      set pin [$iterm getBBox]
      set diode [odb::dbInst_create $block $diode_master [$inst getName]_diode_[$iterm getId]]
      $diode setLocation [$pin xMin] [$pin yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      incr diodes
    }
  }
  puts "antenna: $diodes diodes at block input pins"
  global_connect
  detailed_placement
  check_placement
}

# libraries
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $macro_lefs {
  read_lef $lef
}
set corner_libs [dict create \
  ss $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  ff $cell_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set corners [dict keys $corner_libs]
set corner_names [dict create ss ss_100C_1v60 ff ff_n40C_1v95 tt tt_025C_1v80]
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set corner_rules [dict create ss $rcx_rules.max.calibre ff $rcx_rules.min.calibre tt $rcx_rules.nom.calibre]
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
}

# the typical corner serves a block's timing view alone
set view_libs [dict merge $corner_libs [dict create tt $cell_lib/sky130_fd_sc_hd__tt_025C_1v80.lib]]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $view_libs $corner]
  if {[dict exists $macro_libs $corner]} {
    foreach lib [dict get $macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}
