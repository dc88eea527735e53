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

The picture shows run `release_1`, the first `make signoff` from a clean
checkout (commit 4c6404e: RTL 64931db, tree step of commits de849a8 and
445d8d8), drawn by `make picture` from its final DEF. Macros are outlined
and named, standard cells are shaded by unit, and the signal wires on M5 to
M7 and the M9 supply straps are drawn faint. Synthesis flattens the design,
so only registers keep their unit's name. Every other cell takes the unit
of most of the cells that it feeds, or of its neighbours where it feeds no
cell with a unit. The scan enable tree and the hold buffers on the scan
chains form a group of their own, and 36 tie cells on macro pins are left
without a unit. The picture will be redrawn from the next routed run.

## Status

Not signed off. `make signoff` has been run once from a clean checkout, in
one invocation (run `release_1`, commit 4c6404e, record
`runs/release_1.rst`): synthesis to GDS in about 4 hours on 12 threads,
then the sign-off command (`-j 12 --record`, figures in
`runs/signoff.csv`) and the own checks, 4 h 51 min in all. The command
ended in SIGNOFF FAIL with 23 checks passed: electrical failed (slew behind
one placement buffer), and slack, ir and clocks failed only on their
pending rows. Of the own checks, the clock report failed (insertion delay,
crossing pairs at SS); SLVT share, floorplan and scan targets, phase, scan
shift and four-state simulations passed.

