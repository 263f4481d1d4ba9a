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

**The multicast partition is signed off** (SIGNOFF PASS, whole run of
commit 5445421, `runs/signoff_mcast.rst`); the slice and the top are not yet.
The RTL is frozen at commit e91e5bc (`runs/rtl_freeze.rst`). Every level
reaches a routed layout and a GDS, all twelve runs of the testbench pass at
every level, and flat timing across the four slice copies, the multicast
partition and the top meets setup and hold in both modes at SS and FF
(`runs/hierarchy.rst`). The slice's whole run on the frozen RTL passes 26
checks with only the mutant check open (`runs/signoff_slice.rst`), and the
top's passes 27, LVS, DRC, timing, gate-level simulation, coverage, power and
IR among them (`runs/signoff_top.rst`). The figures of the three runs are in
`runs/signoff.csv`.

Open, with their figures in `signoff/pending`: the mutant check over all
modules at the slice (24 of 30 caught) and at the top (25 of 30), where 26
are needed; most survivors change nothing that a testbench can see
(`runs/mutants.rst`). The top's levels check waits for the slice to pass its
whole run.

## Targets

Figures from the layouts built at commit 45a7f6b (RTL of e91e5bc) unless a
row says otherwise; `runs/runs.rst` lists every run with its commit.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | flat setup slack +20.7 ps (slice +61.0, multicast +107.3, top +20.7 ps) | `make check-flat`, `runs/hierarchy.rst` | met |
| Hold at SS and FF, flat | met | flat +9.6 ps at FF, seen on all four slice copies (+14.3 ps inside each) | `make check-flat` | met |
| Port budgets from the top clock pin | 500 ps enqueue, 560 ps credits, 625 ps decisions, 4 ns ring | met flat: +79.7 ps from the inputs, +92.3 ps to the outputs at SS | `make check-flat` | met |
| Decisions per slice | at least 400 M/s | 400 M/s | bench `+test=workload` | met |
| Enqueue at the west pins to decision at the east pins | at most 15 cycles | 12 cycles, unicast and multicast | bench `+test=latency` | met |
| Multicast decisions while groups are backlogged | one per four cycles | 500 in 500 slots | bench `+test=multicast` | met |
| Size | about 118,000 cells and 26 SRAMs | 150,676 cells after routing, 26 SRAMs | `make check-cells-hqs_top` | 28% over the estimate, see `runs/sizing.rst` |
| Utilization at RTL freeze | 54% slice, 52% multicast | 55.6%, 53.3% placed; outlines for the targets in `runs/rtl_freeze.rst` | `make check-util-LEVEL` | within 3 points |
| Channels between partitions | at most 12 um | 11.664 um | `make check-channels` | met |
| Insertion delay, top clock pin to every flop and SRAM of each slice | at most 600 ps | 444.1 ps at SS | `make check-clock-hqs_top` | met |
| Skew | 80 ps in a partition, 100 ps across the hierarchy | 75.2 ps in a slice, 45.1 ps in the multicast partition, 76.8 ps across the hierarchy at SS; `ring_clk` 11.7 ps | `make check-clock-hqs_top` | met |
| Hold-repair cells | under 10% of cell area | 1.25% slice, 0.64% multicast, 1.37% top | `make check-cells-hqs_top` | met |
| SLVT cells | at most 32% | 3.3% of the design (12.8% top, 1.7% slice, 0.2% multicast) | `make check-cells-hqs_top` | met |
| Static IR drop | 1% partition, 2% top | slice 0.63% (e4b8246), multicast 0.18% | `runs/signoff_slice.rst`, `runs/signoff_mcast.rst` | met |
| Scan | every chain shifts | 18 chains, 25,466 flops | `make check-scan-hqs_top` | met |
| Reset | no unknown control output | 14 outputs known after reset | `make check-xreset` | met |
| Coverage | 90% of lines and branches | lines and branches: top 98.9% and 98.1%, slice 98.8% and 98.3%, multicast 99.1% and 99.1% | whole runs of the top and the multicast partition, `--only coverage` on the slice | met |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | multicast 28 and 16, slice 24 and 14, top 25 and 20 | `runs/mutants.rst` | met at the multicast level; slice and top open |

The architects accept 64 to 128 queues per port. At 128 the design placed
205,524 cells, at 64 it placed 137,806, so 64 is built (`runs/sizing.rst`).

## Building

The flow is driven by make, one target per stage and level, and a stage runs
again when the content of its inputs changes:

```
make synth-hqs_slice      # synthesis
make place-hqs_slice      # floorplan, power grid, scan chains and placement
make equiv-hqs_slice      # the placed netlist against the RTL
make final-hqs_slice      # clock tree, routing, extraction, GDS
make checks               # the project's own checks of the targets
make signoff              # every level to GDS, a whole sign-off run a level, then the checks
```

Results go to `build/LEVEL/`. The tools that the flow needs, and everything
that names a particular synthesis, layout, simulation or equivalence tool, are
in `tools/`; its README says which tool runs each step.

## Testing

The testbench (`tb/`) drives the whole top and checks it against the
interface specification; `tb/plan.rst` lists its runs. The partitions are
tested where they stand in the top. The test command is

```
signoff run signoff/hqs_top.toml --only lock,design,bench,coverage
```

`signoff` is the installed sign-off command. It is not part of this
repository, but the project needs it for every check, and its configuration
for each level is in `signoff/`. The limits that come from the specification
are in `signoff/LEVEL.limits.toml`.

CI runs `bash .ci/run`: the command above on every level (coverage is
judged since RTL freeze; the mutant check takes 10 to 15 minutes a level and
runs in the whole sign-off runs only), the flow through
global placement of `hqs_slice` with the equivalence check of its placed
netlist, an early sign-off run of the constraints on every level, and
`scripts/check_floorplan.tcl`, which holds the placed slice to its floorplan
and scan settings and is also run on the bad inputs in
`tests/cases/floorplan/`.
