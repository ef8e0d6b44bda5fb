# Arklow-MDET

Arklow-MDET is the MMSE-IRC detector of an uplink baseband SoC. For every
resource block (RB) it takes a whitened 16x4 channel estimate of the block's
first subcarrier, inverts the regularized Gram matrix, forms a 4x16 filter, and
equalizes each of the RB's twelve subcarriers of 16-antenna samples with a filter
interpolated between this RB's anchor and the next. Each subcarrier leaves as one
192-bit beat of four 16-bit I/Q symbols and four SINRs. The block is flat (top
module `arklow_mdet`) in ASAP7 with ten register-file macros, for 1.0625 GHz
(941 ps) at SS, 0.63 V, 100 C. It is built with `LANES` = 2, so a subcarrier
takes 32 cycles, which gives 33.2 M subcarriers a second against the 30.6 M that
each block must carry. The lane count was set at the first full synthesis, which
mapped 132,655 cells at two lanes and 147,844 at four: two lanes come nearer the
planned 52,000 placed cells (`runs/2026-12-20-lanes.rst`).

RTL freeze is declared at commit `b87f0a5` (`runs/2026-12-20-rtl-freeze.rst`):
the anchor latency of 250 cycles and the output offset of 1,792 cycles are final.

<img src="runs/2026-12-20-signoff-run-routed.png" alt="Routed layout" width="480">

The routed block (run `2026-12-20-signoff-run`), supply straps hidden: register
files at the north and south edges, the keep-out in the middle region.

The specification is `doc/spec.rst`, the ports, registers and resets are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and the
notes for the top level are `doc/integration.rst`.

## Targets and results

