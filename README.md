# tafalla-rgc

`rgc` is the upstream-band regrowth canceller of one RF leg of a full-duplex
cable node chip, hardened as an ASAP7 macro on a 1.2288 GHz sample clock.
It predicts the downstream amplifier's distortion in the 108 to 684 MHz
upstream band from the transmit reference with a memory polynomial (three
orders, four memory taps), subtracts it from the echo-cancelled residual,
and adapts one complex gain per order by sign-error LMS. A slow loop
captures up to 2,048 reference and observation pairs and refits the
polynomial by block LMS into one of 16 stored coefficient sets. The chip
stacks four legs as `rgc_quad`, joined by a register ring and a frame sync
strobe by abutment.

<img src="runs/img/rgc_final_r11.png" width="480" alt="rgc as routed in r11 to r13, cells coloured by unit, the SRAMs in dark grey">

**Release 1.0 (commit 738b169): `rgc` is signed off, and `rgc_quad` is
open only on two faults of the sign-off command.** `make signoff` from a
clean clone of that commit (r13) gave SIGNOFF PASS on `rgc` and SIGNOFF
OPEN on `rgc_quad`, with every own check passing. The stack's two open
checks stand in `signoff/pending` as `tool:` rows, each with an own check
passing in its place (see Open).

Release 1.0 took its power, and the IR drop with it, from the whole
`workload` bench run. That run stops the streams while it sends each ring
command, so samples flow in about a fifth of its cycles, and the slow loop
is idle. Its power and IR figures therefore do not cover the block at
service activity, and the IR drop at service activity stands open in
`signoff/pending`.

## Releases

A release is named by its commit and the `make signoff` run that signed it
off, since tags do not travel with the repository.

| release | commit | run | verdicts |
|---|---|---|---|
| 1.0 | 738b169 | r13 | `rgc` SIGNOFF PASS, `rgc_quad` SIGNOFF OPEN on two `tool:` rows |

## Targets and results

Every figure comes from r13 at commit 738b169 unless another run is named.
The run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 2 cycles a sample | 2.00 | r13, bench `workload` |
| fast-loop latency | 8 cycles | 7 | r13, bench `workload` |
| slow-loop replay | 3 x taps = 12 cycles a sample | 12.03 | r13, bench `replay` |
| RTL coverage, lines and branches | 90%, 90% | 99.22%, 98.25% (`rgc`); 98.86%, 97.37% (`rgc_quad`) | r13 |
| mutants caught, all and control | 85%, 70% | 93.3%, 85% (`rgc`); 93.3%, 95% (`rgc_quad`) | r13 |
| setup at SS with 5% OCV and 25 ps uncertainty, `func` and `shift` | slack >= 0 | +15.9 ps | r13 |
| hold at SS and FF, `func` and `shift` | slack >= 0 | +10.0 ps (FF), +35.9 ps (SS) | r13 |
| clock insertion and skew (`clk`, `make check-clock`) | 350 ps, 80 ps | 309.1 ps, 34.7 ps | r13 |
| clock pin slew at TT | 60 ps | 38.0 ps | r13 |
| port registers about the mean clock arrival | 40.7 ps | 17.0 ps | r13 |
| clock nets over a macro | none | 0 of 2,093 | r13 |
| placed cells | about 50,000 | 118,397 and 7 SRAMs | r13 |
| starting utilization | 54% | 54.0% | r13, floorplan |
| outline | about 1.6:1, frozen | 258.336 x 162.270 um, 41,920 um2 | r13 |
| SLVT share | at most 32% of cells | 6.9% | r13 |
| DRC deck, LVS, router check of `rgc` | pass | pass, the deck in 89 of 442 windows | r13 |
| scan shift through every chain | pass | 16 of 16 chains | r13 |
| four-state simulation | no control output unknown after reset | pass | r13 |
| Liberty against flat port timing | within 5 ps | 3.22, 3.36 and 3.05 ps at SS, TT and FF, 184 ports | r13 |
| static IR drop in `rgc` | 0.8% | 0.54% VDD, 0.74% VSS (estimate) | r13 |
| static IR drop, M8 and M9 grid of `rgc_quad` | 1.2% | 1.18% VDD, 0.86% VSS (estimate) | r13 |
| power of the whole `workload` run at TT | none | 64.65 mW a leg, 258.8 mW the stack (estimate) | r13 |
| flat timing of `rgc_quad` | slack >= 0 | setup +19.7 ps (SS), hold +10.0 ps (FF) | r13 |
| abutted sync and ring hold | slack >= 0 | +121.7 ps at FF, +240.5 ps at SS | r13 |
| DRC deck, LVS, router check of `rgc_quad` | pass | pass, the deck in 370 of 1,848 windows; the 30 abutted nets open in neither | r13 |

