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

The picture shows run `eco_p3` (the ECO stage on run `route_p`, flow folder
`flow-p-eco`, RTL 2d11bcc), drawn by `make picture` from its final DEF. Macros are outlined
and named, standard cells are shaded by unit, and the signal wires on M5 to
M7 and the M9 supply straps are drawn faint. Synthesis flattens the design,
so only registers keep their unit's name. Every other cell takes the unit
of most of the cells that it feeds, or of its neighbours where it feeds no
cell with a unit. The scan enable tree and the hold buffers on the scan
chains form a group of their own, and 52 cells are left without a unit.

## Status

Not signed off. The latest database is run `eco_p4` (record
`runs/eco_route_p.rst`): the ECO stage (`make eco`, commit 8410047) on the
routed database of run `route_p` (record `runs/route_p.rst`; the current
RTL with the fixed outline, the grid of commit 9dfebfa, the reworked tree
step and the global-route hooks, run stage by stage with the scripts of
commit 2e03846). A partial run of the sign-off command on it (`--only
slack,electrical,routing,drc,lvs,clocks`, SIGNOFF PARTIAL) found setup and
hold met in both modes at SS, TT and FF (+3.5 ps setup at SS, +2.7 ps hold
at FF) and slew within its limit. Routing failed on six corner spacing misses (five on M2,
one on M4), each between a net that the ECO stage routed again and a net
that it held; DRC, LVS, electrical and clocks passed. The clock report on it
passes (crossing pairs 36.0 ps at SS against 40, insertion 334.1 / 355.5 /
352.0 ps at SS, skew at most 52.8 ps).

The ECO stage now runs sign-off's routing check after each route round
that the router leaves clean and routes the nets of each miss it names,
both sides, again in the next round (commit 4583cf5). Run `eco_p5` did this
by hand on `eco_p4`'s filled database: one round routed the 12 nets of the
six misses clean, and a partial sign-off run on the result (same six
checks) passed all six, routing included, with setup and hold unchanged
(record `runs/eco_route_p.rst`). No `make eco` or clean-checkout run has
used the new round yet.

The last whole sign-off ran on run `eco_p3` (commit 31b9659 with the route
script of 49065d8), through `make signoff-checks`, which ran the command
(`-j 10 --record`, figures in `runs/signoff.csv`) beside the hand-off views
and every own check. It ended in SIGNOFF FAIL with 26 checks passed. Hold
failed by -3.0 ps at FF on 7 endpoints, all on registers whose clock the
ECO's crossing session had moved; `eco_p4` holds those endpoints to a wider
margin and closes it. Routing failed on the corner spacing miss below.
Every own check passed on `eco_p3`: the clock report, the hand-off views
with their boundary comparison, the SLVT share, the floorplan and scan
targets, and the phase, scan shift and four-state simulations. From
`route_p` to `eco_p4` the ECO stage closed setup (-1.5 to +3.5 ps), hold
(-2.5 to +2.7 ps in func, -10.4 to +12.0 ps in shift at SS), slew at FF
(328.1 ps to within the limit) and the crossing pairs (49.6 to 36.0 ps).

`make signoff` from a clean checkout has been run once, on commit 4c6404e
(run `release_1`, record `runs/release_1.rst`, 4 h 51 min), and not since:
release 1.0 has not been made. Figures come from the runs named in each row
(run table `runs/runs.csv`, records in `runs/`).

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
* Coverage 97.75% of lines and 97.21% of branches, in CI (`make test`);
  mutants 93.3% of 30 and 100% of 20 in control logic (`route_p`'s
  sign-off run, same survivors as `sig-n3`).
* The reset matrix of the requirements in the bench (`core_reset`,
  `apb_reset`), and every outcome where requests meet on one address or
  resource stated in the interface description and checked by the bench,
  except the five that `doc/verification.rst` lists as unchecked. Two
  k-induction proofs (`make solver-proof`) show that a search or an
  accumulation always starts with the correlator's stage flags clear.
* Placement within about 5% of every period at SS on the RTL of commit
  64931db (`place_k`): clk_smp -37.6 ps, clk_half +10.0 ps, clk_qtr
  +182.7 ps against -42, -83 and -167 ps (record `runs/place_k.rst`). The
  current RTL misses clk_smp at placement (below).
* CI (`.ci/run`, `make -j2 ci`) on a clean clone with an empty HOME: exit 0
  in 773 s (12.9 min) at commit 3db4c79 (later commits change only records
  and documents) and in 814 s at 8410047, both beside a detailed route of
  the ECO stage, against the 20-minute aim (692 s at b3bf674, 1,673 s at
  336f319). Synthesis sets the time: its technology
  mapping runs on one core for 6 to 11 minutes, and CI runs it in full
  because the floorplan check judges the synthesized netlist.
