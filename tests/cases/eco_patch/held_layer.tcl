# The patch takes trg_bunch_reset from its port buffer's net, which runs on
# met4 up to frame control, so routing it again would change a held mask.
source eco/bunch_reset.tcl
dict set eco_nets bunch_reset_low {pin u_frame_control._0352_ A}