Power and IR drop rest on the SRAMs' typical view and are estimates. The
sign-off verdicts of r13 were:

    SIGNOFF PASS rgc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rgc_quad (not signed off): 25 passed; open: slack, electrical

The clone had no lock folder beside it, and `signoff lock` in the project
passes. The project's documents and records after 738b169 change no file
that the build reads.

## Closed

- Specification, interface, design review (R1 to R10, S1 to S6, C1, C2),
  verification and integration notes in `doc/`.
- RTL of `rgc` and `rgc_quad`, the reference model and both benches.
- RTL freeze at ba970dc with the outline, held by the floorplan script and
  its check.
- Constraints of both modes and the back end from synthesis to GDS, each
  stage saving a database, the hand-off views and the four-high stack.
- `rgc` signed off in r13: timing at SS and FF in both modes, the planned
  clock tree, slew and capacitance, IR drop, supply grid, DRC, LVS,
  equivalence, gate-level runs, and the own checks (four-state, scan shift,
  floorplan, clock, cells, views at three corners).
- `rgc_quad` in r13: flat timing, the abutted joins, LVS, routing, the DRC
  deck, IR drop, gate-level runs, crossings, constraints and the level
  check. The legs carry a 40 ps input hold margin for the stack, derived in
  the plan.
- The delay commit's cycle against reference writes and gain updates,
  settled in the specification, with bench runs on every phase in the leg
  and on every leg in the stack.
- `make handoff` from the clean clone of r13 wrote the whole set with a
  manifest of commit 738b169 and a clean tree.

## Open

From `signoff/pending` and the runs:

- The IR drop at service activity is not measured yet. The figures of
  release 1.0 come from a window in which samples flow in about a fifth of
  the cycles and the slow loop is idle.
- Two checks of `rgc_quad` stay open as faults of the command, each with
  an own check passing in its place. `slack`: the stack has no registers
  of its own, so its port budgets count from the ideal clock edge, while
  the legs' Liberty counts from their clock pins, and output setup misses
  by 217 ps and hold by 319 ps at SS (r13). Flat timing with every leg's
  netlist and parasitics stands in and passes. `electrical`: 676 ports meet
  a leg pin with no buffer of the stack between, where each leg buffers its
  own ports inside, and the leg's electrical check passes.
- The stack's VDD drop passes its share by 0.016 points on a modelled bump
  plan (50 um pitch, 16 um pads).
- Eight mutants survive the two benches (five in the leg, three in the
  stack), each traced in the verification notes to behaviour that no input
  sequence of the interface can tell apart. Both bars are met.
- The cell count is 2.4 times the planned 50,000, and the core is 256 x
  160 um rather than 205 x 128 um. The function is kept whole at four taps.
- The DRC deck runs on a fifth of each die's windows, those the command
  draws by default.

## Tools

The project needs these, installed on the build machine:

- `signoff`, the sign-off command
- Yosys with read_slang, OpenROAD and OpenSTA
- Verilator and Icarus Verilog
- Python 3 with NumPy, and KLayout
- the ASAP7 platform of OpenROAD-flow-scripts in `FLOW_HOME` (by default
  `/opt/orfs/flow`)

## Build and check

| command | does |
|---|---|
| `make test` | `signoff run signoff/rgc.toml --only lock,design,bench,mutants,coverage` |
| `make ci` | the test, the flow through placement, the floorplan check, the early sign-off runs of both levels and the four-state simulation, as CI runs them |
| `make signoff` | every level from its sources to GDS, the command at both levels and the project's own checks (hours) |
| `make views` | the hand-off views of `rgc` under `build/flow/rgc/views/` |
| `make handoff` | the views checked and copied to `build/handoff/` with a manifest |
| `make pin-table PIN_TABLE_RUN=rNN` | the pin table of the integration notes, from the LEF of run rNN |
| `make check-floorplan`, `check-clock`, `check-cells`, `check-views`, `four-state`, `scan-shift`, `flat-timing`, `pin-table` | the project's own checks, each with a `-fails` target that shows it refusing a bad input |
| `make quad-image` | the picture of the routed stack for the run records |
| `make cases` | the bench vectors, from the reference model |

## Hand-off

`make handoff` fills `build/handoff/` with these files:

- the abstract (`rgc.lef`), every layer from M1 to M7 obstructed over the
  whole outline but for a small access window at each pin, in which the
  block's wires of other nets stay obstructed
- the layout (`rgc.gds`) and the final netlist (`rgc.v`)
- timing models and early clock-to-output models at SS, TT and FF
- the parasitics under each corner's name (ASAP7 has one RC corner, and the
  three SPEF files are one extraction)
- the functional and shift-mode constraints
- a manifest with the size, SHA-256 and commit of every file

The target refuses a missing or empty file and a LEF whose pins or
obstructions break the rules in the integration notes. The views come from
the final database in the build folder. After `make signoff` in a clean
clone, that is the signed-off database of the run, as in r13.
