# dpd: two-branch crosstalk-aware digital predistorter

`dpd` is the digital predistorter of a two-branch E-band line-of-sight MIMO
backhaul radio, in SystemVerilog for ASAP7 at 1.2 GHz. Each branch takes one
12-bit I/Q sample per `clk_smp` cycle, applies a memory polynomial of orders
1, 3 and 5 with a crosstalk term from the other branch through complex gain
tables indexed by |x|², and drives 14-bit I/Q to its DAC ten cycles later. A
learning loop on the divided clocks captures 512-sample windows of output and
PA feedback, finds the loop delay, accumulates the feedback covariance,
solves for the inverse PA by a fixed-point LDL^H factorization and rewrites
the idle table page, and both branches swap pages on the same sample. The
registers are 32-bit APB.

![routed block](runs/routed.png)

The picture shows the routing metals (M2 to M9) of the routed block of run
`route_j` (RTL 67b063a, flow scripts of commit 385be90).

## Status

Not signed off. The latest whole run of the sign-off command on a routed
block, run `route_j` (record `runs/route_j.rst`, sign-off run `signoff-j`,
figures in `runs/signoff.csv`, written by `signoff run --record`), ended in
SIGNOFF FAIL with 21 checks passed; structure, equiv, parasitics and
gatesim failed only on their pending rows from `route_h`, which no longer
fail and are removed; slack failed, and ir and clocks stand open on their
pending rows. Figures come from the runs named in each row (run table
`runs/runs.csv`, records in `runs/`). `route_j` carries the RTL of commit
67b063a and the flow scripts of commit 385be90 with the sign-off
configuration of the same commit; `place_k` and `route_k` carry the RTL of
commit 64931db. Later commits (de849a8, 445d8d8, 5b3dbc2) change the tree
step and the floorplan check and have not been through a routed run.

