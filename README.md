# PASTORALE-HQS

PASTORALE-HQS is the multicast-aware downstream scheduler of a 16-port 50G-PON
OLT. It picks the next downstream frame for each port from 2,048 unicast queues
(64 per port are built, see below) and 256 multicast groups, and it is built in
ASAP7 for 800 MHz at the slow corner. It has three levels: the top `hqs_top`,
four copies of the slice partition `hqs_slice` (`u_slice0` to `u_slice3`) and
one multicast partition `hqs_mcast` (`u_mcast`), with 26 SRAMs.

![Routed top level](runs/hqs_top_routed.png)

What is seen at the pins and in the registers is specified in
`doc/interface.rst`. The plan, with the floorplan, clocking and budgets, is in
`doc/plan.rst`, and the results of the plan's reviews are in
`doc/design_review.rst`. Run records are in `runs/`.

## State

**Release 1.0** is the design, constraints, flow and testbench of commit
6f5b0ff. Later commits add only records and documents.

**Signed off.** `make signoff` ran from a fresh clone of 6f5b0ff with an empty
build folder, on a machine that had built nothing before
(`runs/fresh_clone.rst`, third run, 1 h 58 min). It built every level to GDS
and gave SIGNOFF PASS at `hqs_slice` (28 checks, the lock check among them),
`hqs_mcast` (28 checks) and `hqs_top` with the partitions hardened (29 checks,
with the levels check and the die area goal). Every own check passed, and
`make handoff` wrote its 64 files with their manifest. A first run of the same
kind, on c66b94d, rebuilt the signed-off layouts of 9eb1334 bit for bit, and
every run since gave the same figures. Every level is at the outline fixed at
RTL freeze (`runs/outline_rebuild.rst`). The release runs of the sign-off
command (`--release`) pass at every level on the layouts of the third run,
with the bench of 6f5b0ff (`runs/release.rst`). Flat timing across the
hierarchy and the clock reports are in `runs/hierarchy.rst`, and the chip
team's notes in `doc/integration.rst`.

The review of the two architecture changes made after the plan's reviews found
two faults in the slice's ONU shaper, which were fixed in the RTL, and nine
faults of the documents, which now state each rule (`doc/design_review.rst`,
rows D1 to D11).

**Open.** `signoff/pending` is empty. These items stay open:

- The testbench's twelve runs took 30.2 to 33.3 s of processor time in the
  whole runs of the third run of `runs/fresh_clone.rst`, but 38.6 to 44.8 s
  in the other fresh-clone and release runs, on a machine shared with other
  runs, against the 40 s that the sign-off command asks for. The bench has no
  margin on a loaded machine.
- The DRC check of the top samples 126 of its 630 windows.
- Nothing in the RTL rejects a `DEBT_LIMIT` close to 32,767, where a saturated
  debt releases a group early. The interface asks software for a lower limit
  (`doc/integration.rst`, Open items).
- Mutant survivors are answered in `tb/plan.rst`. One of them (the reset value
  of the quarter pulse) is caught only by `make check-age-wrap`, which the
  mutant check does not run.
- Power and IR drop rest on typical-only SRAM views and are estimates.

