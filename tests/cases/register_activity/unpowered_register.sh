# the run loses the row of one token chain flip-flop, so that register has no power in the table by vector
folder=$1
run=build/signoff/column_readout
mkdir -p "$folder/run/power"
cp "$run/report.json" "$folder/run/report.json"
awk -F'\t' '$1 == "u_token_chain.grant[3]$_DFF_PN0_" { found = 1; next } { print } END { exit !found }' \
    "$run/power/instances.tsv" >"$folder/run/power/instances.tsv"
echo 'FAIL, 1 free-clock registers disagree between the netlists and the run: u_token_chain\.grant\[3\]\$_DFF_PN0_ has no row'
