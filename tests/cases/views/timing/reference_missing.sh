# the clock arrivals at the reference registers lost
rm "$1/layout/references.txt"
echo "FAIL, no .*references.txt"
