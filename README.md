# Arklow-MDET

Arklow-MDET is the MMSE-IRC detector of an uplink baseband SoC. For every
resource block it inverts the regularized Gram matrix of a whitened 16x4 channel
estimate, forms a 4x16 filter, and equalizes the block's twelve subcarriers with a
filter interpolated between this block's anchor and the next. Each subcarrier
leaves as one 192-bit beat of four I/Q symbols and four SINRs. The block is flat
(top module `arklow_mdet`) in ASAP7 with ten register-file macros, for 1.0625 GHz
(941 ps) at SS, 0.63 V, 100 C, and is built with `LANES` = 2.

<img src="runs/2026-12-23-eleventh-signoff-routed.png" alt="Routed layout" width="360">

The routed block of the eleventh sign-off run: register files at the north and south
edges, the monitor keep-out in the middle region.

The specification is `doc/spec.rst`, the ports, registers and resets are in
`doc/interface.rst`, the notes for the top level are `doc/integration.rst`, the
review of the plan is `doc/design_review.rst`, and the release notes are
`doc/release_notes.rst`. The history of the work is in `runs/history.rst` and the
run records in `runs/`.

## Status

Release 1.1 is commit `eb2cbf6`, tagged `v1.1` (`runs/release-1.1.rst`). One
`make -j3 signoff THREADS=12` from a clean checkout with an empty build folder
gave **SIGNOFF PASS** (29 checks, the `lock` check among them), and `signoff run
--release` on the same database gave **SIGNOFF PASS** as well (30 checks). The
checkout was `2bde14e`, which differs from `eb2cbf6` only in `runs/signoff.csv`;
the run's `--record` wrote that file equal to `eb2cbf6`'s before `--release` ran.
Release 1.0 (`636d2e6`, tag `v1.0`, `runs/release-1.0.rst`) is the one before it.
In both releases `make signoff` exited with success whatever the project's own
checks gave, and release 1.1 was built with the stage-balance check failing.

