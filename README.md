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

The picture shows the run `eco_leaf_2` (ECO database `flow-eco`),
drawn by `make picture` from its final DEF. Macros are outlined and named,
standard cells are shaded by unit, and the signal wires on M5 to M7 and the
M9 supply straps are drawn faint. Synthesis flattens the design, so only
registers keep their unit's name. Every other cell takes the unit of most of
the cells that it feeds, or of its neighbours where it feeds no cell with a
unit. The scan enable tree and the hold buffers on the scan chains form a
group of their own, and 51 cells are left without a unit.

## Status

**The current RTL, with the mended learning-loop sequencer of commit
8d56a5f, is signed off in run `eco_leaf_2`.** The run (record
`runs/eco_leaf_2.rst`) was `make signoff FLOW_CORES=12 ECO_CORES=14
SIGNOFF_CORES=12` at commit d87eb86 in the clone of run `release_5`, whose
flow stages had been built there from an empty build folder at commit
8d56a5f (record `runs/release_5.rst`). The flow stages found their inputs
unchanged by their content stamps, so the run started at the ECO stage. It
took 1 h 53 min and ended in

    SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compared the limits and passed, the pending list was
empty, and every own check passed (hand-off views, clock report, SLVT
share, floorplan and scan targets, phase, scan shift and four-state
simulations). The figures in the targets table below and in the
integration notes come from `eco_leaf_2` unless another run is named,
and the run's record `runs/signoff.csv` is committed.

`release_5` is the same layout up to the ECO stage, and it failed slack
and clocks on one leaf clock net, `clknet_leaf_45_clk_smp_regs`, which
the ECO route rounds had laid anew: 12 clock pins read 88.7 ps of slew at
TT against 60, and hold into them missed by 11.9 ps at FF. The ECO stage
of d87eb86 now times the routed database at TT on sign-off's own
parasitics after the route rounds and splits such a leaf onto a second
buffer, whose nets get route rounds of their own. In `eco_leaf_2` the
worst clock pin reads 52.0 ps and hold is met, +2.3 ps at FF. The
commits between 8d56a5f and d87eb86 add the bench scenarios, the model,
documents and records, and leave every file that the flow and the ECO
stage read as it was (209adbf changed the ECO stage and 7317b9d took the
change out again).

**Release 1.1 is commit a7a1472, the mended RTL, signed off with the
release bars.** The release run `release_6` (record
`runs/release_6.rst`) ran `make signoff FLOW_CORES=12 ECO_CORES=14
SIGNOFF_CORES=12 SIGNOFF_RUN_FLAGS=--release` once in a fresh clone of
commit d87eb86 beside the specification's limits, with an empty build
folder, in 3 h 53 min (33.0 GB peak), exit 0. The clone was fast-forwarded
to a7a1472 during the run, and the commits in between change no file that
the flow, the ECO stage or the sign-off configuration reads. The sign-off
command ended in

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the lock compared and the record check passing against the record
of `eco_leaf_2`, and every own check passed. Its placement, tree, global
route, detailed route and final databases are identical to `release_5`'s,
its ECO database and DEF to `eco_leaf_2`'s, and every figure of the
sign-off report but a simulation's run time equals `eco_leaf_2`'s, as do
the own checks' reports, so the figures below serve for both.

**Release 1.0 is commit 1405b5c, and the block is signed off on it, with
the sequencer before the mend.** The
release run `release_4` (record `runs/release_4.rst`) ran `make signoff
FLOW_CORES=12 ECO_CORES=14 SIGNOFF_CORES=12 SIGNOFF_RUN_FLAGS=--release`
once in a fresh clone of commit 1405b5c with an empty build folder:
synthesis to GDS, the ECO stage, the hand-off views with their reading and
boundary comparison, the sign-off command with the release bars and every
own check, in 5 h 32 min (32.5 GB peak), exit 0. The sign-off command ended
in

    SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and every own check passed: the hand-off views (each read by its consumer
tool, every model within 5 ps of flat timing), the clock report
(insertion, skew, crossing pairs), the SLVT share, the floorplan and scan
targets, and the phase, scan shift and four-state simulations. The lock
check was not applicable there: the clone stood where no copy of the
specification's limits stands beside the checkout, and the command compared
nothing. The limits in `signoff/` are unchanged since 1405b5c, and `signoff
run signoff/dpd.toml --only lock` in a checkout beside them passed. The
sign-off pending list was empty. Between 1405b5c and the sequencer mend,
commits added the trial integration (`integration/`, `mk/integration.mk`),
the ECO route script `eco/margin_route.tcl`, and documents and records.