Figures come from the runs named. The RTL is the frozen commit `b87f0a5`. The
sign-off run (`runs/2026-12-20-signoff-run.rst`) was started by `make signoff
THREADS=8` from a clean clone of `45bfa8d` and restarted at its clock tree with
the tree fixes of `b5eba6c`, and commits up to `92c9af7` changed no stage that
had run. Testbench, coverage and mutant figures come from CI's `signoff run --only
lock,design,bench,coverage,mutants` on `b59dbeb`. The block is **not signed off**.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed | 941 ps, WNS no worse than -47 ps at placement | WNS -4.7 ps, TNS -0.047 ns (ideal clocks) | `2026-12-20-signoff-run` |
| Throughput | 64/`LANES` cycles a subcarrier, `LANES` 2 to 4 | 32 cycles, `LANES` = 2 | testbench `workload` |
| Anchor latency | at most 40 subcarrier times (640 cycles at plan) | 250 cycles, 7.8 subcarrier times | testbench `workload` |
| Output latency | fixed offset, at most 58 subcarrier times (928 cycles at plan) | 1,792 cycles, 56 subcarrier times, every beat at that offset | testbench `workload` |
| Size | about 52,000 placed cells, synthesized at most 1.5 x 104,000 | 123,732 synthesized, 125,874 placed, 138,594 after the clock tree | `2026-12-20-signoff-run` |
| Outline | 3:2 at 54% starting utilization, fixed at RTL freeze | die 233.685 x 155.790 um (36,406 um2), core 229.338 x 151.470 um (34,738 um2); 58% after placement repair | `2026-12-20-rtl-freeze` |
| Keep-out, pins, macros, layers | as the floorplan in the specification | floorplan check passes at placement | `make check` |
| Vt mix | SLVT at most 35% of cells | 0.6% after routing (785 of 132,746 cells) | `2026-12-20-signoff-run` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | `signoff --only mutants` |
| RTL coverage | 90% of lines and branches | 99.9% lines, 99.4% branches | `signoff --only coverage` |
| Port registers | within 5% of the period of the mean clock arrival | +41.1 ps after the tree (limit 47 ps) | `2026-12-20-port-registers` |
| Routing | signals on M2 to M7, no violation | detailed route ends with 0 violations (673,599 um) | `2026-12-20-signoff-run` |
| Routed utilization | regions as DR-6 | 60.4% of the core; west 60.3%, middle 57.0%, east 63.7% | `2026-12-20-signoff-run` |
| Setup and hold, both modes, routed | met at SS and FF | ECO not run: func setup -45.8 ps (156 endpoints, TNS -1.96 ns), func hold -32.3 ps at FF (19), shift hold -43.3 ps at SS (6, from `scan_in[0]`) | `2026-12-20-signoff-run` |
| Slew | Liberty limits | 35 pins at 330 ps against 320 ps (`u_interp.word_group`) | `2026-12-20-signoff-run` |
| Port registers, routed | within 47 ps of the mean | +48.9 ps (`u_axis_in.hmem_wdata[57]`, the flow's STA) | `2026-12-20-signoff-run` |
| DRC | no class of error beyond a stock block's | 92 M6.W.2 and 47 V7.M7.EN.1 markers at the supply grid's M5 to M8 via stacks, in 77 of 384 windows | `2026-12-20-signoff-run` |
| LVS, equivalence, gate simulation | pass | pass | `2026-12-20-signoff-run` |
| Power | typical corner, workload activity, 2.5 and 1.5 mW a register file | 103.9 mW, of which 77.6 mW in the register files (5.86 mW each from the kit's Liberty, plus the specification's figure) | `2026-12-20-signoff-run` |
| Static IR drop | within 3% a rail | VDD 50.0%, VSS 16.3%, worst at `u_fbank_o1`, fed at 40 um bumps | `2026-12-20-signoff-run` |
| Stage balance after routing | 75% to 100% of 913 ps a stage | 7 of 22 stages outside (6 short, `gj_s0` 3 ps over) | `2026-12-20-signoff-run` |
| Register fanout after routing | at most 32 loads | 31 registers at 33: 32 functional loads and the next scan flop | `2026-12-20-signoff-run` |
| Scan chains | flush through every chain | 9 chains pass; fails on a cut link, as it must | `2026-12-20-signoff-run` |

## Status

Closed:

* Specification, interface, integration notes and the review table, with the
  second review's cases (DR2-1, DR2-2) fixed in the RTL and tested.
* Bit-exact Python model and generated test cases. The numerics case now shows
  every bit of the reciprocal seed table at the output.
* Full-size RTL of every unit and the ten macros, frozen at `b87f0a5` with its
  latencies final. The fanout copies and the Gram operand change came just before
  freeze (`runs/2026-12-20-rtl-fanout.rst`).
* Self-checking top-level testbench, ten runs, passing on the RTL, the synthesized
  netlist and the final netlist (sign-off's `bench` and `gatesim`), with 99.9% of
  lines and 99.4% of branches covered. Coverage runs in CI.
* The whole back end: scan stitching into nine chains that pass the project's
  flush on the final netlist (and fail on a cut link), clock trees with repair in
  both modes, global and detailed routing with no violation, fill, GDS, LEF, the
  netlist, SPEF, SDC and Liberty views at SS and FF, each written in its own
  session.
* A whole `signoff run` on the routed block (`runs/2026-12-20-signoff-run.rst`,
  `runs/signoff.csv`). It passes size, structure, placement, grid, macros, equiv,
  crossings, LVS, gate simulation, power, corners, parasitics and sdc. Every item
  that fails is listed with its figure in `signoff/pending`.
* The project's own checks on the routed database: Vt mix, the routed floorplan
  and utilization, the four-state reset simulation, each seen to fail on a bad
  input, the scan flush, and the stage-balance and fanout checks, which report
  misses.
* The block is flat, so there is no flat timing across a hierarchy to run.

Open (the sign-off misses and the own checks' misses are rows of `signoff/pending`):

* Timing ECO: the routed run went to GDS without it, to have a whole sign-off run
  in the time available. On routed parasitics func setup is -45.8 ps and hold
  -32.3 ps at FF, shift hold -43.3 ps from `scan_in[0]`, and 35 pins miss the slew
  limit by 10 ps. A trial of `flow/arklow_mdet/eco.tcl` on the routed database
  repaired setup to +5.4 ps (188 cells, 81 hold buffers), but its detailed route
  sweeps the whole die on every pass (1,685 markers after the first, 25 minutes,
  41 GB) and was stopped unfinished.
* Static IR drop: 50.0% on VDD and 16.3% on VSS against 3%, worst at the north-east
  register file, fed at 40 um bumps along the M9 straps. The asymmetry points at
  the VDD path through the grid, not yet diagnosed. The register files' power is
  also overstated: their kit Liberty gives each 5.86 mW of clock-pin power, and
  sign-off adds the specification's 2.5 or 1.5 mW to that, so they draw 77.6 of
  the 103.9 mW. A view without the kit's power tables, made at build time, would
  count the specification's figures alone.
* DRC: 92 M6.W.2 and 47 V7.M7.EN.1 markers where the supply grid's M5 straps
  connect up to M8 through stacked vias. The likely fix is M7 straps, with via
  cut pitches that the deck allows.
* Port registers: after routing, 12 input-stage registers are up to 48.6 ps from
  the mean clock arrival, against 47.05 ps.
* Constraints: the `func` SDC gives the scan outputs a false path but no output
  delay, which leaves them unconstrained and the false path matching nothing.
* Sign-off's `rtl` check finds 592 registers of the filter product's first stage
  whose next state differs from the RTL, though equivalence with the synthesized
  netlist and gate simulation pass. Not yet diagnosed.
* Stage balance: 7 of 22 stages outside the window after routing. A retiming trial
  on branch `stages` (`runs/2026-12-20-stage-retiming.rst`) brings that to 6 of 22
  at placement with the latencies unchanged, and is not merged. The check does not
  see stage registers that take a port's name.
* Register fanout: 31 registers drive exactly 33 loads after routing, 32 of them
  functional and one the next flop of the scan chain. They need one more copy each.
* Three mutants survive: the anchor-latency maximum's bit 14 and the array's
  clock-gate test enable, which no input reaches, and a seed-table case label whose
  mutated netlist is equivalent to the original.
* An absent layer reports a SINR of 3.0 rather than 0 when the other layers are
  strong (Gram exponent 9 or more), because the pivot floor of one mantissa LSB is
  then above the identity. This follows the specification and is listed as a
  weakness of the numerics.
* Detailed routing takes two hours at 8 threads and 37 GB, and the ECO's reroute
  about as much memory, so neither fits beside a sign-off run on this machine.
* CI took 20 minutes 52 seconds from a clean clone of `d0c86a0` with an empty
  HOME, just over the aim of 20.

## Running it

The test command, which CI runs through `.ci/run`, is

    make ci THREADS=8

It runs the model's own tests and the check of the generated cases, the four-state
reset simulation and its bad inputs, `signoff run signoff/arklow_mdet.toml --only
lock,design,bench,coverage,mutants`, the flow through a CI placement (which fails
on an unconstrained endpoint, an SDC query that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed database, and the
floorplan check with its bad input. `make check THREADS=8` runs the flow with
timing repair and the floorplan check.

`make signoff THREADS=8` rebuilds the block from a clean checkout to GDS and the
hand-off views (`make views`), runs the project's own checks (scan flush and its
broken chain, stage balance, register fanout, Vt mix and its bad input, the
routed floorplan, the four-state reset simulation and its bad inputs), and then
`signoff run signoff/arklow_mdet.toml --record`, whole, in both modes at the slow
and fast corners. It needs about four hours and 40 GB of memory, most of both in
detailed routing. `make signoff ECO=no` passes the routed database to fill
without the timing ECO, as the recorded run did. `make power-sources` rewrites the IR-drop feed points in the
sign-off configuration from the power grid. Other targets are in the Makefile.

Tools needed: the `signoff` command (the project's sign-off, which no script here
replaces), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog, GNU make, Python 3 with NumPy (`python3 -m pip install numpy`), and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every
output and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, and `rtl/models/` with the register files' simulation models |
| `model/` | the bit-exact Python model, its tests and the case generator |
| `tests/cases/` | generated test vectors (each names its generator) |
| `tb/` | the self-checking top-level testbench (`sh tb/run.sh`) |
| `tests/unit/` | unit benches |
| `tests/reset_x/` | four-state reset simulation in Icarus |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | the Tcl flow: `flow/lib/` shared procedures, `flow/arklow_mdet/` the block's stages |
| `scripts/` | the project's own checks (floorplan, fanout, Vt mix, stage balance) and the IR-drop feed points |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the run table (`runs/index.rst`) and records of the runs that decided something |
