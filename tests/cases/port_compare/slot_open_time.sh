# the frame open time of slot 2 loaded on every gated edge but the opening
# one, as the top's surviving mutant 17 of release 1.6 does
slot=$1/rtl/frame_slot.v
control=$1/rtl/frame_control.v
sed -e 's/^module frame_slot (/module frame_slot #(parameter INVERT_OPEN = 0) (/' "$slot" |
  awk '{ lines[NR] = $0 } END {
         for (i = 1; i <= NR; i++) {
           if (lines[i] == "      if (open) begin" && lines[i + 1] == "        open_time <= crossing_time;" &&
               lines[i + 2] == "        length <= frame_length;" && lines[i + 3] == "      end") {
             print "      if (INVERT_OPEN ? !open : open)"
             print "        open_time <= crossing_time;"
             print "      if (open)"
             print "        length <= frame_length;"
             i += 3
             continue
           }
           print lines[i]
         }
       }' >"$slot.new"
[ "$(grep -c INVERT_OPEN "$slot.new")" -eq 2 ] || exit 1
sed -e 's/^      frame_slot u_slot ($/      frame_slot #(.INVERT_OPEN(s == 2)) u_slot (/' "$control" >"$control.new"
[ "$(grep -c INVERT_OPEN "$control.new")" -eq 1 ] || exit 1
mv "$slot.new" "$slot"
mv "$control.new" "$control"
echo mtx_strobe,ring_in