The release bars compare the run's figures with the committed record,
`runs/signoff.csv`, which the trial `route_q` wrote (`--record`). The
release run rebuilt `route_q`'s layout exactly: its placement database has
the checksum of `release_3`'s, its tree, global route and detailed route
databases those of `route_q`, and every figure of its sign-off report and
own checks equals `route_q`'s (record `runs/release_4.rst`). Its figures
in the targets table below are therefore also `route_q`'s, and the picture
above is drawn from the release run.

How the block came there: the clean-checkout run `release_3` (commit
60cae7b, record `runs/release_3.rst`) ended in SIGNOFF FAIL with three
misses, each traced on its databases and fixed at its cause, and the trial
`route_q` (record `runs/route_q.rst`) carried the fixes to SIGNOFF PASS on
`release_3`'s placement:

* Electrical, slew 320.5 ps against 320 at SS on the `pclk` input of the
  APB clock mux: the tree hook put the `pclk` repeaters on the mux's
  static select. Commit 0ac48f3 finds the input by the `pclk` net.
* Hold -9.2 ps at FF on the reset synchronizer's second stage, which the
  ECO stage's clock session moved behind a delay buffer: the later
  sessions timed the clock nets that the clock session changed without
  their parasitics. Commit 085bec5 gives those nets placement parasitics.
* Clock slew 65.3 ps against 60 at TT on 14 `u_apb.prdata` clock pins,
  whose leaf buffer stood 45 um from them. Commit 33eb832 moves such a
  buffer among its registers.
* The views' boundary comparison, 6.8 ps between model and flat timing on
  `scan_in` to `clk_smp` hold against 5 ps, from input port cells that
  stood up to 59 um from their pins. Commit dfe05ab moves them.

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
carries them. After release 1.0 the learning-loop sequencer changed once,
for two faults that register sequences showed and the bench now checks
(5a7fb12 and 8d56a5f, record `runs/sequencer_hold.rst`). The hold after a
swap kept `STATUS.BUSY` high with the loop stopped, so software was locked
out while transmit was idle, and the loop could build the page that a
pending software swap was about to activate.

Closed:

* Specification, interface, verification plan and design review in `doc/`,
  with the clock trees, timing sign-off and power grid in the specification.
* Full RTL of every unit and all 8 macros, `TAPS` = 1.
* Bit-true model and twelve bench runs, all passing on the RTL with latency
  10 in both branches and 10,240 `clk_half` cycles per window. The `build`
  run checks the sequencer's hold and its wait for a pending swap.
* Coverage 98.46% of lines and 97.92% of branches, and mutants 90.0% of 30
  and 100% of 20 in control logic, in CI (`make test` at commit 5fd1e2e;
  three survivors, below).
* The reset matrix of the requirements in the bench (`core_reset`,
  `apb_reset`), and every outcome where requests meet on one address or
  resource stated in the interface description and checked by the bench,
  except the seven that `doc/verification.rst` lists as not checked by the
  bench. Two
  k-induction proofs (`make solver-proof`) show that a search or an
  accumulation always starts with the correlator's stage flags clear, and
  that the loop never builds a table while a swap is pending.
* Placement within 5% of every period at SS with the floorplan setup
  margin (commit e6f09b5): clk_smp -10.7 ps, clk_half +38.9 ps, clk_qtr
  +339.6 ps against -42, -83 and -167 ps in `release_5`. The RTL before the
  sequencer mend gave -20.8, +26.2 and +316.9 ps in the trial `place_m60`
  (record `runs/place_margin.rst`) and in `release_3` and `release_4`,
  whose placement databases are identical.
