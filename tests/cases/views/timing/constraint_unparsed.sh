# a constraint that the wrapper cannot hold, among those of the layout session
echo 'set_disable_timing [get_cells {u_cluster_port._101_}]' >> "$1/layout/layout.sdc"
echo "FAIL, .*layout.sdc line [0-9]+: unparsed set_disable_timing"