Later commits have not been through a routed run: the RTL changes
e64b4e4 and 2d11bcc (placed, `place_o`), the power grid 9dfebfa (judged by
the sign-off ir check on a trial copy of `route_j`'s layout), the tree step
a62fa7a (taken through global route on `place_k`'s placement), the slew
margin 813b1d8 and the ECO stage (`make eco`, not complete, below). Figures
come from the runs named in each row (run table `runs/runs.csv`, records in
`runs/`).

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
  in 829 s (13.8 min) and 993 s (16.6 min) at commit 2afda1a, at load
  averages of about 9 and 14 on a shared machine, against the 20-minute aim
  (1,673 s before, at 336f319). Synthesis sets the time: its technology
  mapping runs on one core for 6 to 11 minutes, and CI runs it in full
  because the floorplan check judges the synthesized netlist.
* `make signoff` from a clean checkout in one invocation (`release_1`):
  routed, filled GDS at full size, global route without overflow, detailed
  route with 0 violations (1 h 23 min on 12 threads, 32.6 GB). The sign-off
  command passes placement, size, design, structure, bench, coverage, grid,
  crossings, equiv, macros, parasitics, corners, lvs, exceptions,
  constrained, sdc, gatesim, power, mutants, drc, routing, rtl and goals.
* Phase, four-state and scan shift simulations, the floorplan and scan
  target check, the clock report and the SLVT share check, each seen to fail
  on a bad input. On `release_1` the scan shift simulation passes all 16
  chains (8,765 flops), the SLVT share is 10.7% (10,425 of 97,754 cells)
  and the floorplan and scan target check passes.

Open (each stands in `signoff/pending` with its figure, from `release_1`):

* Setup at SS in func: -27.1 ps on 8 endpoints, the swap counter (worst),
  the sample counter and two feedback port registers. The registered
  alignment flags of commit e64b4e4 answer the swap counter, not yet routed.
  The correlator's basis stage (-18.3 ps in `route_j`) no longer misses.
* Hold at FF: -14.2 ps in func (3 endpoints) and -6.0 ps in shift (2) on
  the feedback port `fb_b_data[0]` into the capture registers; SS and TT
  met.
* Slew: 22 pins up to 343.6 ps against 320 behind one 70-load placement
  buffer; commit 813b1d8 gives design repair a 10% margin.
* Clock slew: 97.3 ps at TT against 60 on one correlator register that
  hangs on an inner net of the `clk_corr` tree.
* Static IR drop at SS: 10.18% on VDD and 7.90% on VSS against 3% at
  `u_tbl_cross_a`. The grid of commit 9dfebfa gave 2.57% and 2.52% in the
  sign-off ir check on a trial copy of `route_j`'s layout with only the
  grid rebuilt (record `runs/ir_grid.rst`); its routing cost is not known.
* Clock insertion at SS (clock report): 516.6 / 547.7 / 491.2 ps against
  350 / 420 / 420 ps in func; crossing pairs up to 41.8 ps apart at SS
  against 40 (29.5 at TT and 24.2 at FF pass); skew at most 66.3 ps
  passes. The tree step of commit a62fa7a gave 363.5 / 360.3 / 383.7 ps
  and 28.2 ps at the tree step on `place_k`'s placement (record
  `runs/clock_insertion.rst`): clk_smp still misses by 13.5 ps there.
* Placement of the current RTL (`place_o`, commit 2d11bcc): clk_smp
  -54.0 ps against -42 on branch B's cross-term multiplier, which the RTL
  changes do not touch (`place_k` had -37.6 ps on branch A's).
* The ECO stage (`make eco`, record `runs/eco_j.rst`) repairs setup at SS
  and hold at FF on `route_j`'s database in sessions of one corner each
  (session figures +3.2 ps and +3.3 ps), but its route of the changed nets
  has not completed: a whole-block detailed route grows like a full route
  (20.4 GB at 10% of its first pass), and the cut-out patch route left 326
  violations after its first pass. `make signoff` does not call it.
* The block is 97,754 cells in `release_1` (the SLVT share check's count)
  against the plan's 50,000.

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
| bench on RTL and netlists | 12 runs pass | pass on RTL, synthesized and final netlist | `release_1` (RTL 64931db); RTL of 2d11bcc: `sig-n3` |
| coverage | 90% lines and branches | 97.5% and 97.1% | `sig-n3` (RTL 2d11bcc) |
| mutants | 85% of 30, 70% of 20 | 93.3% and 100% (two survivors, below) | `sig-n3` (RTL 2d11bcc) |
| dividers in a fixed phase, swap in each `clk_qtr` phase | pass | pass | `make phase` |
| no unknown control output after reset | pass | pass | `make xcheck` |
| starting utilization | 54% | 54.3% | `place_e8_split`, commit 5e913b3 |
| placed cells | about 50,000 | 88,509 placed, 97,754 routed; 87,296 placed on the current RTL | `release_1`, `place_o` |
| clk_smp WNS at placement | at least -42 ps | -37.6 ps (RTL 64931db); -54.0 ps on the current RTL | `place_k` and `release_1`; `place_o` (2d11bcc) |
| clk_half WNS at placement | at least -83 ps | +10.0 ps (RTL 64931db); -10.9 ps on the current RTL | `place_k` and `release_1`; `place_o` (2d11bcc) |
| clk_qtr WNS at placement | at least -167 ps | +182.7 ps (RTL 64931db); +212.7 ps on the current RTL | `place_k` and `release_1`; `place_o` (2d11bcc) |
| SLVT share | at most 35% of cells | 10.7% | `release_1` |
| setup, both modes, SS/TT/FF | no violation | -27.1 ps (func SS, 8 endpoints); the rest met | `release_1` |
| hold, both modes, SS/TT/FF | no violation | -14.2 ps at FF in func (3 endpoints), -6.0 ps in shift (2); SS and TT met | `release_1` |
| insertion delay at SS | 350 / 420 / 420 ps | 516.6 / 547.7 / 491.2 ps (func); 363.5 / 360.3 / 383.7 ps at the tree step with commit a62fa7a | clock report on `release_1`; on the tree database of `clk-2` (record `runs/clock_insertion.rst`) |
| skew within each clock | 80 ps | at most 66.3 ps | clock report on `release_1` |
| crossing latency match | 40 ps | 41.8 ps at SS, 29.5 at TT, 24.2 at FF | clock report on `release_1` (`route_j`: 53.7 at SS) |
| routing | no overflow, no violation | 0 and 0 | `release_1` |
| static IR drop at SS | at most 3% per rail | 10.18% VDD, 7.90% VSS; 2.57% and 2.52% with the grid of 9dfebfa on a trial copy of `route_j` | `release_1`; `trial-m3` (record `runs/ir_grid.rst`) |
| power on the bench workload | figure | 69.3 mW (estimate) | `release_1` |
| DRC, LVS | clean | DRC clean in the judged rules on 68 of 340 windows (31,090 markers in 20 rules that stock blocks break too, not judged), LVS pass | `release_1` |
| sign-off | SIGNOFF PASS in both modes | SIGNOFF FAIL, 23 checks pass; electrical fails; slack, ir and clocks open | `release_1` |

Figures through a macro rest on its typical-only view and are estimates. The
clock report used the parasitics of the flow's final report.

The DRC figure covers a sample of the block, not all of it. In `release_1`
the sign-off command's drc check held the final GDS to the database over the
whole die (no wire or cell missing) and then ran the flow's KLayout deck for
ASAP7, 258 rules, on 68 of the die's 340 windows. The windows are the die cut
20 by 17 (about 9.8 by 9.7 um, each read with a 0.6 um margin), and the
command draws one fifth of them, scattered over the die (its `--seed` option
draws another set). Of the 258 rules, 48 are rules that stock ASAP7 blocks
break too, which the command counts but does not judge: the cell-level rules
of the kit's cells, spacing rules of M4 to M7 and spacing, width and
enclosure rules of M8 and M9 that the technology LEF does not give the
router, and the via array rules under the supply straps. The 31,090 markers
fall in 20 of them. The other 210 rules gave no marker. The
figure leaves out the other 272 windows (four fifths of the area), the 48
stock rules everywhere, the inside of the macros, which have no layout and
are read as their LEF pins, and density, which the deck does not check. The
router's own check, with the technology LEF's rules, covers the whole die and
found no violation.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), integration notes (`integration.rst`), verification plan, design review |
| `rtl/` | RTL, one module per file; `dpd.sv` is the top |
| `tb/` | top-level testbench and the behavioural models of the four macro types |
| `model/` | bit-true reference model and the generator of the bench scripts |
| `tests/cases/` | bench scripts, generated by `model/cases.py` |
| `tests/phase/`, `tests/xcheck/` | phase simulation and four-state simulation |
| `tests/formal/` | k-induction proof of two solver invariants (`make solver-proof`) |
| `constraints/` | SDC for the func and shift modes, and the pin order file (`pin_order.txt`) from which the flow places the pins |
| `flow/`, `mk/flow.mk` | OpenROAD-flow-scripts configuration and the floorplan, grid, scan and placement scripts |
| `scripts/` | floorplan and scan target check, clock report, SLVT share, grid track share, layout picture, hand-off view scripts, worst-path table |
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
| `make -j2 ci` | the landing checks, as CI runs them (`.ci/run`): the layout part and the simulations side by side. CI places with the slow corner alone, without the placer's timing-driven and routability-driven passes, and without the floorplan's setup repair |
| `make test` | `signoff run signoff/dpd.toml --only lock,design,bench,coverage,mutants` |
| `make cases` | regenerates the bench scripts from the model |
| `make model-test` | the reference model's own checks |
| `make solver-proof` | k-induction proof of two solver invariants, with two self-test tasks that must fail |
| `make phase`, `make xcheck` | phase simulation and four-state simulation, each with a `-selftest` target that must fail on a bad input |
| `make scan-shift` | scan shift simulation through all 16 chains of the netlist written from `SCAN_ODB` (placed database by default), with a `-selftest` target that must fail on a cut chain |
| `make synth`, `make place` | flow through synthesis or detailed placement into `build/flow/` |
| `make ci-flow`, `make early` | flow through global placement with its checks, and `signoff run --early` on it |
| `make cts`, `make global-route`, `make route`, `make finish` | the later flow stages, through GDS |
| `make eco FLOW_NAME=NAME` | ECO stage on a routed flow folder, into `build/NAME-eco` (its route of the changed nets has not yet completed, record `runs/eco_j.rst`) |
| `make clock-report`, `make slvt-share` | clock report and SLVT share on a layout, each with a `-selftest` target |
| `make views FLOW_NAME=NAME` | hand-off views (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC for both modes, pin order) into `build/NAME/views/`; `make views-check` reads each with its consumer tool (record `runs/handoff_views.rst`) |
| `make picture FLOW_NAME=NAME` | the layout picture (macros named, cells shaded by unit) |
| `make signoff` | rebuilds the layout, runs the sign-off command (`-j 10 --record`, which writes `runs/signoff.csv`) and every own check, and ends with their verdicts |
