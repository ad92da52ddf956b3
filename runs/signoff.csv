name,figure,value
column_readout,bench_drain_end_ns,27428.5
column_readout,bench_drain_start_ns,1890.11
column_readout,bench_drain_words_per_kcycle,1000
column_readout,cell_area_um2,260471
column_readout,core_area_um2,392987
column_readout,die_area_um2,412570
column_readout,excepted_endpoints,148
column_readout,exceptions,10
column_readout,hold_slack_ns,0.124571
column_readout,max_delays_ns,10
column_readout,period_ns,12.475
column_readout,power_mw,4.2582
column_readout,setup_slack_ns,0.313632
column_readout,synth_cells,14277
column_readout,timed_endpoints,21508
column_readout,wire_length_um,890116
periphery,bench_link_halfwords_per_kcycle,998.5
periphery,cell_area_um2,197600
periphery,core_area_um2,4.90904e+06
periphery,die_area_um2,4.91776e+06
periphery,excepted_endpoints,400
periphery,exceptions,14
periphery,hold_slack_ns,0.097709
periphery,max_delays_ns,10
periphery,period_ns,12.475
periphery,power_mw,75.906
periphery,setup_slack_ns,0.297668
periphery,synth_cells,7118
periphery,timed_endpoints,22584
periphery,wire_length_um,2.0168e+06
periphery_eco,bench_link_halfwords_per_kcycle,998.5
periphery_eco,cell_area_um2,197197
periphery_eco,core_area_um2,4.90904e+06
periphery_eco,die_area_um2,4.91776e+06
periphery_eco,excepted_endpoints,398
periphery_eco,exceptions,14
periphery_eco,hold_slack_ns,0.115585
periphery_eco,max_delays_ns,10
periphery_eco,period_ns,12.475
periphery_eco,power_mw,131.706
periphery_eco,setup_slack_ns,0.167018
periphery_eco,synth_cells,6761
periphery_eco,timed_endpoints,22423
periphery_eco,wire_length_um,2.04829e+06
