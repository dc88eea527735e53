# CLOCKS
create_clock -name clk_smp -period 833.333 [get_ports clk_smp]

# The divided clocks are defined after their test bypass muxes. clk_qtr
# toggles on the clk_smp edges where clk_half rises.
create_generated_clock -name clk_half -source [get_ports clk_smp] -edges {1 3 5} \
  [get_pins u_clocks.u_half_mux.u_mux/Y]
create_generated_clock -name clk_qtr -source [get_ports clk_smp] -edges {1 5 9} \
  [get_pins u_clocks.u_qtr_mux.u_mux/Y]

create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25 [get_clocks clk_smp]
set_clock_uncertainty -setup 50 [get_clocks clk_half]
set_clock_uncertainty -setup 100 [get_clocks clk_qtr]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode selects the dividers and pclk at the bypass muxes and
# holds the clock gates' test enable low.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# The bypass input of the pclk mux carries clk_smp in shift mode only. The
# timer's clock network ignores case analysis and would see both clocks on
# the APB registers, so the arc is cut in functional mode.
set_disable_timing -from B1 -to Y [get_cells u_clocks.u_apb_mux.u_mux]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# SAMPLE PORTS
# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk_smp]

set transmit_ports [get_ports {tx_a_data[*] tx_b_data[*] tx_valid}]
set_input_delay {*}$sample_clock -max 330 $transmit_ports
set_input_delay {*}$sample_clock -min 0 $transmit_ports

set feedback_ports [get_ports {fb_a_data[*] fb_b_data[*]}]
set_input_delay {*}$sample_clock -max 540 $feedback_ports
set_input_delay {*}$sample_clock -min 0 $feedback_ports

set dac_ports [get_ports {dac_a_data[*] dac_b_data[*]}]
set_output_delay {*}$sample_clock -max 540 $dac_ports
set_output_delay {*}$sample_clock -min 0 $dac_ports

# APB
set apb_clock [at_mean_arrival pclk]

set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs

set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# TEST PORTS
# The scan ports carry data in shift mode only. In functional mode each is
# held to the clock of its chain at that clock's mean arrival, so that every
# scan input and output keeps a check. Scan stitching numbers the chains by
# clock name: 0 to 4 on clk_half, 5 to 9 on clk_qtr, 10 to 14 on clk_smp and
# 15 on pclk.
set half_clock [at_mean_arrival clk_half]
set quarter_clock [at_mean_arrival clk_qtr]
set chain_clocks [list \
  $half_clock {0 1 2 3 4} \
  $quarter_clock {5 6 7 8 9} \
  $sample_clock {10 11 12 13 14} \
  $apb_clock {15}]
foreach {chain_clock chains} $chain_clocks {
  foreach chain $chains {
    set_input_delay {*}$chain_clock -max 300 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -max 300 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# RESETS
# rst_n and presetn are asynchronous. Each is bounded to its reset
# synchronizer within one period of that synchronizer's clock, and has no
# hold check because the synchronizer absorbs its release.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# APB HANDSHAKE
# pclk meets clk_qtr only through the request and acknowledge synchronizers,
# with address, data and response held while they are in flight. The bound
# of one clk_qtr period keeps the held bits ahead of the synchronized strobe.
set_max_delay 3333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_qtr]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_qtr]
set_max_delay 3333 -ignore_clock_latency -from [get_clocks clk_qtr] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_qtr] -to [get_clocks pclk]

# CORE STATE INTO PCLK
# The core reset state (a clk_smp register) reaches the APB side only
# through its synchronizer. The path is bounded to one clk_smp period.
# Nothing goes from pclk to clk_smp: the pclk scan chain's ports are on
# pclk (TEST PORTS above), so no exception is written for that direction.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks pclk]