* Routed block without overflow or router violation (`route_p`, 1 h 5 min
  of detailed route on 12 threads, 32.7 GB), and the ECO stage on it with
  0 router violations after two route rounds (`eco_p3`). On `eco_p3`:
  insertion delay at SS 333.5 / 355.5 / 352.0 ps against 350 / 420 / 420,
  skew at most 52.8 ps and crossing pairs at most 36.1 ps against 40
  (clock report); static IR drop 2.54% on VDD and 2.50% on VSS at SS;
  clock slew at TT within 60 ps; setup met at every corner (+3.5 ps at
  SS); slew within 320 ps (271.2 ps at FF); SLVT share within 35%;
  floorplan and scan targets; scan shift through all 16 chains.
* The sign-off command on `eco_p3` passes every check but slack (hold,
  met in `eco_p4`) and routing (corner spacing, below).
* Phase, four-state and scan shift simulations, the floorplan and scan
  target check, the clock report and the SLVT share check, each seen to fail
  on a bad input.
* Hand-off views (`make views`): GDS, LEF abstract, Liberty models per
  mode and corner (with a second library of the earliest outputs),
  netlist, SPEF, stand-alone SDC per mode and corner, and the pin order.
  `make signoff-checks` built them from `eco_p3`'s database and read each
  with its consumer tool, and every model's port timing agreed with flat
  timing within 5 ps in both modes at SS, TT and FF (records
  `runs/handoff_views.rst`, measured there on `route_p`, and
  `runs/eco_route_p.rst`). Integration notes in `doc/integration.rst`.

Open (each sign-off item stands in `signoff/pending` with its figure):

* Routing: six corner spacing misses in `eco_p4` (five on M2, one on M4),
  one in `eco_p3`, each between a net that the ECO routed again and a net
  that it held as fixed wiring, against which the router does not check
  that rule. The route round after sign-off's routing check closed them on
  `eco_p5` (partial sign-off), and the row left `signoff/pending`. It is
  open until a whole run of `make signoff` shows it (record
  `runs/eco_route_p.rst`).
* `pready` clears only on a `pclk` edge, so when `presetn` falls while it
  is high it stays high until the next edge; the interface description
  tells the master to ignore it in reset.
* Placement of the current RTL (`place_p`, record `runs/place_p.rst`):
  clk_smp -56.3 ps against -42 on branch B's cross-term multiplier, whose
  carry chain keeps RVT stages from the floorplan step's setup repair.
  With a 60 ps margin on that repair (commit e6f09b5) the trial
  `place_m60` placed at clk_smp -20.8 ps and clk_half +26.2 ps (record
  `runs/place_margin.rst`). No routed run carries the margin yet.
* The block is 90,683 cells in `eco_p3` against the plan's 50,000.
* The ECO stage's later sessions see the nets changed by earlier sessions
  without parasitics. This caused `eco_p3`'s hold misses on moved clocks,
  which `eco_p4` answers with a 10 ps wider margin rather than with the
  parasitics, and made the FF shift session add two delay buffers that
  hold does not need.
* `eco_p4` was judged by a partial sign-off run and the clock report only;
  the other checks ran on `eco_p3`.
