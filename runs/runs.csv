run,stage,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
place_first_netlist,detailed placement,118167,15635,-542.2,-87023.1,,0.0999,,ideal clocks; clk_smp -542.2 clk_half -201.4 clk_qtr -28.2 pclk +223.7
place_current_rtl,detailed placement,92832,12471,-126.7,-12600.8,-11.7,0.0990,,ideal clocks; clk_smp -126.7 clk_half -95.7 clk_qtr +6.6 pclk +4090.7
place_booth,detailed placement,91078,12149,-118.5,-12631.4,-12.4,,,ideal clocks; Booth multipliers; clk_smp -118.5 clk_half -64.4 clk_qtr -41.2 pclk +4138.5
place_e8_split,detailed placement,92068,12248,-72.7,-5528.8,-12.0,,,ideal clocks; split e8 sum and Booth (commit 5e913b3); clk_smp -72.7 clk_half -36.3 clk_qtr +12.6 pclk +4121.8
