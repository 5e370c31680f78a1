# tafalla-rgc

`rgc` is the upstream-band regrowth canceller of one RF leg of a full-duplex
cable node chip, hardened as an ASAP7 macro with a 1.2288 GHz sample clock.
It predicts the downstream amplifier's distortion in the 108 to 684 MHz
upstream band from the transmit reference with a memory polynomial (three
orders, four memory taps), subtracts it from the echo-cancelled residual, and
adapts one complex gain per order by sign-error LMS. A slow loop captures up
to 2,048 reference and observation pairs and refits the polynomial by block
LMS into one of 16 stored coefficient sets. The chip stacks four legs as
`rgc_quad`, joined by a register ring and a frame sync strobe by abutment.

![rgc as routed in r08, cells coloured by unit, the SRAMs in grey](runs/img/rgc_final_r08.png)

## Status

The design is not signed off. The figures below come from r08, the first
`make signoff` from a clean checkout (commit a6813c5, with the RTL frozen at
ba970dc), which ran both levels, unless another source is named. Their records are in `runs/`, and
every miss stands in `signoff/pending` with its figure and cause.

r08 routed clean and passed 17 checks of `rgc`, and failed on setup by
22.4 ps, on a VDD to VSS short at one clock entry buffer, and on a long
clock net. The short came from a core that the flow re-derived from the new
netlist instead of keeping the frozen outline. The fixes for the short,
the outline, the views and the bench are committed after r08 and have not
yet been through a whole run. The long clock net has no fix yet beyond new
leaf clusters. r10, a flow run with all of them, routed with no DRC
marker and, on its extracted parasitics, missed setup by 8.6 ps with hold
at +3.5 ps and no slew miss (r08: -18.1 ps, -11.3 ps and three slew
misses). Its ECO stage repaired setup to +5.3 ps before routing again, and
was still running at this commit.

| target | limit | measured | from |
|---|---|---|---|
| throughput | 2.0 cycles a sample | 2.00 | bench `workload`, r08 |
| fast-loop latency | 8 cycles | 7 | bench `workload`, r08 |
| slow-loop replay | 3 x taps = 12 cycles a sample | 12.03 | bench `replay`, r08 |
| RTL lines, branches covered | 90%, 90% | 99.04%, 97.96% | coverage, r08 |
| mutants caught (all, control) | 85%, 70% | 93.3%, 85% | mutants, r08 |
| setup at SS, 813.8 ps | slack >= 0 | -22.4 ps on 3 endpoints | slack, r08 |
| hold at SS and FF | slack >= 0 | +1.5 ps | slack, r08 |
| clock insertion, skew (clk) | 350 ps, 80 ps | 377.1 ps, 110.9 ps | `make check-clock`, r08 |
| clock slew at TT | 60 ps | 164.1 ps on 14 of 11,785 pins | clocks, r08 |
| placed cells | about 50,000 | 119,418 and 7 SRAMs | `make check-cells`, r08 |
| starting utilization | 54% | 54.0% | floorplan, r10 |
| outline | about 1.6:1, fixed at RTL freeze | die 258.336 x 162.270 um (r08 drifted to 258.768 x 162.540) | plan |
| SLVT share | at most 32% of cells | 7.0% | `make check-cells`, r08 |
| DRC | 0 in detailed route, sign-off deck PASS | 0, PASS | r08 |
| scan shift, every chain | pass | 16 of 16 chains | `make scan-shift`, r08 |
| four-state simulation | no control output unknown after reset | PASS | `make four-state`, r08 |
| Liberty against flat port timing | within 5 ps | 3.48 ps at SS (TT and FF not run on the fix) | `make check-views`, r08 layout |
| power of the workload | none | 65.4 mW at TT | power, r08 |
| static IR drop | 0.8% in `rgc` | not measured, supply nets split by the short | ir, r08 |
| static IR drop of the stack | 1.2% in the M8 and M9 grid | 1.16% VDD, 1.19% VSS, each leg at 65.4 mW | ir of `rgc_quad` on the r08 legs |
| flat timing of `rgc_quad` | slack >= 0 | setup -22.4 ps, hold -16.3 ps (SS) and -7.2 ps (FF) on one input | `make flat-timing`, r08 |
| abutted sync and ring hold (R9) | slack >= 0 | +77.7 ps at FF, +171.4 ps at SS | `make flat-timing`, r08 |

The whole sign-off runs. The stack's run on the r08 legs came within
`make signoff`, with the stack's bench as it stood at commit a6813c5:

| check | `rgc` (r08) | `rgc_quad` (r08 legs) |
|---|---|---|
| lock | N/A in the clean clone (PASS in the working tree) | N/A, the same |
| design, bench | PASS | PASS |
| coverage | PASS | open (bench extended since) |
| mutants | PASS | FAIL, 14 of 30 (bench extended since) |
| gatesim | open (bench fixed since) | PASS |
| size | PASS | open (no cell count in the lock) |
| structure, equiv, placement, macros | PASS | PASS |
| crossings | PASS | FAIL, scan_out without arcs in the views (fixed since) |
| rtl | open (105 registers) | PASS |
| grid, lvs, routing | FAIL (short at the clk entry buffer) | PASS |
| drc | PASS (258 rules) | PASS (370 of 1,848 windows), failed on a stale pending row |
| power | PASS, 65.4 mW, failed on a stale pending row | PASS, 261.8 mW |
| ir | open (supply nets split) | PASS, 1.19% |
| parasitics | PASS | open (tool) |
| corners, sdc, exceptions | PASS | PASS |
| constrained | PASS | FAIL, the same scan_out ports (fixed since) |
| slack | FAIL, -22.4 ps | open (tool) |
| clocks | open | PASS |
| electrical | open | open (tool) |
| levels | N/A | open |
| record | written, failed on a stale pending row | written, failed on a stale pending row |