* Release 1.0 (a clean-checkout `make signoff` with the views and
  `signoff run --release`) has not been run.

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
| bench on RTL and netlists | 12 runs pass | pass on RTL, synthesized and final netlist | `eco_p3` |
| coverage | 90% lines and branches | 97.75% and 97.21% | `route_p` (RTL 2d11bcc) |
| mutants | 85% of 30, 70% of 20 | 93.3% and 100% (two survivors, below) | `route_p` (RTL 2d11bcc) |
| dividers in a fixed phase, swap in each `clk_qtr` phase | pass | pass | `make phase` |
| no unknown control output after reset | pass | pass | `make xcheck` |
| starting utilization | 54% | 54.3%, outline fixed at 196.569 by 164.468 um (32,329.3 um², limit 32,400) | `place_e8_split`, commit 5e913b3; `route_p` |
| placed cells | about 50,000 | 87,320 placed, 90,620 routed, 90,683 after the ECO stage | `place_p`, `route_p`, `eco_p3` |
| clk_smp WNS at placement | at least -42 ps | -37.6 ps (RTL 64931db); -56.3 ps on the current RTL; -20.8 ps with the floorplan margin | `place_k`; `place_p` (2d11bcc); `place_m60` |
| clk_half WNS at placement | at least -83 ps | +10.0 ps (RTL 64931db); -35.4 ps on the current RTL; +26.2 ps with the floorplan margin | `place_k`; `place_p` (2d11bcc); `place_m60` |
| clk_qtr WNS at placement | at least -167 ps | +182.7 ps (RTL 64931db); +339.4 ps on the current RTL; +316.9 ps with the floorplan margin | `place_k`; `place_p` (2d11bcc); `place_m60` |
| SLVT share | at most 35% of cells | 9.5% (`route_p`); passes on `eco_p3` | `route_p`, `eco_p3` |
| setup, both modes, SS/TT/FF | no violation | met, +3.5 ps at SS (`route_p`: -1.5 ps) | `eco_p4` (partial sign-off), `eco_p3` |
| hold, both modes, SS/TT/FF | no violation | met, +2.7 ps at FF (`eco_p3`: -3.0 ps at FF; `route_p`: -2.5 ps func FF, -10.4 ps shift SS) | `eco_p4` (partial sign-off) |
| insertion delay at SS | 350 / 420 / 420 ps | 333.5 / 355.5 / 352.0 ps (func) | clock report on `eco_p3` (`release_1`: 516.6 / 547.7 / 491.2) |
| skew within each clock | 80 ps | at most 52.8 ps | clock report on `eco_p3` |
| crossing latency match | 40 ps | 36.0 ps at SS, 36.3 at TT, 36.4 at FF | clock report on `eco_p4` (`eco_p3` 36.1 at SS, `route_p` 49.6) |
| routing | no overflow, no violation | 0 and 0 from the router; sign-off finds corner spacing misses between rerouted and held nets, 1 in `eco_p3` and 6 in `eco_p4`; none in `eco_p5` | `route_p`; `eco_p3`; `eco_p4`; `eco_p5` (partial) |
| static IR drop at SS | at most 3% per rail | 2.54% VDD, 2.50% VSS | `eco_p3` (`release_1`: 10.18% and 7.90%) |
| power on the bench workload | figure | 65.7 mW (estimate) | `eco_p3` |
| DRC, LVS | clean | DRC clean in the judged rules on 68 of 340 windows (112,204 markers in 18 rules that stock blocks break too, not judged), LVS pass | `eco_p3` |
| sign-off | SIGNOFF PASS in both modes | SIGNOFF FAIL, 26 checks pass; slack (hold) and routing fail (`eco_p3`); slack passes on `eco_p4`, routing fails with 6 corner spacing misses; slack, electrical, routing, DRC, LVS and clocks pass on `eco_p5` | `eco_p3`; `eco_p4` (partial); `eco_p5` (partial) |

Figures through a macro rest on its typical-only view and are estimates. The
clock report used the parasitics of the flow's final report.

The DRC figure covers a sample of the block, not all of it. In `eco_p3`,
as in `route_p` and `release_1`, the sign-off command's drc check held the final GDS to the database over the
whole die (no wire or cell missing) and then ran the flow's KLayout deck for
ASAP7, 258 rules, on 68 of the die's 340 windows. The windows are the die cut
20 by 17 (about 9.8 by 9.7 um, each read with a 0.6 um margin), and the
command draws one fifth of them, scattered over the die (its `--seed` option
draws another set). Of the 258 rules, 48 are rules that stock ASAP7 blocks
break too, which the command counts but does not judge: the cell-level rules
of the kit's cells, spacing rules of M4 to M7 and spacing, width and
enclosure rules of M8 and M9 that the technology LEF does not give the
router, and the via array rules under the supply straps. In `eco_p3` the
112,204 markers fall in 18 of them (112,196 in `route_p`) (31,090 in 20 in `release_1`; the
denser M7 and M5 straps of the new grid add via array markers). The other
rules gave no marker. The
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
| `make eco FLOW_NAME=NAME` | ECO stage on a routed flow folder, into `build/NAME-eco`, one corner a session with sign-off's SPEF: crossing latencies, slow nets and setup at SS, hold at FF, shift-mode hold at SS and FF, then a detailed route of the changed nets only, in up to five rounds, each round the router leaves clean judged by sign-off's routing check and the nets of its misses routed again in the next; it stops if the last round leaves a router violation (records `runs/eco_stage.rst`, `runs/eco_route_p.rst`, `runs/clock_crossing.rst`) |
| `make clock-report`, `make slvt-share` | clock report and SLVT share on a layout, each with a `-selftest` target |
| `make views FLOW_NAME=NAME` | hand-off views (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC for both modes, pin order) into `build/NAME/views/`; `make views-check` reads each with its consumer tool (record `runs/handoff_views.rst`) |
| `make picture FLOW_NAME=NAME` | the layout picture (macros named, cells shaded by unit) |
| `make signoff` | rebuilds the layout, runs the ECO stage, then `make signoff-checks`: the hand-off views of the ECO database with their reading and boundary comparison, the sign-off command on it (`-j 10 --record`, which writes `runs/signoff.csv`) and every own check, side by side, ending with their verdicts |
| `make signoff-release` | the release bars (`signoff run signoff/dpd.toml --release`) on the ECO database of the flow folder, into `build/NAME-eco-release`; they compare the figures with the committed `runs/signoff.csv`, so the record of that database is committed first (the command refuses `--release` beside `--record`) |
