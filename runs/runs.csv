run,stage,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
place_first_netlist,detailed placement,118167,15635,-542.2,-87023.1,,0.0999,,ideal clocks; clk_smp -542.2 clk_half -201.4 clk_qtr -28.2 pclk +223.7
place_current_rtl,detailed placement,92832,12471,-126.7,-12600.8,-11.7,0.0990,,ideal clocks; clk_smp -126.7 clk_half -95.7 clk_qtr +6.6 pclk +4090.7
