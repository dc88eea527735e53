[tasks]
prove
order
selftest_order
selftest_swap
selftest_taps
selftest_cut

[options]
mode prove
depth 4
selftest_taps: depth 8
selftest_cut: depth 8
selftest_taps: expect fail
selftest_cut: expect fail
selftest_order: depth 16
selftest_order: expect fail
selftest_swap: mode bmc
selftest_swap: depth 40
selftest_swap: expect fail

[engines]
smtbmc yices

[script]
prove: read_slang --top dpd_solver -G TAPS=1 dpd_solver_program.sv dpd_solver_lane.sv dpd_solver_divider.sv dpd_solver_branch.sv dpd_solver.sv dpd_solver_props.sv
selftest_cut: read_slang --top dpd_solver -G TAPS=1 dpd_solver_program.sv dpd_solver_lane.sv dpd_solver_divider.sv dpd_solver_branch.sv dpd_solver.sv dpd_solver_props.sv
order: read_slang --top dpd_solver -G TAPS=1 -D REQUEST_ORDER dpd_solver_program.sv dpd_solver_lane.sv dpd_solver_divider.sv dpd_solver_branch.sv dpd_solver.sv dpd_solver_props.sv
selftest_order: read_slang --top dpd_solver -G TAPS=1 -D REQUEST_ORDER dpd_solver_program.sv dpd_solver_lane.sv dpd_solver_divider.sv dpd_solver_branch.sv dpd_solver.sv dpd_solver_props.sv
selftest_swap: read_slang --top dpd_solver -G TAPS=1 -D REQUEST_ORDER dpd_solver_program.sv dpd_solver_lane.sv dpd_solver_divider.sv dpd_solver_branch.sv dpd_solver.sv dpd_solver_props.sv
selftest_taps: read_slang --top dpd_solver -G TAPS=2 dpd_solver_program.sv dpd_solver_lane.sv dpd_solver_divider.sv dpd_solver_branch.sv dpd_solver.sv dpd_solver_props.sv
prep -top dpd_solver
selftest_cut: cutpoint dpd_solver/w:delay_valid %ci1
selftest_order: cutpoint dpd_solver/w:corr_busy
selftest_swap: cutpoint dpd_solver/w:build_wait dpd_solver/w:prog_done

[files]
../../rtl/dpd_solver_program.sv
../../rtl/dpd_solver_lane.sv
../../rtl/dpd_solver_divider.sv
../../rtl/dpd_solver_branch.sv
../../rtl/dpd_solver.sv
dpd_solver_props.sv
