# A change that keeps the function: a spare inverter of the formatter's group
# takes the bunch_reset flag's register output, and its own output stays open.
# It exercises the metal-only stages and their spoiled cases on each new base.
set eco_nets {
  flag {pin u_event_builder.u_formatter.bunch_reset_seen$_DFF_PN0_ Q}
}
set eco_pins {
  spare_event_formatter_inv0 A flag
}