* CI (`.ci/run`, `make -j2 ci`) on a clean clone with an empty HOME,
  against the 20-minute aim: exit 0 in 705 s at commit 269931a alone (the
  later commit changes only the README). Earlier: 696 s at da844dd beside
  a layout run on 12 threads, 644 s at 52ec6b5 alone, 565 s at 10a9d37 and
  542 s at 63988ba beside `release_5`'s runs, 1,150 s at af5c6ec beside a
  four-thread ECO trial, 1,059 s at 52df0b3 alone, 1,108 s at b82d2b8
  alone, 881 s at 0316dc6 beside `route_q`'s ECO stage, 1,049 s at
  db67282 alone, 873 s at e4cd9d3 and 1,084 s at 60cae7b beside
  `release_3`, and 1,673 s at 336f319 before the aim was met. Synthesis
  sets the time: its technology mapping runs on one core for 6 to 11
  minutes, and CI runs it in full because the floorplan check judges the
  synthesized netlist.
* For the mended RTL: SIGNOFF PASS of `dpd` in func and shift at SS, TT
  and FF (`eco_leaf_2`, above): the ECO stage in four route rounds, the
  last three judged by sign-off's routing check (8 misses after round 2,
  none after rounds 3 and 4), clock pin slew at most 52.0 ps at TT, setup
  +4.3 ps at SS, hold +2.3 ps at FF. The clock report passed: insertion at
  SS 330.4 / 329.7 / 350.6 ps, skew at most 57.1 ps, crossing pairs 38.5
  ps at SS. SLVT share 9.1%; floorplan and scan targets; scan shift
  through all 16 chains.
* For release 1.0, with the sequencer before the mend: SIGNOFF PASS of
  `dpd` in func and shift at SS, TT and FF from one clean-checkout `make
  signoff` (`release_4`, commit 1405b5c, above):
  no overflow and no router violation (detailed route 1 h 21 min on 12
  threads, 32.5 GB), the ECO stage in four route rounds, the last
  three judged by sign-off's routing check, which found none after round
  4, and every check of the sign-off command passing or not applicable.
  The clock report passed: insertion at SS 344.4 / 355.5 / 360.3 ps
  against 350 / 420 / 420, skew at most 58.7 ps, crossing pairs 34.4 ps
  at SS against 40. SLVT share 9.7%; floorplan and scan targets; scan
  shift through all 16 chains.
* Phase, four-state and scan shift simulations, the floorplan and scan
  target check, the clock report and the SLVT share check, each seen to fail
  on a bad input.
* Hand-off views (`make views`): GDS, LEF abstract, Liberty models per
  mode and corner (with a second library of the earliest outputs),
  netlist, SPEF, stand-alone SDC per mode and corner, and the pin order.
  `make signoff` built them from `eco_leaf_2`'s ECO database and read each
  with its consumer tool without an error, and the boundary comparison
  held every model within 5 ps of flat timing in both modes at SS, TT and
  FF (worst 2.8 ps; `release_4`: within 5 ps as well; records
  `runs/handoff_views.rst`, `runs/eco_leaf_2.rst`). Integration notes in
  `doc/integration.rst`.
* Trial integration (`make integration-trial`, records
  `runs/integration_trial.rst` and `runs/integration_trial_2.rst`, runs
  `integration_trial` on the views of `release_4`, 45 min 35 s on 4
  threads, and `integration_trial_2` on those of `eco_leaf_2`, 26 min 12
  s): a
  top level with the block as a
  hard macro, the neighbours' port registers of every interface and a top
  clock tree balanced to the published port-register arrival, placed and
  routed by the flow and timed flat, with the block's models and the
  block alone, one corner a session. The block alone equals sign-off's
  figures within 0.02 ps (0.32 ps on func setup at FF in
  `integration_trial_2`). Inside the block flat timing reads hold and
  setup as alone in both modes at SS, TT and FF (worst hold at FF flat and
  alone +3.3 ps on `release_4`'s views and +2.3 ps on `eco_leaf_2`'s; no
  endpoint of the 300 worst lower flat), with common-path
  pessimism removal on and both halves of each boundary net joined. The
  comparison fails on a missing, empty or unreadable report
  (`make integration-trial-selftest`).

