# mtx_strobe one clk cycle late, through an extra register at the top's port
file=$1/rtl/periphery.v
sed -e 's/^    \.mtx_strobe(mtx_strobe),$/    .mtx_strobe(strobe_early),/' \
    -e 's/^  \/\/ frame control and write allocation$/  wire strobe_early;\n  reg strobe_late;\n  always @(posedge clk or negedge reset_n)\n    if (!reset_n)\n      strobe_late <= 1'"'"'b0;\n    else\n      strobe_late <= strobe_early;\n  assign mtx_strobe = strobe_late;\n\n&/' \
    "$file" >"$file.new"
[ "$(grep -c strobe_early "$file.new")" -eq 3 ] || exit 1
mv "$file.new" "$file"
echo mtx_strobe
