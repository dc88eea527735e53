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

The picture shows run `route_q` (the trial below, ECO database
`flow-eco`), drawn by `make picture` from its final DEF. Macros are outlined
and named, standard cells are shaded by unit, and the signal wires on M5 to
M7 and the M9 supply straps are drawn faint. Synthesis flattens the design,
so only registers keep their unit's name. Every other cell takes the unit
of most of the cells that it feeds, or of its neighbours where it feeds no
cell with a unit. The scan enable tree and the hold buffers on the scan
chains form a group of their own, and 52 cells are left without a unit.

## Status

Not signed off, and release 1.0 has not been made. The trial run `route_q`
ended in SIGNOFF PASS with every own check passing, but it is not a
clean-checkout run, which the sign-off of the block requires.

The latest run is the trial `route_q` (record `runs/route_q.rst`), which
carries the fixes for the three sign-off misses of `release_3` and for the
views' boundary miss: the `pclk` repeaters on the APB clock mux input that
`pclk` reaches (0ac48f3), a leaf buffer moved among its registers when it
stands far from them (33eb832), input port cells moved to their pins
(dfe05ab), and parasitics in the ECO sessions for the nets that earlier
sessions changed (085bec5). It is not a clean-checkout run: its synthesis,
floorplan and placement are `release_3`'s, whose stamps match the inputs
at this commit, and it ran the tree step, the routes, the ECO stage
(`ECO_CORES=14`), the sign-off command with `--record` and the own checks
at commit 0316dc6 (the tree step and global route at 33eb832 with dfe05ab
merged before the global-route stage began). `make signoff` there exited 0
after 2 h 59 min (final report, ECO stage and checks; 26.1 GB peak): the
sign-off command gave `SIGNOFF PASS dpd: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`, and the hand-off views
(every model within 5 ps of flat timing), the clock report, the SLVT share,
the floorplan and scan targets, and the phase, scan shift and four-state
simulations passed. Its figures are in `runs/signoff.csv` (`--record`) and
the targets table below, and the picture above is `route_q`'s.

The next step is the release run: `make signoff FLOW_CORES=12 ECO_CORES=14
SIGNOFF_CORES=12 SIGNOFF_RUN_FLAGS=--release` in a fresh clone with an
empty build folder. Its release bars compare its figures with
`route_q`'s committed record within 2%; at 12 threads its synthesis,
floorplan and placement are `release_3`'s and its later stages are
`route_q`'s inputs.

The release run `release_3` (record `runs/release_3.rst`) ran `make
signoff` once in a fresh clone of commit 60cae7b with an empty build
folder: synthesis to GDS, the ECO stage and the checks, 5 h 33 min. The
flow completed with no overflow and no router violation, and the ECO
stage's route rounds that the router left clean, each judged by sign-off's
routing check, ended with none. The
sign-off command inside `make signoff` stopped at once with SIGNOFF ERROR,
because it refuses `--release` beside `--record` (the release bars compare
the figures with the committed record); commit 8ea0f75 adds `make
signoff-release` for the release bars. The command was then run on the same
ECO database in the same clone with `--record` alone (`-j 10`). It ended in
`SIGNOFF FAIL dpd (not signed off): 24 passed; failed: slack, clocks,
electrical` after 49 min, and wrote its figures to `runs/signoff.csv`.
The release bars (`--release`) were not run, as nothing may be open there.

The three sign-off misses of `release_3`, each traced and fixed in
`route_q` (record `runs/route_q.rst`):

* Electrical, slew: 320.5 ps against 320 at SS, func and shift, on one
  pin, `u_clocks.u_apb_mux.u_mux/A1`, the `pclk` input of the APB clock
  mux. The tree hook put its three `pclk` repeaters on the mux's static
  select input (A2) instead, so `pclk` ran about 276 um unrepeated from its
  root buffer to the mux. Commit 0ac48f3 finds the input by the `pclk`
  net; on `release_3`'s placement the trial `grt_pclk` took the pin's slew
  at global route from 335.7 to 32.5 ps at SS; `route_q` passes
  electrical.