Open in the sign-off: nothing. `signoff/pending` is empty.

Open, outside the sign-off:

* `pready` clears only on a `pclk` edge, so when `presetn` falls while it
  is high it stays high until the next edge; the interface description
  tells the master to ignore it in reset.
* A software swap that is still pending when the loop is enabled holds the
  loop's build in `STATE` 6 until it lands, and software cannot withdraw it
  while the loop runs. A stop in `STATE` 6 leaves averaged weights that no
  table holds yet. Both follow the specification and were found by reading
  (record `runs/sequencer_hold.rst`).
* The block is 90,465 cells in `eco_leaf_2` (90,286 in `release_4`)
  against the plan's 50,000.
* The margins are thin: setup +4.3 ps at SS and hold +2.3 ps at FF in
  `eco_leaf_2`, and +2.5 ps and +3.3 ps in `release_4`, worst over both
  modes. In the trial top level on the views of either run, hold and
  setup inside the block read flat as alone in both modes at SS, TT and
  FF (above).
* The hand-off models were written with a `BUFx2_ASAP7_75t_R` slew on the
  clock pins (25 ps at SS). Against the trial's sharper top tree (12 ps)
  they read the output ports' hold too high, by up to 12.9 ps at SS and
  7.8 ps at FF on `eco_leaf_2`'s views (`integration_trial_2`; 9 and 4 ps
  on `release_4`'s). There the DAC outputs read -8.2 ps of hold flat at SS
  in the trial top, which its own repair left. The integration notes tell
  the top level to keep 13 ps on the outputs or time them flat; the views
  are not yet rebuilt for it.
* The LEF abstract leaves 48 nm round each pin, and OpenROAD's pin access
  at the trial top stopped on it (`DRT-0073` on `u_dpd/clk_smp`); the top
  read a copy with 96 nm. The abstract is unchanged.
* In the ECO stage, sign-off's routing check names misses after the first
  clean route round (9 and then 2 in `route_q` and `release_4`, 8 in
  `release_5` and `eco_leaf_2`), which cost more rounds and checks. The cause is traced (the
  held copy of the wiring lacks the wires' patches) and fixed in
  `eco/margin_route.tcl`, which no stage runs. It was run at commit
  dcfdf90 on the first-round input of `release_4`'s ECO stage (release
  1.0, commit 1405b5c), and its first clean round passed sign-off's routing
  check (record `runs/eco_margin_route.rst`). The ECO stage keeps its own
  route.
* The hold-margin ECO on release 1.0's database, and a release from it,
  were not carried out: the trial integration gives a flat allowance of
  0 ps in every mode and corner, so there is no margin for such an ECO to
  add (*Predistorter specification*, section *Timing sign-off*).
* The `clk_qtr` root net `clk_qtr_root9530` runs about 150 um from its
  repeater at the east edge (`clkroot_clk_qtr9541`, x = 191.9 um) to the
  tree's first buffer and the solver's clock gate in the west. The gate's
  `CLK` pin reads 153 ps of slew at TT in an OpenROAD session on
  sign-off's parasitics of `eco_leaf_2`, where register clock pins read
  52.0 ps at most. Sign-off's clocks check judges register clock pins and
  its electrical check the 320 ps limit, which the pin meets, and the
  `clk_qtr` insertion meets its limit (350.6 ps at SS against 420). The
  ECO stage's leaf split leaves this net alone (two loads), and no repeater
  was added.
* The leaf clock nets lie mostly on M2 and M3 (91.0% of their wire in
  `eco_leaf_2`, 78.5% in `release_4`),
  although the global route asks for M4 to M7 on clock nets
  (*Predistorter integration notes*, section *Routing layers and
  keep-outs*).

Surviving mutants (`make test` at commit 5fd1e2e, whose mutants check reads "27 of 30 caught (0 others proved equivalent, 1 set aside)"):

* `dpd_solver.sv:347`, `!delay_valid` stuck at 0 in the accumulation
  state's test for a new search. The state never holds an invalid delay,
  which `make solver-proof` proves by k-induction (`acc_delay_valid`), so
  the term is redundant and no bench run can catch the mutant. The mutants
  check proved it equivalent in `sig-n3` (line 356 then) and did not prove
  it this time.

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

