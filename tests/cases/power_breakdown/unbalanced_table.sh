# the clock root buffer's row is raised by 1 mW, so the instance table no longer adds up to the run's total
folder=$1
run=build/signoff/column_readout
mkdir -p "$folder/run/power"
cp "$run/report.json" "$folder/run/report.json"
cp build/column_readout/7_final.v "$folder/7_final.v"
awk -F'\t' 'BEGIN { OFS = "\t" } $1 == "clkbuf_0_clk" { $6 = $6 + 0.001; found = 1 } { print } END { exit !found }' \
    "$run/power/instances.tsv" >"$folder/run/power/instances.tsv"
echo 'FAIL, the units add up to [0-9.]+ mW, the run gives 9.681 mW'