* Slack, hold: -6.1 ps at SS, -8.0 ps at TT, -9.2 ps at FF, the same in
  func and shift, on 3 endpoints, all the reset synchronizer's second stage
  `u_clocks.u_core_sync.sync_reset_n`, which the ECO stage's clock session
  moved behind a delay buffer (`eco_clock11820`, 27 ps at FF) while its
  first stage stayed on the leaf. The hold session did not list the
  endpoint: the later sessions time the clock nets that the clock session
  changed without their parasitics (STA-1651 on this register in the hold
  log), a weakness listed since `eco_p3`. Commit 085bec5 gives those nets
  placement parasitics; `route_q`'s hold session repaired the endpoint,
  and its hold passes (+3.3 ps at FF).
* Clocks, slew at TT: 65.3 ps against 60 on 14 of 8,888 clock pins, the
  worst `u_apb.prdata[6]`, on the `pclk` tree: the tree builder's branch
  buffer of those 14 registers stood 45 um from them. Commit 33eb832
  moves such a buffer among its registers; `route_q` reads 52.0 ps.

Every other check of the sign-off command passed, routing and DRC
included, and so did the clock report (insertion at SS 343.6 / 358.3 /
357.3 ps against 350 / 420 / 420, skew at most 57.8 ps, crossing pairs
34.8 ps at SS against 40), the SLVT share (9.7%), the floorplan and scan
targets, and the phase, scan shift and four-state simulations. The
hand-off views were built and each was read by its consumer tool, but
their boundary comparison failed on one interface: at SS in func, the
model's hold slack from `scan_in` to `clk_smp` registers is 116.2 ps
against 109.4 ps flat, 6.8 ps apart against the 5 ps allowed, because
the input port cells stood up to 59 um from their pins; commit dfe05ab
moves them, and in `route_q` every model is within 5 ps.

On the way the run confirmed what earlier partial runs had shown: the
placement target with the floorplan setup margin (clk_smp -20.8 ps, as in
the trial `place_m60`), and the route round after sign-off's routing check,
which took 8 misses after round 2 and 1 after round 3 to none after round
4. Figures come from the runs named in each row (run table
`runs/runs.csv`, records in `runs/`).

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
`sig-n3`). The last two were first routed in `route_p`, and `release_3`
carries them.

Closed:

* Specification, interface, verification plan and design review in `doc/`,
  with the clock trees, timing sign-off and power grid in the specification.
* Full RTL of every unit and all 8 macros, `TAPS` = 1.
* Bit-true model and twelve bench runs, all passing on the RTL with latency
  10 in both branches and 10,240 `clk_half` cycles per window; the bench
  also passes on the synthesized and the final netlist of `release_3`
  (`gatesim`).
* Coverage 97.75% of lines and 97.21% of branches, in CI (`make test`);
  mutants 93.3% of 30 and 100% of 20 in control logic (`release_3`'s
  sign-off run, same survivors as `sig-n3`).
* The reset matrix of the requirements in the bench (`core_reset`,
  `apb_reset`), and every outcome where requests meet on one address or
  resource stated in the interface description and checked by the bench,
  except the five that `doc/verification.rst` lists as unchecked. Two
  k-induction proofs (`make solver-proof`) show that a search or an
  accumulation always starts with the correlator's stage flags clear.
* Placement within 5% of every period at SS on the current RTL with the
  floorplan setup margin (commit e6f09b5): clk_smp -20.8 ps, clk_half
  +26.2 ps, clk_qtr +316.9 ps against -42, -83 and -167 ps, in the trial
  `place_m60` (record `runs/place_margin.rst`) and again in `release_3`.