A bench check added to
the `muted` run (`SEARCH_PEAK` with branch A silent) catches
`dpd_correlator_search.sv:29`.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| transmit in to DAC out, both branches | at most 12 cycles, equal | 10 and 10 | bench, `+test=workload` |
| window accumulation | at most 22,528 `clk_half` cycles | 10,240 | bench, `+test=workload` |
| bench on RTL and netlists | 12 runs pass | pass on RTL, synthesized and final netlist | `eco_leaf_2` (`release_4` on the RTL before the mend) |
| coverage | 90% lines and branches | 98.46% and 97.92% | `eco_leaf_2`, `make test` at 5fd1e2e (`release_4`: 97.75% and 97.21%) |
| mutants | 85% of 30, 70% of 20 | 90.0% and 100% (three survivors, above) | `eco_leaf_2`, `make test` at 5fd1e2e (`release_4`: 93.3% and 100%) |
| dividers in a fixed phase, swap in each `clk_qtr` phase | pass | pass | `make phase`, `eco_leaf_2` |
| no unknown control output after reset | pass | pass | `make xcheck`, `eco_leaf_2` |
| starting utilization | 54% | 54.3%, outline fixed at 196.569 by 164.468 um (32,329.3 um², limit 32,400) | `place_e8_split`, commit 5e913b3; `route_p`, `release_5`, `eco_leaf_2` |
| placed cells | about 50,000 | 87,124 placed, 90,465 after the ECO stage | placement of `release_5`, ECO stage of `eco_leaf_2` (`release_4`: 86,790 and 90,286) |
| clk_smp WNS at placement | at least -42 ps | -10.7 ps (`place_p` without the floorplan margin: -56.3 ps) | `release_5`, whose placement `eco_leaf_2` carries (`release_4`: -20.8 ps) |
| clk_half WNS at placement | at least -83 ps | +38.9 ps (`place_p`: -35.4 ps) | `release_5` (`release_4`: +26.2 ps) |
| clk_qtr WNS at placement | at least -167 ps | +339.6 ps (`place_p`: +339.4 ps) | `release_5` (`release_4`: +316.9 ps) |
| SLVT share | at most 35% of cells | 9.1% (8,190 of 90,465) | `eco_leaf_2` (`release_4`: 9.7%) |
| setup, both modes, SS/TT/FF | no violation | met, +4.3 ps at SS | `eco_leaf_2` (`release_4`: +2.5 ps) |
| hold, both modes, SS/TT/FF | no violation | met, +2.3 ps at FF, +9.9 ps at TT, +22.3 ps at SS (func) | `eco_leaf_2` (`release_5`: -11.9 ps at FF behind one slow leaf; `release_4`: +3.3 ps at FF) |
| clock pin slew at TT | at most 60 ps (sign-off) | 52.0 ps | `eco_leaf_2` (`release_5`: 88.7 ps on 12 pins of one leaf that the ECO stage routed again; `release_4`: 52.0 ps) |
| insertion delay at SS | 350 / 420 / 420 ps | 330.4 / 329.7 / 350.6 ps (func) | clock report on `eco_leaf_2` (`release_4`: 344.4 / 355.5 / 360.3; `release_1`: 516.6 / 547.7 / 491.2) |
| skew within each clock | 80 ps | at most 57.1 ps | clock report on `eco_leaf_2` (`release_4`: 58.7 ps) |
| crossing latency match | 40 ps | 38.5 / 35.1 / 32.8 ps at SS / TT / FF | clock report on `eco_leaf_2` (52.6 ps at SS before the ECO stage; `release_4`: 34.4 ps) |
| routing | no overflow, no violation | 0 and 0 from the router; sign-off's routing check passes (the ECO stage's corner spacing misses routed again between rounds) | `eco_leaf_2`, `release_4` |
| static IR drop at SS | at most 3% per rail | 2.53% on the worst rail | `eco_leaf_2` (`release_4`: 2.54%; `release_1`: 10.18% and 7.90%) |
| power on the bench workload | figure | 65.5 mW (estimate, 46.1 mW in the macros) | `eco_leaf_2` (`release_4`: 65.6 mW) |
| DRC, LVS | clean | DRC clean in the judged rules on 68 of 340 windows (113,395 markers in 19 rules that stock blocks break too, not judged), LVS pass | `eco_leaf_2` (`release_4`: 112,172 markers in 17 rules) |
| sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS, 28 checks pass; with the release bars 29 | `eco_leaf_2`, commit d87eb86 on the flow stages of commit 8d56a5f; `release_6` (release 1.1, commit a7a1472, clean checkout) (`release_4`, commit 1405b5c, RTL before the mend: SIGNOFF PASS with the release bars, 28 checks pass) |