RTL freeze: commit 2f87111. After it, an RTL change needs a reason from a
report, a review or a failing test. The three last RTL changes before it each
came from a placement report: the carry-save e5 halves (681f54a), the
carry-save e1 cross term (aebaad2) and the registered alignment mask
(2f87111). Four changes have followed, each from a sign-off report (record
`runs/rtl_freeze.rst`): the qtr domain's own copy of the core reset
(67b063a), for the setup miss of 74.4 ps on the core reset tree of
`route_d`, routed in `route_h` and `route_j`; `clk_smp` copies of
`SWAP_OFFSET` and `CAP_OFFSET` (64931db), for the setup miss of 24.6 ps of
`route_h` on the swap counter; and, for the misses of `route_j` (-18.3 ps
on the correlator's basis stage, -3.0 ps on the swap counter), registered
swap and capture alignment flags (e64b4e4) and a registered feedback sample
in the correlator lanes (2d11bcc). Each passes the bench, coverage,
mutants, phase and four-state simulations (runs `sig-rtlfix`, `sig-k-rtl`,
`sig-n3`). The last two have been placed (`place_o`), not routed.

Closed:

* Specification, interface, verification plan and design review in `doc/`,
  with the clock trees, timing sign-off and power grid in the specification.
* Full RTL of every unit and all 8 macros, `TAPS` = 1.
* Bit-true model and twelve bench runs, all passing on the RTL with latency
  10 in both branches and 10,240 `clk_half` cycles per window; the bench
  also passes on the synthesized and the final netlist of `route_j`
  (`gatesim`).
* Coverage 97.5% of lines and 97.1% of branches, in CI (`make test`);
  mutants 93.3% of 30 and 100% of 20 in control logic (`sig-n3`).
* Placement within about 5% of every period at SS on the RTL of commit
  64931db (`place_k`): clk_smp -37.6 ps, clk_half +10.0 ps, clk_qtr
  +182.7 ps against -42, -83 and -167 ps (record `runs/place_k.rst`). The
  current RTL misses clk_smp at placement (below).
* CI (`.ci/run`, `make -j2 ci`) on a clean clone with an empty HOME: exit 0
  in 1,488 s (24.8 min) at commit 385be90 and in 1,833 s (30.6 min) at
  commit 6186866, against the 20-minute aim; synthesis alone takes about
  8 minutes of it.
* Flow from RTL to a routed, filled GDS (`route_j`): no global-route
  overflow, 0 detailed-route violations (1 h 41 min on 10 threads). On
  `route_j` the sign-off command passes lock, placement, size, structure, design,
  grid, bench, coverage, equiv, crossings, electrical (slew, capacitance,
  fanout, port buffers), parasitics, corners, lvs, macros, constrained,
  exceptions, sdc, power, routing, gatesim, drc (judged rules, on 68 of
  the 340 windows that the command draws), mutants, rtl and goals.
* Phase, four-state and scan shift simulations, the floorplan and scan
  target check, the clock report and the SLVT share check, each seen to fail
  on a bad input. On `route_j` the scan shift simulation passes all 16
  chains (8,703 flops), the SLVT share is 10.2% (10,055 of 98,608 cells) and the floorplan and scan target check
  passes with the chain trace of commit 5b3dbc2 (it failed with the script of
  `route_j`'s commit, which did not look through the hold repair's HB
  delay buffers on scan port nets).

Open (each stands in `signoff/pending` with its figure, from `route_j`):

* Setup at SS in func: -18.3 ps on 10 endpoints, the correlator's basis
  stage on clk_half (worst), and -3.0 ps on the swap counter. TT and FF
  met; shift met.
* Hold at FF: -3.2 ps on 6 endpoints in func and shift, five write-data
  inputs of the capture macro `u_cap_a` and one scan hop (-0.7 ps); SS and
  TT met.
* Clock slew: 83.1 ps at TT against 60 on one register pin beside the
  capture macro `u_cap_b`, whose clock pin shares that leaf; fixed in the
  scripts (de849a8), not yet through a run.
* Static IR drop at SS: 10.3% on VDD and 8.0% on VSS against 3%, worst at
  the table register file `u_tbl_cross_a`.
* Clock insertion at SS (clock report): 533.2 / 504.9 / 505.9 ps against
  350 / 420 / 420 ps in func; skew within each clock at most 45.8 ps
  passes; crossing pairs up to 53.7 ps apart at SS and 42.1 ps at TT
  against 40 (34.5 ps at FF passes); the balance fix of commit 445d8d8 has
  not been through a run.
* `make signoff` has not yet been run end to end from a clean checkout in
  one invocation; its stages and checks were run one by one on `route_j`.
* The block is 98,608 routed cells (`route_j`) against the plan's 50,000.

Surviving mutants (run `sig-n3`, whose mutants check reads "28 of 30 caught (1 others proved equivalent, 1 set aside)"):

* `dpd_solver_branch.sv:143`, the own-table write-mask select stuck at 0.
  At `TAPS = 1` a `TBL_DATA` write to `G1` is refused, so a software write
  reaches a branch only as an own-table `G0` write or a cross-table write.
  A cross-table write changes the mask register, but the own write enable
  is low on that edge, and every own-table write loads the mask again.
  `make solver-proof` proves by k-induction that no software write reaches
  a branch as `G1` and that an own-table write never carries the `G1` mask.
* `dpd_clock_gate.sv:9`, the correlator's clock-gate enable stuck at 1:
  `clk_corr` then also runs while the correlator is idle, which costs only
  power. No port shows `clk_corr`. While the correlator is idle its load,
  accumulate, entry and peak enables are low, and the pipeline registers
  without an enable are refilled before each operation uses them. This rests
  on reading and simulation (the mutant, and a copy that feeds those
  registers random values while idle, pass all twelve bench runs), not on a
  proof.

The mutant `dpd_solver.sv:356` (`!delay_valid` stuck at 0), a survivor of
earlier runs, was proved equivalent by the mutants check in `sig-n3`, and
`make solver-proof` proves that the accumulation state never holds an
invalid delay. A bench check added to
the `muted` run (`SEARCH_PEAK` with branch A silent) catches
`dpd_correlator_search.sv:29`.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| transmit in to DAC out, both branches | at most 12 cycles, equal | 10 and 10 | bench, `+test=workload` |
| window accumulation | at most 22,528 `clk_half` cycles | 10,240 | bench, `+test=workload` |
| bench on RTL and netlists | 12 runs pass | pass on RTL, synthesized and final netlist | `route_j` (`signoff-j`); RTL of 64931db: `sig-k-rtl` |
| coverage | 90% lines and branches | 97.5% and 97.1% | `sig-n3` (RTL 2d11bcc) |
| mutants | 85% of 30, 70% of 20 | 93.3% and 100% (two survivors, below) | `sig-n3` (RTL 2d11bcc) |
| dividers in a fixed phase, swap in each `clk_qtr` phase | pass | pass | `make phase` |
| no unknown control output after reset | pass | pass | `make xcheck` |
| starting utilization | 54% | 54.3% | `place_e8_split`, commit 5e913b3 |
| placed cells | about 50,000 | 88,509 placed, 98,608 routed | `place_k`, `route_j` |
| clk_smp WNS at placement | at least -42 ps | -37.6 ps | `place_k`, commit 64931db |
| clk_half WNS at placement | at least -83 ps | +10.0 ps | `place_k`, commit 64931db |
| clk_qtr WNS at placement | at least -167 ps | +182.7 ps | `place_k`, commit 64931db |
| SLVT share | at most 35% of cells | 10.2% | `route_j` |
| setup, both modes, SS/TT/FF | no violation | -18.3 ps (func SS, 10 endpoints); the rest met | `route_j` (`signoff-j`) |
| hold, both modes, SS/TT/FF | no violation | -3.2 ps at FF in func and shift (6 endpoints); SS and TT met | `route_j` (`signoff-j`) |
| insertion delay at SS | 350 / 420 / 420 ps | 533.2 / 504.9 / 505.9 ps (func) | clock report on `route_j` |
| skew within each clock | 80 ps | at most 45.8 ps | clock report on `route_j` |
| crossing latency match | 40 ps | 53.7 ps at SS, 42.1 at TT, 34.5 at FF | clock report on `route_j` (`route_h`: 20.2 at SS) |
| routing | no overflow, no violation | 0 and 0 | `route_j` |
| static IR drop at SS | at most 3% per rail | 10.3% VDD, 8.0% VSS | `route_j` (`signoff-j`) |
| power on the bench workload | figure | 69.1 mW (estimate) | `route_j` (`signoff-j`) |
| DRC, LVS | clean | DRC clean in the judged rules on 68 of 340 windows, LVS pass | `route_j` (`signoff-j`) |
| sign-off | SIGNOFF PASS in both modes | SIGNOFF FAIL, 21 checks pass; slack fails, ir and clocks open | `route_j` (`signoff-j`) |

Figures through a macro rest on its typical-only view and are estimates. The
clock report used the parasitics of the flow's final report.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), verification plan, design review |
| `rtl/` | RTL, one module per file; `dpd.sv` is the top |
| `tb/` | top-level testbench and the behavioural models of the four macro types |
| `model/` | bit-true reference model and the generator of the bench scripts |
| `tests/cases/` | bench scripts, generated by `model/cases.py` |
| `tests/phase/`, `tests/xcheck/` | phase simulation and four-state simulation |
| `constraints/` | SDC for the func and shift modes |
| `flow/`, `mk/flow.mk` | OpenROAD-flow-scripts configuration and the floorplan, grid, scan and placement scripts |
| `scripts/` | floorplan and scan target check, clock report, SLVT share, layout picture, worst-path table |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `runs/` | run table, run records, pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7
platform, Verilator 5, Icarus Verilog 13, SymbiYosys with Yices, Python 3
with NumPy, and GNU make.
Only SIGNOFF PASS from `signoff run signoff/dpd.toml` is signed off.

## Commands

| command | what it does |
|---|---|
| `make -j2 ci` | the landing checks, as CI runs them (`.ci/run`): simulations and the layout part side by side; CI places without the placer's timing-driven and routability-driven passes |
| `make test` | `signoff run signoff/dpd.toml --only lock,design,bench,coverage,mutants` |
| `make cases` | regenerates the bench scripts from the model |
| `make model-test` | the reference model's own checks |
| `make solver-proof` | k-induction proof of two solver invariants, with two self-test tasks that must fail |
| `make phase`, `make xcheck` | phase simulation and four-state simulation, each with a `-selftest` target that must fail on a bad input |
| `make scan-shift` | scan shift simulation through all 16 chains of the netlist written from `SCAN_ODB` (placed database by default), with a `-selftest` target that must fail on a cut chain |
| `make synth`, `make place` | flow through synthesis or detailed placement into `build/flow/` |
| `make ci-flow`, `make early` | flow through global placement with its checks, and `signoff run --early` on it |
| `make cts`, `make global-route`, `make route`, `make finish` | the later flow stages, through GDS |
| `make clock-report`, `make slvt-share` | clock report and SLVT share on a layout, each with a `-selftest` target |
| `make signoff` | rebuilds the layout, runs the sign-off command (`-j 10 --record`, which writes `runs/signoff.csv`) and every own check, and ends with their verdicts |
