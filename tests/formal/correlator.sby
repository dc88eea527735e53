[tasks]
prove
selftest_order

[options]
prove: mode prove
prove: depth 6
selftest_order: mode bmc
selftest_order: depth 12
selftest_order: expect fail

[engines]
smtbmc yices

[script]
prove: read_slang --top dpd_correlator -G TAPS=1 dpd_correlator_lane.sv dpd_correlator_basis.sv dpd_correlator_square.sv dpd_correlator_search.sv dpd_correlator.sv dpd_correlator_props.sv
selftest_order: read_slang --top dpd_correlator -G TAPS=1 -D ORDER_BROKEN dpd_correlator_lane.sv dpd_correlator_basis.sv dpd_correlator_square.sv dpd_correlator_search.sv dpd_correlator.sv dpd_correlator_props.sv
prep -top dpd_correlator

[files]
../../rtl/dpd_correlator.sv
../../rtl/dpd_correlator_lane.sv
../../rtl/dpd_correlator_basis.sv
../../rtl/dpd_correlator_square.sv
../../rtl/dpd_correlator_search.sv
dpd_correlator_props.sv
