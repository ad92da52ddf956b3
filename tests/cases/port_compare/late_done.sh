# frm_done one clk cycle late, through an extra register in the cluster port
file=$1/rtl/cluster_port.v
sed 's/^  assign frm_done = idle;$/  reg idle_late;\n  always @(posedge clk)\n    idle_late <= idle;\n  assign frm_done = idle_late;/' \
    "$file" >"$file.new"
cmp -s "$file" "$file.new" && exit 1
mv "$file.new" "$file"
echo frm_done
