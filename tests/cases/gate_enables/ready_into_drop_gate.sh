# the dropped trigger count's gate enabled straight from evt_ready
netlist=${2:-build/periphery/1_synth.v}
awk '/^ *sky130_fd_sc_hd__sdlclkp_[0-9]+ \\u_event_builder\.u_drop_gate\.u_cell / { inside = 1 }
    inside && /^ *\.GATE\(/ { sub(/\.GATE\([^)]*\)/, ".GATE(evt_ready)"); inside = 0; changed = 1 }
    { print }
    END { exit !changed }' "$netlist" >"$1/1_synth.v"
echo 'u_event_builder\.u_drop_gate from evt_ready'
