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

**Release 1.2** recovers power without a change of function: each SRAM port
is clocked only in the cycles that use it, and the queue, ONU and multicast
group state is clocked in banks behind gates that open on their events
(`doc/plan.rst`, Power recovery; `runs/power.rst` for the breakdown that chose
them; `runs/power_gating.rst` for the implementation). The block draws
88.6 mW on the workload run at TT, against 181.7 mW in release 1.1 and the
specification's target of 140 mW. The RTL and testbench of release 1.1 are
folded into `rtl/` and `tb/`, the testbench is the locked one, and
`make signoff` builds every level from `rtl/` into `build/LEVEL/`.

**Signed off.** Whole sign-off runs with `--record` on the layouts built
from the sources of 7a61fb0 gave SIGNOFF PASS at `hqs_slice` (28 checks), `hqs_mcast` (28
checks) and `hqs_top` (29 checks, with the levels check and the die area
goal), and every own check passed (`make checks`). The review of the clock
gating is in `doc/design_review.rst` (rows G1 to G7).

**Not yet run** for release 1.2: the release runs (`--release`) and
`make signoff` from a fresh clone with an empty build folder.

Releases 1.0 (commit 6f5b0ff) and 1.1 (commit 46148ed) are built from their
own commits in a clone of their own, as `git checkout 46148ed && make
signoff`. Their lock check now reports the testbench as changed, since both
commits hold release 1.0's `tb/` and release 1.1 applied its patch to a copy.
Their state and history are in `runs/releases.rst`. The stage that made
release 1.1 as an ECO is kept for the next functional ECO (`eco/README.rst`).

**Open.** `tb/pending` lists one item, a surviving mutant in the new logic
(below). These items stay open:

- The testbench's twelve runs should take under 40 s of processor time, as
  the sign-off command asks. They took 28.2 to 32.7 s in the sign-off runs of
  release 1.2, but went over 40 s in earlier rounds on a loaded machine
  (`tb/plan.rst`, Run time), and the testbench is locked in this release.
- The DRC check of the top samples some of its windows.
- Mutant survivors are answered in `tb/plan.rst`. One is in the logic that
  release 1.2 added: the enable of the multicast length SRAM's clock gate
  stuck at 1 clocks the memory in idle cycles and changes no pin or register.
  It needs a test of clock activity, which the locked bench lacks
  (`tb/pending`). Another (the reset value of the quarter pulse of slice 2) is
  caught only by `make check-age-wrap`, which the mutant check does not run.
- A write of `DEBT_REPAY` that meets a walk visit can release the group one
  visit early or late (review row E1, stated in the interface).
- Power and IR drop rest on typical-only SRAM views and are estimates. The
  specification's 2 mW an SRAM is 52 mW of the block's power, which no design
  change moves.

## Targets

Figures of release 1.2 come from the layouts that `make signoff` built from
the sources of 7a61fb0, the whole sign-off runs on them and `make checks`
(`runs/power_gating.rst`). Later commits change no input of the flow or of
the sign-off runs.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | flat setup slack +23.9 ps, in the top (slice +116.4, multicast +123.5, top +31.5 ps alone) | `make check-flat`, whole sign-off runs | met |
| Hold at SS and FF, flat | met | flat +12.7 ps at FF (the slice alone +15.2 ps) | `make check-flat`, whole sign-off runs | met |
| Port budgets, from the mean clock arrival at the registers | 500 ps enqueue, 560 ps credits, 625 ps decisions, 4 ns ring | flat timing from the input ports +28.4 ps setup at SS and +16.8 ps hold at FF, to the output ports +76.5 ps and +23.8 ps; each port group within its budget in the top's run | `make check-flat`, the top's whole sign-off run | met |
| Decisions per slice | at least 400 M/s | 400 M/s | bench `+test=workload` | met |
| Enqueue at the west pins to decision at the east pins | at most 15 cycles | 12 cycles, unicast and multicast | bench `+test=latency` | met |
| Multicast decisions while groups are backlogged | one per four cycles | 500 in 500 slots | bench `+test=multicast` | met |
| Power, workload run at TT | at most 140 mW | 88.6 mW for the block (slice 19.6 mW each, multicast 5.7 mW), 181.7 mW in release 1.1 (estimates: SRAMs at 2 mW) | whole sign-off runs, `runs/power_gating.rst` | met |
| Size | about 118,000 cells and 26 SRAMs | 155,797 cells after routing (28,747 a slice), 26 SRAMs | `make check-cells-hqs_top` | 32% over the estimate, `doc/plan.rst` |
| Outline at RTL freeze | goal of the limits, within 1% | slice 123.552 x 78.84 um, multicast 70.416 x 78.84 um, top 341.712 x 170.64 um, as in release 1.1 | whole sign-off runs | met |
| Utilization | 54% slice, 52% multicast at RTL freeze | 53.7% and 52.0% placed (53.9% and 51.7% at RTL freeze) | `make check-util-LEVEL` | met, within 0.7 and 0.9 points |
| Channels between partitions | at most 12 um | 11.664 um | `make check-channels` | met |
| Insertion delay, top clock pin to every flop and SRAM of each slice | at most 600 ps | 448.1 ps at SS | `make check-clock-hqs_top` | met |
| Skew, with the SRAM pins | 80 ps in a partition, 100 ps across the hierarchy | 59.2 ps in a slice, 32.9 ps in the multicast partition, 60.1 ps across the hierarchy at SS; `ring_clk` 7.5 ps | `make check-clock-LEVEL` | met |
| Hold-repair cells | under 10% of cell area | 3.20% slice, 2.29% multicast, 1.42% top | `make check-cells-hqs_top` | met |
| SLVT cells | at most 32% | 4.6% of the design (12.8% top, 3.5% slice, 0.1% multicast) | `make check-cells-hqs_top` | met |
| Static IR drop | 1% partition, 2% top | top 0.47% VDD and 0.55% VSS from its 68 bumps; slice 0.23%, multicast 0.13% (estimates) | whole sign-off runs, `runs/ir_bumps.rst` | met |
| Scan | every chain shifts | 18 chains, 25,482 flops, through every gated bank | `make check-scan-hqs_top` | met |
| Reset | no unknown control output | 14 outputs known after reset | `make check-xreset` | met |
| ONU time wrap | no unshaped ONU blocked at a quarter boundary | 32 ONUs written at the boundary, all decided | `make check-age-wrap` | met |
| Coverage | 90% of lines and branches | lines and branches: top (the whole RTL) 99.1% and 98.3%, slice 98.8% and 98.3%, multicast 99.6% and 99.5% | whole sign-off runs | met |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | top 27 and 20, slice 28 and 15, multicast 27 and 16 | whole sign-off runs, `runs/mutants.rst` | met |
| Bench run time | the twelve runs under 40 s of processor time together (the sign-off command's rule) | 28.2 s (slice), 32.1 s (multicast) and 32.7 s (top) in the bench checks of the whole sign-off runs, against 31.5, 42.4 and 40.8 s in release 1.1's runs from a fresh clone; the machine's load differed between them | `tb/plan.rst` (Run time) | open: no margin, bench locked |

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