Figures through a macro rest on its typical-only view and are estimates. The
clock report used the parasitics of the flow's final report.

The DRC figure covers a sample of the block, not all of it. In `eco_leaf_2`,
as in `release_5`, `release_4`, `release_3`, `eco_p3`, `route_p` and `release_1`, the
sign-off command's drc check held the final GDS to the database over the
whole die (no wire or cell missing) and then ran the flow's KLayout deck for
ASAP7, 258 rules, on 68 of the die's 340 windows. The windows are the die cut
20 by 17 (about 9.8 by 9.7 um, each read with a 0.6 um margin), and the
command draws one fifth of them, scattered over the die (its `--seed` option
draws another set). Of the 258 rules, 48 are rules that stock ASAP7 blocks
break too, which the command counts but does not judge: the cell-level rules
of the kit's cells, spacing rules of M4 to M7 and spacing, width and
enclosure rules of M8 and M9 that the technology LEF does not give the
router, and the via array rules under the supply straps. In `eco_leaf_2`, as
in `release_5`, the 113,395 markers fall in 19 of them (112,172 in 17 in `release_4`, 112,220
in `release_3`, 112,204 in 18 in `eco_p3`, 112,196 in `route_p`, and
31,090 in 20 in `release_1`, before the denser M7 and M5 straps of the new
grid added via array markers). The other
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
| `make eco FLOW_NAME=NAME` | ECO stage on a routed flow folder, into `build/NAME-eco`, one corner a session with sign-off's SPEF: crossing latencies, slow nets and setup at SS, hold at FF, shift-mode hold at SS and FF, then a detailed route of the changed nets only, in up to five rounds, each round the router leaves clean judged by sign-off's routing check and the nets of its misses routed again in the next; it stops if the last round leaves a router violation. After the rounds, a session at TT on sign-off's parasitics of the routed database splits each leaf clock net with a register clock pin over 57 ps onto a second buffer, and the split nets get rounds of their own (records `runs/eco_stage.rst`, `runs/eco_route_p.rst`, `runs/clock_crossing.rst`, `runs/eco_leaf_2.rst`) |
| `make clock-report`, `make slvt-share` | clock report and SLVT share on a layout, each with a `-selftest` target |
| `make views FLOW_NAME=NAME` | hand-off views (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC for both modes, pin order) into `build/NAME/views/`; `make views-check` reads each with its consumer tool (record `runs/handoff_views.rst`) |
| `make integration-trial` | the trial top level around the views in `INTEGRATION_VIEWS` (default `build/flow-eco/views`), placed and routed into `build/integration`, timed flat, with the models and the block alone at SS, TT and FF in both modes, compared by class into `build/integration/comparison.rst`; `make integration-trial-selftest` must fail on broken reports (record `runs/integration_trial.rst`) |
| `make picture FLOW_NAME=NAME` | the layout picture (macros named, cells shaded by unit) |
| `make signoff` | rebuilds the layout, runs the ECO stage, then `make signoff-checks`: the hand-off views of the ECO database with their reading and boundary comparison, the sign-off command on it (`-j 10 --record`, which writes `runs/signoff.csv`) and every own check, side by side, ending with their verdicts |
| `make signoff-release` | the release bars (`signoff run signoff/dpd.toml --release`) on the ECO database of the flow folder, into `build/NAME-eco-release`; they compare the figures with the committed `runs/signoff.csv`, so the record of that database is committed first (the command refuses `--release` beside `--record`) |