The present database of `main` is the eleventh sign-off run's
(`runs/2026-12-23-eleventh-signoff.rst`), and it is **not signed off**: `signoff
run --record` gave **SIGNOFF FAIL** (28 checks pass, `clocks` fails). The last flop
of scan chain 0, `u_axis_in.rx_beat[0]`, drives `scan_out[0]`, which sign-off
times as a port in `func`, and it is clocked 66.9 ps after the mean at SS against
47.05. The flow balances only the registers on `s_axis_*` and `m_axis_*` paths
(295 of sign-off's 303), and the scan chains' ends had fallen inside the window
in earlier runs by chance. The miss stands in `signoff/pending`. Every project
check passes on this database. After that run the flow took the eight `core_clk`
scan outputs into its port-register list (`1a38a7d`), which the clock-tree stage
balances and the ECO's port-clock round reads. A trial of the clock tree and global route on the
eleventh run's scanned database put all 303 port registers within 15.8 ps of the
mean at global route (`runs/2026-12-24-scan-port-registers.rst`). Detailed
routing, the ECO and sign-off were not run with it, so the database, the figures
and the committed views are still the eleventh run's, from the flow before that
change, and a `make signoff` at `main` builds another clock tree whose views the
`rebuilt` check will hold against the committed ones.

Since the tenth run the RTL changed once. The register answer status is loaded
only in the cycle of an access, with status 2 when the core is in reset in that
cycle, so an answer no longer changes after its acknowledge has toggled (`d072b99`).
The testbench's `reset_answer` run sweeps a core reset across a read of `ID` and a
write of `CTRL` and checks each answer's status against the access and reset
edges; it failed before that change at two and at four lanes and passes after it.
`make signoff` now fails when any own check fails, after still running sign-off,
and `make signoff-gate-bad` shows that (`7772a43`). `make -j3 views THREADS=12` at
`7772a43` from an empty build folder built the database, the views were committed
(`47ba277`), and after the testbench and document changes were merged (`9c302dc`)
`make -j3 signoff THREADS=12` ran the own checks and sign-off at that commit on the
same build folder. The latencies are unchanged. The tenth run
(`runs/2026-12-23-tenth-signoff.rst`, SIGNOFF PASS at `391dd88`) had the RTL
before that change.

CI (`.ci/run`) passed from a clean clone with an empty HOME on `636d2e6` in 24
minutes, on `e0bf484`, which lands the release record, in 30 minutes, on
`2730452`, `561b565`, `5fe2aa8` (the seventh run) and `cc9aeea` in 11 minutes
each, on `ac75483`, which lands the eighth run, in 10 minutes, on `3b233b2`, which
lands release 1.1, in 11 minutes, on `ade1a0a`, which lands the ninth run, in 11
minutes, on `1fbe333`, which lands the tenth run, in 9 minutes, and on `2b6a3cc`,
which lands the eleventh run, in 11 minutes, and on `1a38a7d`, which adds the scan
outputs to the flow's port registers, in 12 minutes. Since release
1.0 the ECO stage changed in `2730452`, `3520adb`, `dc83b95`, `2b5d244` (the
seventh run), `54b2df9` and `242d501`, synthesis in `a2988d1` and `cd28dac`, and
the routed floorplan check in `0108b58`. Since release 1.1 the RTL changed in
`4d78c35`, `cd28dac` and `d072b99`, and `983e662`, `391dd88` and `47ba277` renewed
the views. The other commits change records, documents, tests and this file.

## Targets and results

Figures are from the eleventh sign-off run, whose sign-off ran at commit `9c302dc`
(`runs/2026-12-23-eleventh-signoff.rst`), with release 1.1's in parentheses where they
differ, except the four-lane figures, which come from `LANES=4 sh tb/run.sh
workload` (`runs/2026-12-21-lanes-at-plan.rst`).

| Target | Specification | Measured |
|---|---|---|
| Clock | 941 ps at SS, 0.63 V, 100 C | setup +8.9 ps at SS, +237.7 at TT, +283.2 at FF in `func`; +419.0 ps in `shift` (1.1: +6.8 at SS) |
| Hold | met at SS, TT and FF in both modes | +6.9 ps at FF, +14.5 at TT, +16.7 at SS (1.1: +6.0, +13.4, +20.3) |
| Port registers | within 47.05 ps of the mean clock arrival | **miss**: 66.9 ps at SS, 62.6 at TT, 60.5 at FF at `u_axis_in.rx_beat[0]`, the last flop of scan chain 0; the ECO's report of the 295 registers on `s_axis_*` and `m_axis_*` paths read +24.7 ps at SS at most (1.1: 21.6, 18.3, 17.4) |
| Throughput | 64/`LANES` cycles a subcarrier | 32 cycles at `LANES` = 2 (33.2 M subcarriers a second); 16 at 4 |
| Anchor latency | at most 640 cycles at plan | 250 cycles at 2 and at 4 lanes |
| Output latency | fixed, at most 928 cycles at plan | 1,792 cycles at 2 lanes, 896 at 4, every beat at its offset |
| Size | about 52,000 placed cells | 125,948 synthesized, 135,227 placed (`runs/2026-12-21-size-by-unit.rst` gives the causes; the specification has the table by unit) |
| Outline | fixed at RTL freeze | die 233.685 x 155.790 um (36,406 um2), 61.1% routed utilization |
| Vt mix | SLVT at most 35% of cells | 0.7% |
| Power | at TT on the workload | 48.1 mW, 19.1 mW of it in the register files (the specification's figures) |
| IR drop | within 3% a rail | 1.71% on VDD, 2.26% on VSS |
| Routing, DRC, LVS | clean | 0 router violations, 719,982 um; DRC and LVS pass |
| Mutants, coverage | 85% of 30 and 70% of 20 in control, 90% of lines and branches | 27 of 30, 20 of 20 in control; 99.9% lines, 99.4% branches |
| Stage balance | 75% to 100% of 913 ps a stage | 26 stages inside the window, `gj_recip_s3` at 841 ps (1.1: **miss**, `gj_recip_s3` at 491 ps) |
| Register fanout | at most 32 loads | 31 (the ninth run: **miss**, 38) |
| Scan | every chain flushes | 9 chains pass |
| Liberty views | port timing as the netlist | late and early views within 5.99 ps of the netlist in setup, hold and insertion (1.1: 6.00) |

## Open

* Register fanout is met only with the copies of `cd28dac`. Every module's ABC
  mapping moves with any change to the design's elaboration, and the ninth run's
  netlist loaded two registers with 38 and 33 loads from the same array RTL. The
  largest register fanout is 31, so a later RTL change can push a register over
  again; the check after synthesis and placement shows it.
* Port skew in `func` (`signoff/pending`): the flow's tree balancing
  (`group_port_registers` in the clock-tree stage) and the ECO's port-clock round
  take the port registers from `s_axis_*` and `m_axis_*` paths only, while sign-off
  also counts the first and last flops of the scan chains, whose `scan_in` and
  `scan_out` ports it times in `func`. The flow now includes the eight `core_clk`
  scan outputs, and a trial through global route balanced all 303; the block has
  not been laid out with it.
* The eleventh run's database was not rebuilt by one `make signoff` from a clean
  checkout, and `signoff run --release` was not run on it.
* The testbench's write sweep of `reset_answer` cannot see a write that was never
  made but answered with status 1, because the core reset returns `CTRL` to its
  reset value. The read sweep has no such gap.
* The request words that the ring node hands to the core are cleared by a ring
  reset one ring edge after the request toggles. At the nominal clocks the core
  has made the access by then, so the words never change while the core samples
  them, but at a core period above 2.67 ns (a third of the ring period) they could. The *Arklow-MDET
  interface* (Register ring) states that this rule needs the nominal periods.
* The reciprocal's last stage now uses most of its period with a ripple-carry
  add. It read 829 to 913 ps at placement in six builds of the same chain and
  844, 850 and 841 ps after routing, so a build can put it near the top of the window.
* Hold at FF has 6.9 ps of margin, 1.1 ps short of the 8 ps that the ECO aims at
  for a top that times the block flat, which reads hold inside a block 4 to 6 ps
  worse than the block alone. Repair placed its buffers for +8.00 ps, and the
  ECO's detailed route, which reroutes neighbouring nets, clock nets among them,
  took the rest. Keeping the clock nets out of the ECO's rip-up was not tried.
  Flat timing of a top on this database was not run. The tree placed 3,811 hold
  buffers in `func`, against 4,948 in the tenth run and 4,195 in the ninth; the
  cause of the spread was not read.
* Setup at SS has 8.9 ps of margin after the ECO swapped 36 cells to SLVT (it
  read -8.7 ps after detailed routing). The five worst paths end in the array's
  first two stages (`gj_s0`, `gj_s1`).
* The ECO's detailed route stopped twice with DRT-1231 on nets that no edit had
  touched, and routed in its third try; the ECO took 73 minutes.
* The ECO's own log reads a worst setup slack near -1,000 ps after its hold swaps
  (-1,032.76 ps in the eleventh run). `tests/eco_slack/run.sh`, run on the eighth
  run's database, showed that a full path report in the same session finds the
  slack that sign-off reads in every path group, and so does the same query once
  the parasitics are read again: the figure is `report_worst_slack`'s kept value
  after `swapMaster`, not a path. No edit reads it. The probe was not run on the
  ninth, tenth or eleventh run's database.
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
