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

<img src="runs/img/rgc_final_r26.png" width="480" alt="rgc as routed in r26, cells coloured by unit, the SRAMs in dark grey">

**Main is signed off at commit afba7de (run r26, `make signoff` of a clean
clone from synthesis): `rgc` SIGNOFF PASS, and `rgc_quad` SIGNOFF OPEN on
its two `tool:` rows alone. Release 1.2 (158f884, r22) is the latest
numbered release.** Later commits change documents and one comment of
`flow/place.tcl`.
Main repairs two RTL defects of 1.2. A capture of odd length overwrote the
pair after its last one, and a `sync_in` level held high across the release
of `rst_n` was counted as a strobe by legs 1 to 3 but not by leg 0. The
port registers of the stream, sync and ring ports are held at their pins
through placement and after, the `sync_out` register drives its pin alone,
no chain ends on one of them, and the registers of the `up_` ports and
`sync_out` drive their pins through SLVT cells (plan, Port registers). The
stack's worst output misses its budget by 169.0 ps (`scan_out[9]`), against
181.9 ps in 1.2 (r22) and 200.2 ps in r25. `make handoff` wrote the set
from r26.
`.ci/run` passed on a clean clone of a1efa39, which has afba7de's design
with r26's documents, in 28 min 42 s on the build machine (8 targets).

Release 1.2 keeps every output bit of 1.1 and rebuilds the multipliers with
radix-4 Booth digits, with three multipliers for each complex product of the
fast loop. Its RTL is frozen at 56b0c44 with an outline derived again from
the smaller netlist, a die of 247.536 x 155.520 um (38,497 um2 against
41,920 um2) and a leg pitch of 155.520 um in the stack. A chip built at the
162.27 um pitch of 1.1 keeps release 1.1, and the integration notes give
every pin's change. The first whole run of 1.2 (r21) missed the insertion
delay, and the release commit changes two things in the clock tree: a
branch net with more than 16 loads is split, and the clock nets above the
leaves run on M6 and M7.

Release 1.0 (738b169, r13) signed off `rgc` on the whole `workload` bench
run. Release 1.1 (00acae5, r19) measured power and IR drop on the heaviest
sustained activity and recovered the power that the IR shares need, and is
not signed off on two of its own goals (see Open).

## Releases

A release is named by its commit and the `make signoff` run that signed it
off, since tags do not travel with the repository.

| release | commit | run | verdicts |
|---|---|---|---|
| 1.0 | 738b169 | r13 | `rgc` SIGNOFF PASS, `rgc_quad` SIGNOFF OPEN on two `tool:` rows |
| 1.1 | 00acae5 | r19 | `rgc` SIGNOFF OPEN on its power goal; `rgc_quad` SIGNOFF OPEN on its IR goal, levels and two `tool:` rows |
| 1.2 | 158f884 | r22 | `rgc` SIGNOFF PASS, `rgc_quad` SIGNOFF OPEN on two `tool:` rows |
| main, signed off from a clean clone | afba7de | r26 | `rgc` SIGNOFF PASS, `rgc_quad` SIGNOFF OPEN on two `tool:` rows |

## Targets and results

The table below is main. Its figures come from r26 (commit afba7de) unless
a row names another run, and the release 1.2 figures of r22 are in its run
record. The run records are in `runs/`. Power and IR drop are taken on the
heavy window of the `workload` run (23,988 to 44,080 ns).