* CI (`.ci/run`, `make -j2 ci`) on a clean clone with an empty HOME: exit 0
  in 1,084 s at commit 60cae7b, beside synthesis and placement of
  `release_3`, in 873 s at e4cd9d3, beside its ECO stage, and in 1,049 s
  at db67282 alone, 881 s at 0316dc6 beside `route_q`'s ECO stage, and
  1,108 s at b82d2b8 alone (the later commit changes only the README),
  against
  the 20-minute aim (773 s at 3db4c79, 814 s at 8410047 (692 s at b3bf674, 1,673 s at
  336f319). Synthesis sets the time: its technology
  mapping runs on one core for 6 to 11 minutes, and CI runs it in full
  because the floorplan check judges the synthesized netlist.
* Routed block without overflow or router violation from a clean checkout
  (`release_3`: 1 h 28 min of detailed route on 12 threads, 32.4 GB), and
  the ECO stage on it in four route rounds, the last three judged by
  sign-off's routing check, which found none after round 4. On `release_3`
  the sign-off command passed routing, DRC, LVS, IR, setup (slack passes
  every setup item) and every other check but electrical, hold and clock
  slew (above), and the clock report passed: insertion at SS 343.6 /
  358.3 / 357.3 ps against 350 / 420 / 420, skew at most 57.8 ps, crossing
  pairs 34.8 ps at SS against 40. SLVT share 9.7%; floorplan and scan
  targets; scan shift through all 16 chains.
* Phase, four-state and scan shift simulations, the floorplan and scan
  target check, the clock report and the SLVT share check, each seen to fail
  on a bad input.
* Hand-off views (`make views`): GDS, LEF abstract, Liberty models per
  mode and corner (with a second library of the earliest outputs),
  netlist, SPEF, stand-alone SDC per mode and corner, and the pin order.
  `make signoff` built them from `release_3`'s ECO database and read each
  with its consumer tool without an error. The boundary comparison with
  flat timing held every interface within 5 ps but one (above); on
  `eco_p3` all were within 5 ps (records `runs/handoff_views.rst`,
  `runs/eco_route_p.rst`, `runs/release_3.rst`). Integration notes in
  `doc/integration.rst`.

Open (`signoff/pending` is empty: none of these has yet resisted three
attempts):

* The three sign-off misses of `release_3` and their fixes have been run
  through `route_q` only, not yet through a clean-checkout `make signoff`:
  the slew on the `pclk` input of the APB clock mux (0ac48f3; electrical
  passes in `route_q`), the
  hold on the reset synchronizer's second stage behind an ECO clock buffer
  (085bec5; hold +3.3 ps at FF in `route_q`), and the clock slew at TT on the `u_apb.prdata` leaf
  of the `pclk` tree, whose buffer stood 45 um from its registers
  (33eb832; 52.0 ps at TT on the clock pins in `route_q`'s clock report,
  against 60).
* The views' boundary comparison (`scan_in` to `clk_smp` hold at SS in
  func, 6.8 ps between model and flat timing against 5 ps in `release_3`),
  traced to input port cells that stood up to 59 um from their pins
  (dfe05ab moves them): in `route_q` every model is within 5 ps
  (`scan_in` to `clk_smp` hold at SS in func 51.3 ps flat, 52.0 ps model).
* `pready` clears only on a `pclk` edge, so when `presetn` falls while it
  is high it stays high until the next edge; the interface description
  tells the master to ignore it in reset.
