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

The RTL and testbench of release 1.1 are in `rtl/` and `tb/`, with the change
that release 1.1 made as an ECO folded in, and `make signoff` builds them with
the flow into `build/LEVEL/`. Release 1.2, which recovers power without a
change of function, is in progress (`doc/plan.rst`, Power, and
`runs/power.rst`). The last release signed off is release 1.1; its state, its
targets and the history of release 1.0 are in `runs/releases.rst`.

Releases 1.0 (commit 6f5b0ff) and 1.1 (commit 46148ed) are built from their
own commits in a clone of their own, as `git checkout 46148ed && make
signoff`. Their lock check now reports the testbench as changed, since both
commits hold release 1.0's `tb/` and release 1.1 applied its patch to a copy.
The stage that made release 1.1 is kept for the next functional ECO
(`eco/README.rst`).

**Open.** `signoff/pending` is empty. These items stay open:

- The testbench's twelve runs take about the 40 s of processor time that the
  sign-off command asks for: on the idle machine 38.1 to 45.3 s for release
  1.0 and 42.9 to 49.5 s for release 1.1 over three rounds each, a difference
  within the spread, with instruction counts equal to 0.005%
  (`tb/plan.rst`, Run time). In the sign-off runs of release 1.1 from a fresh
  clone they took 31.5, 42.4 and 40.8 s at the slice, the multicast partition
  and the top. The bench has no margin.
- The DRC check of the top samples some of its windows (126 of 630 in
  release 1.0 and in release 1.1).
- Mutant survivors are answered in `tb/plan.rst`. One of them (the reset value
  of the quarter pulse of slice 2) is caught only by `make check-age-wrap`,
  which the mutant check does not run. Three quarters of the time wrap take
  about 325 s of simulation, eight times the bench's limit.
- A write of `DEBT_REPAY` that meets a walk visit can release the group one
  visit early or late (review row E1, stated in the interface).
- Power and IR drop rest on typical-only SRAM views and are estimates.

## Targets