| target | limit or goal | measured | run |
|---|---|---|---|
| throughput | 2 cycles a sample | 2.00 | r26, bench `workload` |
| fast-loop latency | 8 cycles | 7 | r26, bench `workload` |
| slow-loop replay | 3 x taps = 12 cycles a sample | 12.03 | r26, bench `replay` |
| RTL coverage, lines and branches | 90%, 90% | 99.24%, 98.12% (`rgc`); 98.89%, 97.31% (`rgc_quad`) | r26 |
| mutants caught, all and control | 85%, 70% | 96.7%, 85% (`rgc`); 93.3%, 95% (`rgc_quad`) | r26 |
| setup at SS with 5% OCV and 25 ps uncertainty, `func` and `shift` | slack >= 0 | +7.1 ps | r26 |
| hold at SS and FF, `func` and `shift` | slack >= 0 | +4.5 ps (FF), +19.0 ps (SS) | r26 |
| clock insertion and skew (`clk`, `make check-clock`, SRAM pins gated) | 350 ps, 80 ps | 293.5 ps, 54.5 ps | r26 |
| clock pin slew at TT | 60 ps | 39.4 ps | r26 |
| port registers about the mean clock arrival | 40.7 ps | 25.5 ps | r26 |
| port registers of the `ref_`, `obs_`, `up_`, sync and ring ports from their sites, placed, tree-stage and final (`make check-floorplan`, `check-floorplan-layout`) | 10 um, no chain ending on one | 5.1 um at most, 117 registers, none ends a chain | r26 |
| clock nets over a macro | none | 0 of 1,330 | r26 |
| placed cells | about 50,000 | 92,186 and 7 SRAMs | r26 |
| starting utilization | 54% | 54.3% | r26, floorplan |
| outline | about 1.6:1, frozen at RTL freeze | 247.536 x 155.520 um, 38,497 um2 (goal 38,492 to 38,502) | r26 |
| SLVT share | at most 32% of cells | 5.9% | r26 |
| DRC deck, LVS, router check of `rgc` | pass | pass on the drawn windows (80 of 400) | r26 |
| scan shift through every chain | pass | 16 of 16 chains | r26 |
| four-state simulation | no control output unknown after reset | pass | r26 |
| Liberty against flat port timing | within 5 ps | pass at SS, TT and FF, worst 3.91 ps | r26 |
| static IR drop in `rgc` | 0.8% limit, 0.72% goal | 0.636% VDD, 0.609% VSS (estimate) | r26 |
| static IR drop, M8 and M9 grid of `rgc_quad` | 1.2% limit, 1.08% goal | 0.964% VDD, 0.923% VSS (estimate, bumps 40 um apart) | r26 |
| power of a leg at TT, heavy window | 82.8 mW goal | 73.98 mW (estimate) | r26 |
| flat timing of `rgc_quad` | slack >= 0 | setup +7.1 ps at SS, hold +4.5 ps at FF and +19.0 ps at SS | r26 |
| abutted sync and ring hold | slack >= 0 | +96.2 ps at FF, +174.0 ps at SS | r26 |
| DRC deck, LVS, router check of `rgc_quad` | pass | pass on the drawn windows (341 of 1,701) | r26 |