* The block is 90,286 cells in `route_q` against the plan's 50,000.
* Release 1.0 and the sign-off of the block: `release_3` ran `make
  signoff` from a clean checkout, but the sign-off command failed; the
  fixes passed in `route_q`, which is not a clean checkout. The release
  run above has not been run.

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
| bench on RTL and netlists | 12 runs pass | pass on RTL, synthesized and final netlist | `release_3` |
| coverage | 90% lines and branches | 97.75% and 97.21% | `release_3` (RTL 2d11bcc) |
| mutants | 85% of 30, 70% of 20 | 93.3% and 100% (two survivors, below) | `release_3` (RTL 2d11bcc) |
| dividers in a fixed phase, swap in each `clk_qtr` phase | pass | pass | `make phase` |
| no unknown control output after reset | pass | pass | `make xcheck` |
| starting utilization | 54% | 54.3%, outline fixed at 196.569 by 164.468 um (32,329.3 um², limit 32,400) | `place_e8_split`, commit 5e913b3; `route_p` |
| placed cells | about 50,000 | 86,790 placed, 90,286 after the ECO stage | `route_q` (`release_3`: 90,252) |
| clk_smp WNS at placement | at least -42 ps | -20.8 ps (`place_p` without the floorplan margin: -56.3 ps) | `release_3`, `place_m60` |
| clk_half WNS at placement | at least -83 ps | +26.2 ps (`place_p`: -35.4 ps) | `release_3`, `place_m60` |
| clk_qtr WNS at placement | at least -167 ps | +316.9 ps (`place_p`: +339.4 ps) | `release_3`, `place_m60` |
| SLVT share | at most 35% of cells | 9.7% (8,783 of 90,286) | `route_q` |
| setup, both modes, SS/TT/FF | no violation | met, +2.5 ps at SS | `route_q` (`release_3`: +3.2 ps) |
| hold, both modes, SS/TT/FF | no violation | met, +3.3 ps at FF | `route_q` (`release_3`: -9.2 ps at FF on the reset synchronizer) |
| insertion delay at SS | 350 / 420 / 420 ps | 344.4 / 355.5 / 360.3 ps (func) | clock report on `route_q` (`release_1`: 516.6 / 547.7 / 491.2) |
| skew within each clock | 80 ps | at most 58.7 ps | clock report on `route_q` |
| crossing latency match | 40 ps | 34.4 ps at SS, TT and FF | clock report on `route_q` (52.5 ps at SS before the ECO stage) |
| routing | no overflow, no violation | 0 and 0 from the router; sign-off's routing check passes (the ECO stage's corner spacing misses routed again between rounds) | `route_q`, `release_3` |
| static IR drop at SS | at most 3% per rail | 2.54% on the worst rail | `route_q` (`release_1`: 10.18% and 7.90%) |
| power on the bench workload | figure | 65.6 mW (estimate, 46.1 mW in the macros) | `route_q` |
| DRC, LVS | clean | DRC clean in the judged rules on 68 of 340 windows (112,172 markers in 17 rules that stock blocks break too, not judged), LVS pass | `route_q` |
| sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS, 28 checks pass, 6 not applicable (trial, not a clean checkout) | `route_q` (`release_3`: SIGNOFF FAIL, 24 passed) |

Figures through a macro rest on its typical-only view and are estimates. The
clock report used the parasitics of the flow's final report.

The DRC figure covers a sample of the block, not all of it. In `release_3`,
as in `eco_p3`, `route_p` and `release_1`, the sign-off command's drc check held the final GDS to the database over the
whole die (no wire or cell missing) and then ran the flow's KLayout deck for
ASAP7, 258 rules, on 68 of the die's 340 windows. The windows are the die cut
20 by 17 (about 9.8 by 9.7 um, each read with a 0.6 um margin), and the
command draws one fifth of them, scattered over the die (its `--seed` option
draws another set). Of the 258 rules, 48 are rules that stock ASAP7 blocks
break too, which the command counts but does not judge: the cell-level rules
of the kit's cells, spacing rules of M4 to M7 and spacing, width and
enclosure rules of M8 and M9 that the technology LEF does not give the
router, and the via array rules under the supply straps. In `release_3` the
112,220 markers fall in 17 of them (112,204 in 18 in `eco_p3`, 112,196 in `route_p`) (31,090 in 20 in `release_1`; the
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
