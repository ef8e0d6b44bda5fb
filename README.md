# Arklow-MDET

Arklow-MDET is the MMSE-IRC detector of an uplink baseband SoC. For every
resource block it inverts the regularized Gram matrix of a whitened 16x4 channel
estimate, forms a 4x16 filter, and equalizes the block's twelve subcarriers with a
filter interpolated between this block's anchor and the next. Each subcarrier
leaves as one 192-bit beat of four I/Q symbols and four SINRs. The block is flat
(top module `arklow_mdet`) in ASAP7 with ten register-file macros, for 1.0625 GHz
(941 ps) at SS, 0.63 V, 100 C, and is built with `LANES` = 2.

<img src="runs/2026-12-24-twelfth-signoff-routed.png" alt="Routed layout" width="360">

The routed block of the twelfth sign-off run: register files at the north and south
edges, the monitor keep-out in the middle region.

The specification is `doc/spec.rst`, the ports, registers and resets are in
`doc/interface.rst`, the notes for the top level are `doc/integration.rst`, the
review of the plan is `doc/design_review.rst`, and the release notes are
`doc/release_notes.rst`. The history of the work is in `runs/history.rst` and the
run records in `runs/`.

## Status

The present database of `main` is the twelfth sign-off run's
(`runs/2026-12-24-twelfth-signoff.rst`). `make -j3 views THREADS=12` built it at
`c64b957` from an empty build folder, its views were committed in `78bf5e1`, and
`make -j3 signoff THREADS=12` at `7329987`, a clean checkout, on the same build
folder gave **SIGNOFF PASS** (29 checks, the `lock` check among them), with every
project check passing. `signoff/pending` is empty, so the block is signed off at
its targets with the latencies unchanged. The database was not built
by one `make signoff` from an empty build folder, and `signoff run --release` was
not run on it, so it is not a release.

Release 1.1 is commit `eb2cbf6`, tagged `v1.1` (`runs/release-1.1.rst`), and
release 1.0 is `636d2e6`, tagged `v1.0` (`runs/release-1.0.rst`). Each was built
by one `make -j3 signoff THREADS=12` from an empty build folder and gave SIGNOFF
PASS in that run and in `signoff run --release`. Both releases were built with the
stage-balance check failing, and in both `make signoff` exited with success
whatever the project's own checks gave. Since release 1.1 the RTL changed in
`4d78c35`, `cd28dac` and `d072b99`, with the latencies unchanged, and `make
signoff` fails when an own check or sign-off fails. No script or patch of an
earlier ECO or metal change stands outside the flow: the ECO is a stage of the
flow, run in every build.

CI (`.ci/run`) passed from a clean clone with an empty HOME on `245ed11`, which
lands the twelfth run, in 14 minutes, and on `b0daaec`, which adds the spread at
TT, in 12 minutes.

## Targets and results

Figures are from the twelfth sign-off run, whose sign-off ran at commit `7329987`
(`runs/2026-12-24-twelfth-signoff.rst`), with release 1.1's in parentheses where
they differ, except the four-lane figures, which come from `LANES=4 sh tb/run.sh
workload` (`runs/2026-12-21-lanes-at-plan.rst`).