Power and IR drop rest on the SRAMs' typical view and are estimates. The
power goal of 1.2 is derived from r21's IR figures in the plan (Release
1.2: multipliers and outline, Power goal). The sign-off verdicts were:

    SIGNOFF PASS rgc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record          (r26)
    SIGNOFF OPEN rgc_quad (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen,
      antenna, rebuilt, faults, record                                                                           (r26)
    SIGNOFF PASS rgc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record          (r22)
    SIGNOFF OPEN rgc_quad (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen,
      antenna, rebuilt, faults, record                                                                           (r22)

The clone had no lock folder beside it, and `signoff lock` in the project
passes.

## 1.2 against 1.1

| figure | 1.1 (r19) | 1.2 (r22) |
|---|---|---|
| multipliers | 51 AND arrays | 48 Booth |
| synthesized cells, placed cells | 107,696, 110,911 | 88,795, 91,736 |
| die | 258.336 x 162.270 um | 247.536 x 155.520 um |
| leg pitch in the stack, in M4 pitches | 3,380.625 | 3,240 |
| setup at SS, hold at FF and SS | +3.8, +4.8, +14.2 ps | +10.2, +4.6, +21.8 ps |
| clock insertion and skew | 331.4, 43.7 ps | 296.2, 43.9 ps |
| power of a leg at TT, heavy window | 73.88 mW | 73.73 mW |
| clock, sequential, combinational, macro | 12.01, 16.07, 25.86, 19.93 mW | 11.11, 16.47, 26.22, 19.92 mW |
| IR drop in `rgc`, VDD and VSS | 0.497%, 0.698% | 0.535%, 0.554% |
| IR drop of `rgc_quad`, VDD and VSS | 1.082%, 0.738% | 0.961%, 0.921% |

## Closed

- Every output of the stack within release 1.2's output setup figure
  (1ba8079 and afba7de, r26). The tree stage's chain reorder ends each
  chain on a unit without a port register, and the registers of the `up_`
  ports and `sync_out` drive their pins through an SLVT flop, an INVx2 and
  a BUFx4f. The stack's worst output misses its budget by 169.0 ps
  (`scan_out[9]`), against 181.9 ps in r22 and 200.2 ps in r25, with
  `sync_out` at 157.8 ps and the worst `up_` port at 110.2 ps. The
  `sync_out` arc is 97.7 ps at SS, the sync join has 423.1 ps of setup at
  SS and 97.7 ps of hold at FF, and the 40 ps input hold margin and the
  registers' places are unchanged. `make check-floorplan-layout` holds the
  tree-stage and final databases to the port register rules, with no chain
  ending on a port register. It fails on r25's databases (chains 0, 3, 5
  and 6) and on a placed database with `up_q[4]` stitched to its chain's
  end, and passes on r26's.
- Port registers at their pins (b818243, r25). The 117 registers of the
  `ref_`, `obs_`, `up_`, sync and ring ports are held at their sites
  through global placement, and r25 put every one within 5.1 um of its
  site. The `sync_out` register drives its pin alone: the hop reads
  `sync_held` and keeps its function, and both benches pass unchanged.
  Its arc from the clock pin at SS is 129.8 ps against 250.1 ps in r24,
  and the sync join's setup rose from 252.4 to 398.3 ps. `make
  check-floorplan` holds each register within 10 um of its site and each
  output register to its pin alone. It fails 92 times on r24's placement
  and on a database with the `sync_out` register moved 50 um.
- The two RTL defects of release 1.2, in 5d00639. A capture of odd length
  reads the word of its last pair when it starts and writes that word's odd
  pair back unchanged, and a `sync_in` level held high across the release
  of `rst_n` is a strobe in no leg. Each has a bench test that fails on the
  RTL of 1.2 and passes on main (`capture_corr` and `first_strobe`), and
  every other run of both benches passes (r23, r24).
- The leg's IR goal with the repairs (r24): 0.533% on VDD and 0.604% on
  VSS against 0.72%. r23's worst node, a clock leaf buffer 5.2 um of rail
  from the first strap of its row beside the south-west macro group, is
  gone, since the tree stage takes only strap pairs that cross a buffer's
  own row. `rgc` SIGNOFF PASS with every own check, and `make handoff`
  wrote the set from r24.
- Tests for the survivors of 1.2's mutant draws with `--seed 2` (9b1c512):
  long packets and reads across the release of `rst_n` in `ring_errors`,
  sweeps over fixed signs and a reset with a set active in `first_strobe`,
  and two correlator sweeps in `reset_clk` and `capture_corr`. Each failed
  on a copy of the RTL with its fault, and the draws with `--seed 2` on
  9b1c512 caught every leg mutant and 29 of 30 of the stack's.
- The interface and the plan state the rules that a reader had to guess:
  command order within one write, reset reach, ring request spacing,
  latched lengths and the capture's fill condition.
- Release 1.2 at 158f884 (r22): `rgc` SIGNOFF PASS with every own check,
  and the stack open only on its two `tool:` rows. The clock tree's miss of
  r21 (354.4 ps) was traced to one branch net of the north-west region with
  35 loads and a 260 ps slew at its far end. The branch split by load and
  the clock nets above the leaves on M6 and M7 took the routed insertion
  delay to 296.2 ps and the skew to 43.9 ps. The review draws with
  `--seed 2` passed at both levels (DRC deck and mutants).
- Release 1.2's RTL freeze at 56b0c44 (r20): radix-4 Booth multipliers in
  every unit, three multipliers for each of the fast loop's complex
  products, every bench run bit for bit against the model, each multiplier
  shape checked against the product operator (`make check-multipliers`),
  the outline derived again with the die height in whole 2.16 um steps, and
  placed setup met at SS. The stack's bumps sit on a lattice centred on its
  die, and the integration notes give the new pitch and every pin's change.
  The locked limits carry the 1.2 outline.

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
- Release 1.1's recovery and the leg's IR goal: the leg meets 0.72% on
  both rails (r16), its clock tree meets insertion and skew with the SRAM
  pins gated. The GDS is written without time stamps: r18's leg GDS and
  one written from the same ECO database in another run have the same
  SHA-256.
- The leg rebuilt from a clean clone (r18) gives the same databases, byte
  for byte, as r17 up to the ECO stage, and the same sign-off figures.
- Release 1.1 at commit 00acae5 (r19): every check of the leg but its
  power goal passes, and every own check passes. Scan hops are repaired
  with their own 5 ps margin and skew trims reach only the median leaf,
  which took the hold-repair cells from 8,826 to 2,616 and the trims from
  735 to 136. `make handoff` wrote the set with a clean tree.
- The stack's own east ports, entered by the router with one via, are
  drawn as metal by its final stage (123 in r19), and a run of the deck's
  M4 to M7 rules along the stack's east edge found no M4.W.5 marker.
- The stack's DRC deck at the off-grid legs' west pins (10 markers in r16):
  each west port lies level with its leg pin and is joined to it by one
  straight M4 wire after routing, and the deck passes at the stack (r17).
- Flat timing of the stack at both corners (r17), after the leg's repairs
  took a 40 ps setup margin on its inputs beside the hold margin. It had
  missed setup by 10.0 ps at SS in r16 on stream inputs that the leg
  padded for hold.

## Open

From `signoff/pending` and the runs:

- The sync join has 423.1 ps of setup at SS in r26, against 470.9 ps in
  r22. The difference lies in the hold padding of the `sync_in` register's
  input for the planned 40 ps input hold margin, which stays. Its hold is
  97.7 ps at FF and 174.0 ps at SS (73.2 and 149.9 ps in r22). Chain 3
  ends on `res_in_i[7]`, a residual register outside the held set, whose
  scan output load lies inside the leg's timing and in no port arc.
- Two checks of `rgc_quad` stay open as faults of the command, each with
  an own check passing in its place, and were tried again in r26.
  `slack`: the stack has no registers of its own, so its port budgets
  count from the ideal clock edge, while the legs' Liberty counts from
  their clock pins, with a mean arrival of 253.2 ps at SS behind them.
  Output setup misses by 169.0 ps and hold by 296.4 ps at SS (r26; 200.2
  and 294.6 ps in r25). Flat timing with every leg's netlist and
  parasitics stands in and passes (r26). `electrical`: 676 ports meet a leg pin with no buffer of the
  stack between, where each leg buffers its own ports inside, and the
  leg's electrical check passes.
- The residual's port registers (`res_`) are left to the placer, 2.9 to
  39.4 um from their pins (r26), because held at their pins the fast
  loop's step paths from them missed setup at the tree stage by 18 ps
  (r25a). The `ref_` registers sit north of the observation delay line's
  SRAM, 8.9 to 41.9 um from their pins.
- Setup at SS is +7.1 ps (r26) against +14.0 ps in r24, and hold at FF
  is +4.5 ps in the leg, inside the ECO stage's 5 ps margin and no more.
  Clock skew is 54.5 ps against 39.9 ps in r24, within its 80 ps limit.
- Power of 1.2 against 1.1: r22 draws 0.15 mW less than 1.1 on the heavy
  window (73.73 against 73.88 mW), and r26 73.98 mW. The sequential and
  combinational groups are still above 1.1's with 17% fewer cells. Their
  cause is not measured, since 1.1's power by instance was not kept.
- The DRC deck runs on a fifth of each die's windows: in two draws at
  each level in r25, and in the default draw alone in r26. The deck's M4 to M7 and V4 to V6 rules over
  the whole leg of r22 found 1,939 markers, all in wire and via rules
  whose markers the command counts in its windows as classes that stock
  blocks break, and none in an M6 or M7 wire rule. The rest of the deck
  has not been run over the whole leg, and the stack's IR drop has not
  been run over the whole workload run.
- Survivors of the mutant draws in r25 and r26 (the same RTL): four of the leg (24, 91, 101,
  102) and three (3, 5, 95) of the stack in the default draw, none of the leg and
  three of the stack with `--seed 2`. Each is traced in the verification
  notes, with the reason no port shows it. The stack's `SET_DELAY` = 0
  term has no test, because rgc interface does not fix the cycle in which
  `SET_LATE` is set. Every bar is met.
- Release 1.1 (00acae5, r19) is not signed off: a leg drew 73.88 mW against
  its 73.7 mW goal, and the stack's VDD drop was 1.082% against 1.08%.
- The cell count of 1.2 is 1.8 times the planned 50,000 (92,186 placed in
  r26), on a core of 245 x 153 um rather than 205 x 128 um. The function is
  kept whole at four taps.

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
| `make ci` | the test, the flow through placement, the floorplan check, the early sign-off runs of both levels, the four-state simulation and the multiplier check, as CI runs them |
| `make signoff` | every level from its sources to GDS, the command at both levels and the project's own checks (hours) |
| `make views` | the hand-off views of `rgc` under `build/flow/rgc/views/` |
| `make handoff` | the views checked and copied to `build/handoff/` with a manifest |
| `make pin-table PIN_TABLE_RUN=rNN` | the pin table of the integration notes, from the LEF of run rNN |
| `make check-floorplan`, `check-floorplan-layout`, `check-clock`, `check-cells`, `check-views`, `four-state`, `scan-shift`, `flat-timing`, `pin-table` | the project's own checks, each with a `-fails` target that shows it refusing a bad input (`check-floorplan-fails` serves both floorplan targets) |
| `make quad-image` | the picture of the routed stack for the run records |
| `make cases` | the bench vectors, from the reference model |
| `make check-multipliers` | every multiplier shape of the RTL against the product operator, with `check-multipliers-fails` on a wrong copy |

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
