# the bunch_reset flag in spare cells of the 1.2 top
#
# seen     = flag register, cleared by rst_n
# load     = advance & active & beat == HEADER1 (header 1 goes to the link)
# flag     = seen | trg_bunch_reset
# seen'    = flag & ~load
# data[15] = load ? flag : the 1.2 next value, which is 0 when load is high

# nets of the 1.2 layout that the patch reads, each found at a pin it holds
set eco_nets {
  beat0 {pin u_event_builder.u_formatter.beat[0]$_DFFE_PN0P_ Q}
  beat1 {pin u_event_builder.u_formatter.beat[1]$_DFFE_PN0P_ Q}
  idle_or_late {pin u_event_builder.u_formatter._0423_ X}
  advance {pin u_event_builder.u_formatter._0428_ X}
  data_next {pin u_event_builder.u_formatter.evt_data[15]$_DFFE_PN0P_ D}
  reset {pin u_event_builder.u_formatter.evt_data[15]$_DFFE_PN0P_ RESET_B}
  bunch_reset_low {pin u_frame_control._0417_ B1}
  high {pin spare_event_formatter_tie HI}
}

# spare pins and the nets they join; other names are new nets. The true copies
# of trg_bunch_reset near the formatter either run on met4 or feed frame
# control's crossing time counter, which has 0.13 ns to spare, so the flag
# takes an inverted copy with 0.79 ns, through a spare buffer beside it.
# The formatter's group lacks one NOR2, which the event builder's group
# 230 um away gives; the runs there and back are driven by a buffer and by
# two inverters, since the OAI21 and the NOR2 left 1.18 and 0.89 ns of slew.
set eco_pins {
  spare_event_formatter_nor2 A beat0
  spare_event_formatter_nor2 B beat1
  spare_event_formatter_nor2 Y header_beat
  spare_event_formatter_nand2 A header_beat
  spare_event_formatter_nand2 B advance
  spare_event_formatter_nand2 Y header_wait
  spare_event_formatter_oai21 A1 header_wait
  spare_event_formatter_oai21 A2 idle_or_late
  spare_event_formatter_oai21 B1 high
  spare_event_formatter_oai21 Y header_load
  spare_event_formatter_mux2 A0 high
  spare_event_formatter_mux2 A1 seen
  spare_event_builder_buf A bunch_reset_low
  spare_event_builder_buf X bunch_reset_low_buffered
  spare_event_formatter_mux2 S bunch_reset_low_buffered
  spare_event_formatter_mux2 X flag
  spare_event_formatter_aoi21 A1 header_load
  spare_event_formatter_aoi21 A2 flag
  spare_event_formatter_aoi21 B1 data_next
  spare_event_formatter_aoi21 Y data_low
  spare_event_formatter_inv0 A data_low
  spare_event_formatter_inv0 Y data_flagged
  spare_event_formatter_inv1 A flag
  spare_event_formatter_inv1 Y flag_low
  spare_event_formatter_buf A header_load
  spare_event_formatter_buf X header_load_far
  spare_event_builder_nor2 A header_load_far
  spare_event_builder_nor2 B flag_low
  spare_event_builder_nor2 Y seen_next_low
  spare_event_builder_inv0 A seen_next_low
  spare_event_builder_inv0 Y seen_next_high
  spare_event_builder_inv1 A seen_next_high
  spare_event_builder_inv1 Y seen_next
  spare_event_formatter_flop0 D seen_next
  spare_event_formatter_flop0 RESET_B reset
  spare_event_formatter_flop0 Q seen
  u_event_builder.u_formatter.evt_data[15]$_DFFE_PN0P_ D data_flagged
}