| Target | Specification | Measured |
|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C | setup +4.7 ps at SS, +244.8 at TT, +339.5 at FF in `func`; +423.6 ps in `shift` (1.1: +6.8 at SS) |
| Hold | met at SS, TT and FF in both modes | +7.5 ps at FF, +13.7 at TT, +24.0 at SS (1.1: +6.0, +13.4, +20.3) |
| Port registers | within 47.05 ps of the mean clock arrival | 32.6 ps at SS, 29.3 at TT, 26.9 at FF, at `m_axis_eq_tdata[8]`; the 303 of `func` lie from -17.4 to +32.6 ps of the mean at SS, -14.0 to +29.3 at TT and -12.5 to +26.9 at FF (1.1: 21.6, 18.3, 17.4) |
| Throughput | 64/`LANES` cycles a subcarrier | 32 cycles at `LANES` = 2 (33.2 M subcarriers a second); 16 at 4 |
| Anchor latency | at most 640 cycles at plan | 250 cycles at 2 and at 4 lanes |
| Output latency | fixed, at most 928 cycles at plan | 1,792 cycles at 2 lanes, 896 at 4, every beat at its offset |
| Size | about 52,000 placed cells | 125,948 synthesized, 135,462 placed (`runs/2026-12-21-size-by-unit.rst` gives the causes; the specification has the table by unit) |
| Outline | fixed at RTL freeze | die 233.685 x 155.790 um (36,406 um2), 61.2% routed utilization |
| Vt mix | SLVT at most 35% of cells | 0.7% |
| Power | at TT on the workload | 48.4 mW, 19.1 mW of it in the register files (the specification's figures) |
| IR drop | within 3% a rail | 1.53% on VDD, 2.28% on VSS |
| Routing, DRC, LVS | clean | 0 router violations, 721,960 um; DRC and LVS pass |
| Mutants, coverage | 85% of 30 and 70% of 20 in control, 90% of lines and branches | 27 of 30, 20 of 20 in control; 99.9% lines, 99.4% branches |
| Stage balance | 75% to 100% of 913 ps a stage | 26 stages inside the window, `gj_recip_s3` at 840 ps (1.1: **miss**, `gj_recip_s3` at 491 ps) |
| Register fanout | at most 32 loads | 31 |
| Scan | every chain flushes | 9 chains pass, with 50 ps of clock-to-output delay on the simulated scan flops |
| Liberty views | port timing as the netlist | late and early views within 6.00 ps of the netlist in setup, hold and insertion |

## Open

* The present database is not a release: it was not built by one `make signoff`
  from an empty build folder, and `signoff run --release` was not run on it.
* Setup at SS has 4.7 ps of margin after the ECO swapped 52 cells to SLVT (it
  read -6.1 ps after detailed routing). The worst path runs from the Gram unit's
  `gram_offd` into the array's entry load.
* Hold at FF has 7.5 ps of margin, 0.5 ps short of the 8 ps that the ECO aims at
  for a top that times the block flat, which reads hold inside a block 4 to 6 ps
  worse than the block alone. Flat timing of a top on this database was not run.
  The tree placed 3,939 hold buffers in `func`, against 3,811 in the eleventh run
  and 4,948 in the tenth; the cause of the spread was not read.
* The scan flush simulates the kit's cell models, which have no delays, with 50 ps
  of clock-to-output delay added to the scan flops. Without it a clock edge ripples
  down the tree in zero time, and on this netlist chain 7 lost a stage in
  simulation (136 of 256 bits wrong), though it matches the stitching listing flop
  for flop and sign-off passes its hold. The flush therefore tests the chains'
  links and order, not their timing, and the link that raced was not singled out.
* The ECO's detailed route can stop with DRT-1231 on a net that no edit touched;
  it stopped once in this run and routed in its second try, and the ECO took 56
  minutes. The ECO also takes the wires off one pin's net found so in an earlier
  run, before every route; whether this layout needs that was not tried.
* Register fanout is met only with the copies of `cd28dac`. Every module's ABC
  mapping moves with any change to the design's elaboration, and the ninth run's
  netlist loaded two registers with 38 and 33 loads from the same array RTL. The
  largest register fanout is 31, so a later RTL change can push a register over
  again; the check after synthesis and placement shows it.
* The testbench's write sweep of `reset_answer` cannot see a write that was never
  made but answered with status 1, because the core reset returns `CTRL` to its
  reset value. The read sweep has no such gap.
* The request words that the ring node hands to the core are cleared by a ring
  reset one ring edge after the request toggles. At the nominal clocks the core
  has made the access by then, so the words never change while the core samples
  them, but at a core period above 2.67 ns (a third of the ring period) they could.
  The *Arklow-MDET interface* (Register ring) states that this rule needs the
  nominal periods.
* The reciprocal's last stage uses most of its period with a ripple-carry add. It
  read 829 to 913 ps at placement in six builds of the same chain and 840 to 850 ps
  after routing, so a build can put it near the top of the window.
* The ECO's own log reads a worst setup slack near -1,000 ps after its hold swaps
  (-1,033.22 ps in the twelfth run). `tests/eco_slack/run.sh` on the twelfth run's
  database found, in the same session, a worst `core_clk` path of +4.67 ps, and
  +4.67 ps again once the parasitics were read anew, as on the eighth run's: the
  figure is `report_worst_slack`'s kept value after `swapMaster`, not a path. No
  edit reads it.
* The Liberty views fold each port's internal path into one figure that no derate
  at the top reaches, so with the block's 5% derates the inputs' setup and hold
  read up to 39 ps optimistic. `doc/integration.rst` tells the top to time port
  paths within 40 ps of their limits flat.
* The monitor keep-out is open in the abstract on M1 to M4, but no routing tracks
  lead to it.
* Three mutants survive sign-off's check (`runs/2026-12-21-mutant-survivors.rst`):
  the seed-table label (proved equivalent by `make seed-label`), the array's clock
  gate test enable (caught by the unit bench and the scan flush, which the check
  does not count), and bit 14 of the anchor-latency maximum, which no input reaches.
* An absent layer reports a SINR of `2**(e-8) - 1` rather than 0 when the Gram
  exponent `e` is 9 or more: 1.0 at `e` = 9, 3.0 at `e` = 10 and 7.0 at `e` = 11.
  The normalized identity then rounds below the pivot floor of one mantissa LSB.
  For example, three layers at -2048-2048j on every antenna with the fourth absent
  give `e` = 11 and a SINR of 7.0 (1792 in Q8.8) on the absent layer.
* The register files' power and timing are the specification's figures and the
  kit's typical view, so power, IR drop and paths through them are estimates.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci THREADS=8

It runs the model's tests, the four-state reset simulation, the seed-label proof,
the unit bench of the Gauss-Jordan array, the bad inputs of the `make signoff`
gate (`make signoff-gate-bad`), `signoff run --only
lock,design,bench,coverage,mutants`, the flow through a CI placement with
`signoff run --early` on it, and the floorplan check, each check with its bad
input. It takes about 20 minutes.

    make -j3 signoff THREADS=12

rebuilds the block from a clean checkout to GDS and the hand-off views, runs the
project's own checks (scan flush, stage balance, register fanout, Vt mix, routed
floorplan, reset simulation, the Liberty views against the netlist), and then
`signoff run signoff/arklow_mdet.toml --record`, even when a check has failed. It
fails when an own check or sign-off fails. It takes two and a half to four
hours, depending on the machine (the seventh run's stages added up to about two and
a half), and 40 GB of memory, most of both in detailed routing. `make views` copies the
hand-off views into `views/` with their manifest, to be committed whenever the
database changes, since sign-off's `rebuilt` check holds them to the build's.
`LANES=4 sh tb/run.sh workload` runs the testbench at four lanes on the RTL.

Tools needed: the `signoff` command (the project's sign-off, which no script here
replaces), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog, GNU make, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every output and is never
committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, and `rtl/models/` with the register files' simulation models |
| `model/` | the bit-exact Python model, its tests and the case generator |
| `tb/`, `tests/` | the top-level testbench, generated cases, unit benches, the reset simulation, the seed-label proof, the scan flush, the views comparison and the probe of the ECO's in-session slack |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | the Tcl flow: `flow/lib/` shared procedures, `flow/arklow_mdet/` the block's stages |
| `scripts/` | the project's own checks and report scripts |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | the committed hand-off views and their manifest |
| `runs/` | the run table (`runs/index.rst`), run records and the project history |