q07b, the stack's first whole run on the r07b legs, gave the same picture
with the legs at 0 mW and without the scan_out faults (runs/q07b_quad_whole.rst).

## Closed

- Specification, interface, design review (R1 to R10, S1 to S6),
  verification and integration notes in doc/.
- Full RTL of `rgc` and `rgc_quad`, the reference model, and both benches.
  The leg's bench passes every run. The stack's bench plays the leg's own
  cases on chosen legs and tests ring errors, and fails only its
  delay-commit runs on legs 1 to 3 (see Open).
- RTL freeze at the RTL of commit ba970dc, and the outline with it
  (doc/plan.rst, Floorplan), now held by the floorplan script and its check.
- Constraints of both modes, synthesis, floorplan, power grid, scan chains,
  placement, clock trees, routing, the ECO stage and the final views of
  `rgc`, each stage saving a database (`make flow-final`).
- The hand-off views (`make views`), the four-high stack (`make quad-final`)
  and `make signoff`, which ran once from a clean checkout (r08).
- Whole sign-off runs of both levels on routed GDS, with `--record`
  (`runs/signoff.csv`, written by the command).
- The project's own checks, each with a failure demonstration: four-state
  simulation, scan shift, floorplan and utilization, clock tree, SLVT
  share, the views against the full design, and flat timing.
- Coverage in CI.

## Open

Each miss of the command stands in `signoff/pending` with its figure and
cause. In short:

- `rgc` setup, clock insertion, skew and clock slew: one level-4 clock net
  west of capture bank 0 drives 21 loads on both sides of the macro over
  180 um of wire (r08). It needs a tree that keeps such nets off the macro,
  or a buffer on the far side.
- `rgc` LVS, grid, routing and IR: fixed after r08 (frozen core, entry
  buffers on their rows), not yet through a whole run.
- `rgc` RTL comparison: 105 registers of the ring differ because synthesis
  recoded a state machine; synthesis now keeps the encoding, not yet
  through a whole run.
- The views check passes at SS on the r08 layout with `test_mode` left
  free; TT and FF have not been run on that fix.
- Flat timing of the stack misses input hold by 16.3 ps at SS on
  `leg2_ref_i[0]`: each leg pads its inputs against its own mean clock, and
  the stack's legs differ in clock arrival. The legs need a larger input
  hold margin.
- A commit that reaches the clk domain on a reference-write cycle freezes
  the gains one write earlier in the RTL than in the reference model. The
  specification leaves that cycle open. The stack's delay-commit runs on
  legs 1 to 3 fail on it, and hold the stack's coverage, mutants and
  gate-level runs open. The leg's own bench passes only because its ring
  timing never lands a commit on such a cycle.
- `rgc_quad`: the command counts the stack's port budgets from the ideal
  clock edge, since the stack has no registers of its own; ports that land
  on leg pins have no wire to extract and no buffer at this level (all
  three listed as tool faults, with flat timing standing in); the locked
  limits give no cell count. Its IR check counted the legs at 0 mW in
  q07b, because the r07b leg had no power figure. On the r08 legs, at
  65.4 mW each, it reads 1.19%, just under the 1.2% share.
- The cell count is 2.4 times the plan's 50,000 (run r01 at synthesis, r08
  after routing), so the core is 256 x 160 um rather than the plan's
  205 x 128. The function is kept whole at four taps.
- Five mutants survive that no port-level test can show; each is explained
  in the verification notes (Surviving mutants).

## Use

The test command, which CI runs:

    signoff run signoff/rgc.toml --only lock,design,bench,mutants,coverage

`make ci` runs it together with the flow through placement, the floorplan
check and its failure demonstrations, the early sign-off runs of both levels
and the four-state simulation. The back end and the hand-off are built in
stages, each saving its database under `build/flow/rgc/`:

| target | builds or checks |
|---|---|
| `make flow-place` | synthesis, floorplan, power grid, scan, placement |
| `make flow-final` | clock trees, routing, ECO, GDS, netlist and SPEF |
| `make views` | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS |
| `make quad-final` | the four-high stack from the leg's views |
| `make check-clock`, `check-cells`, `check-views`, `scan-shift`, `flat-timing` | the project's own checks, each with a `-fails` demonstration |
| `make signoff` | every level from its sources, the command at both levels and the own checks |
| `make flow-image IMAGE_STAGE=final` | the picture above |

`make cases` regenerates the bench vectors from the reference model.

The project needs, as installed on the build machine: `signoff` (the
sign-off command), Yosys with read_slang, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, Python 3 with NumPy, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbenches and the SRAM models used in simulation |
| `model/` | bit-accurate reference model and the vector generator |
| `tests/cases/` | generated bench vectors |
| `constraints/` | SDC by mode and interface |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | run table and run records |
| `scripts/` | project checks that sign-off does not make |
