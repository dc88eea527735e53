# SOLVER PROOF
# k-induction on dpd_solver with its invariants bound in, and on the
# correlator's request order. Every self-test task must fail, and sby exits
# 0 only when every task gives its expected verdict.
# sby joins make's job server when it finds one in MAKEFLAGS, and under
# make -j2 (as CI runs) it then waited for ever before its third task, so
# it runs without it, and with a time-out that fails the target.

FORMAL_DIR := build/formal

.PHONY: solver-proof

solver-proof:
	@mkdir -p $(FORMAL_DIR)
	cd tests/formal && env -u MAKEFLAGS -u MFLAGS timeout 600 sby -f --sequential --prefix $(ROOT)/$(FORMAL_DIR)/solver solver.sby \
		> $(ROOT)/$(FORMAL_DIR)/solver.log 2>&1; status=$$?; \
		grep -h -e ' DONE ' -e 'failed assertion' $(ROOT)/$(FORMAL_DIR)/solver.log; test $$status -eq 0 || exit $$status; \
		env -u MAKEFLAGS -u MFLAGS timeout 300 sby -f --sequential --prefix $(ROOT)/$(FORMAL_DIR)/correlator correlator.sby \
		> $(ROOT)/$(FORMAL_DIR)/correlator.log 2>&1; status=$$?; \
		grep -h -e ' DONE ' -e 'failed assertion' $(ROOT)/$(FORMAL_DIR)/correlator.log; exit $$status
