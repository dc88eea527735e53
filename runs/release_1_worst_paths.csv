mode,corner,check,capture clock,slack (ps),endpoints missing,endpoint,startpoint
func,FF,hold,clk_half,7.7,0,"u_correlator.u_lane_a.u_basis.t3[21]$_DFF_P_/SI","u_correlator.u_lane_a.u_basis.t3[11]$_DFF_P_/QN"
func,FF,hold,clk_qtr,7.7,0,"u_solver.u_lane.acc_re[18]$_DFF_P_/SI","u_solver.u_lane.u_div_re.bits_other[1]$_SDFF_PP0_/QN"
func,FF,hold,clk_smp,-14.2,3,"u_capture.fb_b_q[0]$_DFF_P_/D","fb_b_data[0]"
func,FF,hold,other endpoint,1.4,0,"u_cap_a.u_macro/wd_in[57]","u_capture.write_a[57]$_DFF_P_/QN"
func,FF,hold,pclk,9.6,0,"u_apb.prdata[28]$_SDFFE_PN0P_/SI","u_apb.prdata[25]$_SDFFE_PN0P_/QN"
func,FF,output hold,output port,45.5,0,"dac_a_data[5]","u_datapath_a.dac_data[5]$_SDFF_PP0_/QN"
func,FF,output setup,output port,160.0,0,"dac_b_data[8]","u_datapath_b.dac_data[8]$_SDFF_PP0_/QN"
func,FF,setup,clk_half,280.2,0,"u_correlator.u_lane_a.acc_re[4]$_DFFE_PP_/SI","scan_in[3]"
func,FF,setup,clk_qtr,242.9,0,"u_solver.u_lane.acc_re[38]$_DFF_P_/SI","scan_in[7]"
func,FF,setup,clk_smp,138.3,0,"u_capture.fb_b_q[19]$_DFF_P_/D","fb_b_data[19]"
func,FF,setup,other endpoint,546.1,0,"u_tbl_own_a.u_macro/raddr_in[6]","u_swap.page_e2[1]$_SDFF_PP0_/QN"
func,FF,setup,pclk,605.0,0,"u_apb.u_ready_sync.stage1_q$_DFF_P_/D","u_clocks.core_rst$_DFF_PN1_/QN"
func,SS,hold,clk_half,26.9,0,"u_capture.write_a[110]$_SDFF_PN0_/SI","u_capture.write_a[108]$_SDFF_PN0_/QN"
func,SS,hold,clk_qtr,22.8,0,"u_solver.u_lane.part_other[50]$_DFF_P_/SI","u_solver.cov_a_addr[3]$_DFF_P_/QN"
func,SS,hold,clk_smp,22.5,0,"u_swap.align_mask[3]$_DFF_P_/SI","u_swap.sample_count[22]$_SDFFE_PP0P_/QN"
func,SS,hold,other endpoint,57.4,0,"u_cap_a.u_macro/wd_in[52]","u_capture.write_a[52]$_DFF_P_/QN"
func,SS,hold,pclk,33.4,0,"u_apb.prdata[28]$_SDFFE_PN0P_/SI","u_apb.prdata[25]$_SDFFE_PN0P_/QN"
func,SS,output hold,output port,95.8,0,"dac_a_data[5]","u_datapath_a.dac_data[5]$_SDFF_PP0_/QN"
func,SS,output setup,output port,69.6,0,"dac_b_data[10]","u_datapath_b.dac_data[10]$_SDFF_PP0_/QN"
func,SS,setup,clk_half,2.4,0,"u_correlator.u_lane_b.u_basis.q5_re[14]$_DFF_P_/D","u_correlator.u_lane_b.u_basis.a5[3]$_DFF_P_/QN"
func,SS,setup,clk_qtr,72.1,0,"u_solver.u_branch_b.cov_wdata[8]$_DFFE_PP_/SI","scan_in[5]"
func,SS,setup,clk_smp,-27.1,8,"u_swap.swap_count[31]$_SDFFE_PP0P_/D","u_datapath_a.valid_e0$_SDFF_PP0_/QN"
func,SS,setup,other endpoint,298.9,0,"u_tbl_own_a.u_macro/raddr_in[6]","u_swap.page_e2[1]$_SDFF_PP0_/QN"
func,SS,setup,pclk,427.5,0,"u_apb.u_ready_sync.stage1_q$_DFF_P_/D","u_clocks.core_rst$_DFF_PN1_/QN"
func,TT,hold,clk_half,15.7,0,"u_capture.write_a[110]$_SDFF_PN0_/SI","u_capture.write_a[108]$_SDFF_PN0_/QN"
func,TT,hold,clk_qtr,14.7,0,"u_solver.u_lane.nb_other[15]$_DFF_P_/SI","u_solver.u_lane.opb_im_other[16]$_DFF_P_/QN"
func,TT,hold,clk_smp,0.5,0,"u_capture.fb_b_q[0]$_DFF_P_/D","fb_b_data[0]"
func,TT,hold,other endpoint,22.4,0,"u_cap_a.u_macro/wd_in[57]","u_capture.write_a[57]$_DFF_P_/QN"
func,TT,hold,pclk,18.5,0,"u_apb.prdata[28]$_SDFFE_PN0P_/SI","u_apb.prdata[25]$_SDFFE_PN0P_/QN"
func,TT,output hold,output port,64.6,0,"dac_a_data[5]","u_datapath_a.dac_data[5]$_SDFF_PP0_/QN"
func,TT,output setup,output port,131.8,0,"dac_b_data[8]","u_datapath_b.dac_data[8]$_SDFF_PP0_/QN"
func,TT,setup,clk_half,216.7,0,"u_correlator.u_lane_a.acc_re[4]$_DFFE_PP_/SI","scan_in[3]"
func,TT,setup,clk_qtr,183.3,0,"u_solver.u_branch_b.cov_wdata[8]$_DFFE_PP_/SI","scan_in[5]"
func,TT,setup,clk_smp,89.8,0,"u_capture.fb_b_q[8]$_DFF_P_/D","fb_b_data[8]"
func,TT,setup,other endpoint,457.5,0,"u_tbl_own_a.u_macro/raddr_in[6]","u_swap.page_e2[1]$_SDFF_PP0_/QN"
func,TT,setup,pclk,539.3,0,"u_apb.u_ready_sync.stage1_q$_DFF_P_/D","u_clocks.core_rst$_DFF_PN1_/QN"
shift,FF,hold,clk_smp,-6.0,2,"u_capture.fb_b_q[0]$_DFF_P_/D","fb_b_data[0]"
shift,FF,hold,other endpoint,1.4,0,"u_cap_a.u_macro/wd_in[57]","u_capture.write_a[57]$_DFF_P_/QN"
shift,FF,output hold,output port,20.5,0,"prdata[25]","u_apb.prdata[25]$_SDFFE_PN0P_/QN"
shift,FF,output setup,output port,6393.1,0,"scan_out[15]","u_apb.sw_wdata[24]$_DFFE_PP_/QN"
shift,FF,setup,clk_smp,6346.9,0,"u_apb.prdata[20]$_SDFFE_PN0P_/D","paddr[11]"
shift,FF,setup,other endpoint,5859.1,0,"u_clocks.u_solve_gate.u_icg/SE","scan_en"
shift,SS,hold,clk_smp,22.5,0,"u_swap.align_mask[3]$_DFF_P_/SI","u_swap.sample_count[22]$_SDFFE_PP0P_/QN"
shift,SS,hold,other endpoint,57.4,0,"u_cap_a.u_macro/wd_in[52]","u_capture.write_a[52]$_DFF_P_/QN"
shift,SS,output hold,output port,78.9,0,"prdata[25]","u_apb.prdata[25]$_SDFFE_PN0P_/QN"
shift,SS,output setup,output port,6155.4,0,"scan_out[15]","u_apb.sw_wdata[24]$_DFFE_PP_/QN"
shift,SS,setup,clk_smp,6022.5,0,"u_apb.prdata[20]$_SDFFE_PN0P_/D","paddr[11]"
shift,SS,setup,other endpoint,5537.8,0,"u_clocks.u_solve_gate.u_icg/SE","scan_en"
shift,TT,hold,clk_smp,9.5,0,"u_capture.fb_b_q[0]$_DFF_P_/D","fb_b_data[0]"
shift,TT,hold,other endpoint,22.4,0,"u_cap_a.u_macro/wd_in[57]","u_capture.write_a[57]$_DFF_P_/QN"
shift,TT,output hold,output port,40.3,0,"prdata[25]","u_apb.prdata[25]$_SDFFE_PN0P_/QN"
shift,TT,output setup,output port,6304.6,0,"scan_out[15]","u_apb.sw_wdata[24]$_DFFE_PP_/QN"
shift,TT,setup,clk_smp,6231.6,0,"u_apb.prdata[20]$_SDFFE_PN0P_/D","paddr[11]"
shift,TT,setup,other endpoint,5738.9,0,"u_clocks.u_solve_gate.u_icg/SE","scan_en"