These are the figures of release 1.1, the last release signed off, from its
ECO layouts of b827230 (`make eco`, the sign-off runs and `make checks` on
`build/eco` of that commit). `make signoff` from a fresh clone of b171adc
rebuilt those layouts bit for bit and gave the same figures. Release 1.2 will
replace them.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | flat setup slack +16.4 ps, on the credit inputs (slice +48.2, multicast +143.5, top +26.0 ps alone) | `make check-flat`, whole sign-off runs, ECO layouts of b827230 | met |
| Hold at SS and FF, flat | met | flat +8.9 ps at FF, inside `u_slice0` and `u_slice2` (the slice alone +14.4 ps) | `make check-flat`, ECO layouts of b827230 | met |
| Port budgets, from the mean clock arrival at the registers | 500 ps enqueue, 560 ps credits, 625 ps decisions, 4 ns ring | setup at SS +72.9 enqueue, +15.8 credits, +189.4 decisions, +4,981.5 ring; hold at FF +15.5 ps or more. The top is unchanged in release 1.1, and flat timing from its input ports gives +16.4 ps setup and +17.0 ps hold at FF | flat timing on 9eb1334, `doc/plan.rst` (External ports); `make check-flat` on the ECO layouts of b827230 | met |
| Decisions per slice | at least 400 M/s | 400 M/s | bench `+test=workload`, release 1.1 | met |
| Enqueue at the west pins to decision at the east pins | at most 15 cycles | 12 cycles, unicast and multicast | bench `+test=latency`, release 1.1 | met |
| Multicast decisions while groups are backlogged | one per four cycles | 500 in 500 slots | bench `+test=multicast` | met |
| Size | about 118,000 cells and 26 SRAMs | 153,169 cells after routing (28,239 a slice, 102 more than release 1.0), 26 SRAMs | `make check-cells-hqs_top`, ECO layouts of b827230 | 30% over the estimate, `doc/plan.rst` |
| Outline at RTL freeze | goal of the limits, within 1% | slice 123.552 x 78.84 um, multicast 70.416 x 78.84 um, top 341.712 x 170.64 um | whole sign-off runs | met |
| Utilization at RTL freeze | 54% slice, 52% multicast | 53.9%, 51.7% placed, the placement that the ECO keeps | `make check-util-LEVEL` on release 1.0's placement | met, within 0.7 and 0.9 points |
| Channels between partitions | at most 12 um | 11.664 um | `make check-channels`, ECO layouts of b827230 | met |
| Insertion delay, top clock pin to every flop and SRAM of each slice | at most 600 ps | 460.7 ps at SS | `make check-clock-hqs_top`, ECO layouts of b827230 | met |
| Skew | 80 ps in a partition, 100 ps across the hierarchy | 48.7 ps in a slice, 43.1 ps in the multicast partition, 60.8 ps across the hierarchy at SS; `ring_clk` 8.6 ps | `make check-clock-LEVEL`, ECO layouts of b827230 | met |
| Hold-repair cells | under 10% of cell area | 1.91% slice, 0.66% multicast, 1.63% top | `make check-cells-hqs_top`, ECO layouts of b827230 | met |
| SLVT cells | at most 32% | 3.5% of the design (13.5% top, 1.8% slice, 0.0% multicast) | `make check-cells-hqs_top`, ECO layouts of b827230 | met |
| Static IR drop | 1% partition, 2% top | top 1.00% VDD and 1.16% VSS from its 68 bumps; slice 0.58%, multicast 0.19% (estimates: SRAMs at 2 mW) | whole sign-off runs, ECO layouts of b827230, `runs/ir_bumps.rst` | met |
| Scan | every chain shifts | 18 chains, 25,482 flops | `make check-scan-hqs_top`, ECO layouts of b827230 | met |
| Reset | no unknown control output | 14 outputs known after reset | `make check-xreset`, release 1.1 sources | met |
| ONU time wrap | no unshaped ONU blocked at a quarter boundary | 32 ONUs written at the boundary, all decided | `make check-age-wrap`, release 1.1 sources | met |
| Coverage | 90% of lines and branches | lines and branches: top (the whole RTL) 99.1% and 98.3%, slice 98.8% and 98.3%, multicast 99.6% and 99.5% | whole sign-off runs, release 1.1 | met |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | top 27 and 20, slice 27 and 15, multicast 28 and 16 | whole sign-off runs, release 1.1, `runs/mutants.rst` | met |
| Bench run time | the twelve runs under 40 s of processor time together (the sign-off command's rule) | 42.9 to 49.5 s for release 1.1 and 38.1 to 45.3 s for release 1.0 on the idle machine, three rounds each | `tb/plan.rst` (Run time) | open: no margin, and over 40 s in most rounds |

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

Results go to `build/LEVEL/`. A functional ECO on the routed layouts of a
release is `make eco ECO_BASE=...` (`eco/README.rst`), into `build/eco/`. The tools
that the flow needs, and everything that names a particular synthesis, layout,
simulation or equivalence tool, are in `tools/`; its README says which tool
runs each step.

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

CI runs `bash .ci/run`: it runs the command above on every level, the three levels side by side (coverage
has been judged since RTL freeze, and the mutant check since the testbench
passed at every level), builds the flow through global placement of
`hqs_slice` with the equivalence
check of its placed netlist, runs an early sign-off run of the constraints on
every level, and runs `scripts/check_floorplan.tcl`, which holds the placed
slice to its floorplan and scan settings and is also run on the bad inputs in
`tests/cases/floorplan/`.

A dry run of `.ci/run` on a fresh clone of b171adc (release 1.1's sources
applied by patch), with an empty HOME, only PATH set and `CI_JOBS=4`, on an
otherwise idle machine, passed all 29 of its steps in 2,124 s.

The chip team's notes (block, pins, clocking, power, budgets, resets, scan and
the limits of this release) are in `doc/integration.rst`.