## Targets

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | flat setup slack +15.8 ps (slice +35.2, multicast +140.8, top +20.3 ps alone) | `make check-flat` on 9eb1334, `runs/hierarchy.rst` | met |
| Hold at SS and FF, flat | met | flat +8.8 ps at FF, inside `u_slice2` (the slice alone +17.6 ps) | `make check-flat` on 9eb1334 | met |
| Port budgets, from the mean clock arrival at the registers | 500 ps enqueue, 560 ps credits, 625 ps decisions, 4 ns ring | setup at SS +72.9 enqueue, +15.8 credits, +189.4 decisions, +4,981.5 ring; hold at FF +15.5 ps or more | flat timing on 9eb1334, `doc/plan.rst` (External ports) | met |
| Decisions per slice | at least 400 M/s | 400 M/s | bench `+test=workload` | met |
| Enqueue at the west pins to decision at the east pins | at most 15 cycles | 12 cycles, unicast and multicast | bench `+test=latency` | met |
| Multicast decisions while groups are backlogged | one per four cycles | 500 in 500 slots | bench `+test=multicast` | met |
| Size | about 118,000 cells and 26 SRAMs | 152,761 cells after routing, 26 SRAMs | `make signoff` on 6f5b0ff (`make check-cells-hqs_top`) | 29% over the estimate, `doc/plan.rst` |
| Outline at RTL freeze | goal of the limits, within 1% | slice 123.552 x 78.84 um, multicast 70.416 x 78.84 um, top 341.712 x 170.64 um | whole sign-off runs | met |
| Utilization at RTL freeze | 54% slice, 52% multicast | 53.9%, 51.7% placed | `make signoff` on 6f5b0ff (`make check-util-LEVEL`) | met, within 0.7 and 0.9 points |
| Channels between partitions | at most 12 um | 11.664 um | `make check-channels` | met |
| Insertion delay, top clock pin to every flop and SRAM of each slice | at most 600 ps | 460.7 ps at SS | `make signoff` on 6f5b0ff (`make check-clock-hqs_top`) | met |
| Skew | 80 ps in a partition, 100 ps across the hierarchy | 48.7 ps in a slice, 43.1 ps in the multicast partition, 60.8 ps across the hierarchy at SS; `ring_clk` 8.6 ps | `make signoff` on 6f5b0ff (`make check-clock-hqs_top`) | met |
| Hold-repair cells | under 10% of cell area | 1.86% slice, 0.66% multicast, 1.63% top | `make check-cells-hqs_top` | met |
| SLVT cells | at most 32% | 3.5% of the design (13.5% top, 1.8% slice, 0.0% multicast) | `make check-cells-hqs_top` | met |
| Static IR drop | 1% partition, 2% top | top 1.00% VDD and 1.16% VSS from its 68 bumps; slice 0.58%, multicast 0.19% (estimates: SRAMs at 2 mW) | whole sign-off runs, `runs/ir_bumps.rst` | met |
| Scan | every chain shifts | 18 chains, 25,482 flops | `make check-scan-hqs_top` | met |
| Reset | no unknown control output | 14 outputs known after reset | `make check-xreset` | met |
| ONU time wrap | no unshaped ONU blocked at a quarter boundary | 32 ONUs written at the boundary, all decided | `make check-age-wrap` | met |
| Coverage | 90% of lines and branches | lines and branches: top (the whole RTL) 99.1% and 98.3%, slice 98.8% and 98.3%, multicast 99.6% and 99.5% | whole sign-off runs | met |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | top 27 and 20, slice 26 and 15, multicast 28 and 16 | `make signoff` on 6f5b0ff, `runs/mutants.rst` | met |
| Bench run time | the twelve runs under 40 s of processor time together (the sign-off command's rule) | 30.2 s slice, 33.3 s multicast, 33.2 s top | `make signoff` on 6f5b0ff, idle machine | open: met on an idle machine only, 38.6 to 44.8 s on a loaded one (`runs/release.rst`) |

The specification accepts 64 to 128 queues per port. At 128 the design placed
205,524 cells, at 64 it placed 137,806, so 64 is built (`runs/sizing.rst`),
and each port serves 32 ONUs (`doc/interface.rst`).

## Building

The flow is driven by make, one target per stage and level, and a stage runs
again when the content of its inputs changes:

```
make synth-hqs_slice      # synthesis
make place-hqs_slice      # floorplan, power grid, scan chains and placement
make equiv-hqs_slice      # the placed netlist against the RTL
make final-hqs_slice      # clock tree, routing, extraction, GDS
make checks               # the project's own checks of the targets
make signoff              # every level to GDS, a whole sign-off run a level, the checks, the hand-off
make handoff              # build/handoff: GDS, LEF, Liberty, netlist, SPEF and SDC of every level,
                          # clock and flat timing reports, pin maps and a manifest
```

Results go to `build/LEVEL/`. The tools that the flow needs, and everything
that names a particular synthesis, layout, simulation or equivalence tool, are
in `tools/`; its README says which tool runs each step.

## Testing

The testbench (`tb/`) drives the whole top and checks it against the
interface specification; `tb/plan.rst` lists its runs. The partitions are
tested where they stand in the top. The test command is

```
signoff run signoff/hqs_top.toml --only lock,design,bench,coverage,mutants
```

`signoff` is the installed sign-off command. It is not part of this
repository, but the project needs it for every check, and its configuration
for each level is in `signoff/`. The limits that come from the specification
are in `signoff/LEVEL.limits.toml`.

CI runs `bash .ci/run`: the command above on every level, the three levels
side by side (coverage has been judged since RTL freeze, and the mutant check
since the testbench passed at every level), the flow through global placement
of `hqs_slice` with the equivalence check of its placed netlist, an early
sign-off run of the constraints on every level, and
`scripts/check_floorplan.tcl`, which holds the placed slice to its floorplan
and scan settings and is also run on the bad inputs in
`tests/cases/floorplan/`. The last dry run of `.ci/run` on a fresh clone with
an empty HOME and no variable but PATH set (commit 8e060d8, whose design,
flow and tests are those of 6f5b0ff, `CI_JOBS=6` while release runs shared
the machine) passed all 28 steps in 2,274 s, about 38 minutes. A dry run of
6f5b0ff on the earlier machine took 2,123 s.

The chip team's notes (block, pins, clocking, power, budgets, resets, scan and
the limits of this release) are in `doc/integration.rst`.
