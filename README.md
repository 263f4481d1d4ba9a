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

**Release 1.3** mends four defects of release 1.2's RTL, each with a test in
the testbench that failed before the mend (`runs/release_1_3.rst`):

- the port shaper's token count stops at -2^25 (-131,072 bytes), where it
  stopped at -8,192 bytes and let a port under heavy multicast send unicast
  above its `PORT_RATE`;
- a port that both classes want is held by the class with the larger
  deficit, only the holder is charged, and unicast at a port that multicast
  holds leaves the last entry, so a multicast head backlogged under full
  framers is decided within the bound that `doc/interface.rst` (Resolution)
  states, where multicast to five or more ports used to stop;
- `enqN_ready` is 0 from the edge at which the synchronized reset asserts, so
  no event is taken at the edge at which the lanes are reset;
- a stall is reached once the counter is at or above `STALL_LIMIT`, so a
  limit lowered during a stall takes effect.

The top's constraints now derate the SRAMs by 10% in the flat timing run, as
the partitions' do, and the clock tree's skew limit is 62 ps at every level.
The interface states the resolution rule with its bounds, the reset timing
edge by edge, and the rules that a verifier had to guess before. Release 1.3
keeps release 1.2's power recovery: the block draws 88.5 mW on the workload
run at TT, against 181.7 mW in release 1.1 and the specification's target of
140 mW.

**Signed off.** `make signoff RECORD=1` from a clean checkout of 21f0444,
with an empty build folder, built every level from synthesis and gave SIGNOFF
PASS at `hqs_slice` (28 checks), `hqs_mcast` (28 checks) and `hqs_top` (29
checks, with the levels check and the die area goal), every own check passed
(`make checks`) and the hand-off was written. The two reviews of the
resolution rule are in `doc/design_review.rst` (rows R1 to R18 and F1 to
F11). The release runs (`--release`) on the same layouts gave SIGNOFF PASS at
all three levels (29, 29 and 30 checks, `runs/release_1_3.rst`).

Releases 1.0 (commit 6f5b0ff) and 1.1 (commit 46148ed) are built from their
own commits in a clone of their own, as `git checkout 46148ed && make
signoff`. Release 1.2 (a7d0d36, whole sign-off runs of b1dacc7) was signed
off but not released. The state and history of all three are in
`runs/releases.rst`. The ECO stage that made release 1.1 (`eco/`, run last at
46148ed on the layouts of release 1.0) stays out of the build and of CI, for
the next functional ECO (`eco/README.rst`).

**Open.** `tb/pending` lists one item, a surviving mutant. These items stay
open:

- The enable of the multicast length SRAM's clock gate stuck at 1 clocks the
  memory in idle cycles and changes no pin or register. It needs a test of
  clock activity, which the bench lacks (`tb/pending`). The other mutant
  survivors are answered in `tb/plan.rst`. One (the reset value of the
  quarter pulse of slice 2) is caught only by `make check-age-wrap`, which the
  mutant check does not run.
- The DRC check samples some windows of each level (36 of 104 in the slice,
  36 of 64 in the multicast partition, 126 of 630 at the top).
- A write of `DEBT_REPAY` that meets a walk visit can release the group one
  visit early or late (review row E1, stated in the interface).
- While multicast holds a port that has fewer than two free entries, unicast
  there waits for the multicast decision, which waits on the framers of its
  whole mask. With `FRAMER_DEPTH` at 1 every such wait is of this kind. The
  interface states it, and a stuck framer is handled by `STALL_STATUS` and
  `PORT_DISABLE`.
- Power and IR drop rest on typical-only SRAM views and are estimates. The
  specification's 2 mW an SRAM is 52 mW of the block's power, which no design
  change moves.

## Targets

Figures of release 1.3 come from the layouts that `make signoff` built from a
clean checkout of 21f0444, the whole sign-off runs on them and `make checks`
(`runs/release_1_3.rst`). Later commits change only documents and records.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | flat setup slack +29.3 ps, in the top (slice +74.5, multicast +117.4, top +34.0 ps alone) | `make check-flat`, whole sign-off runs | met |
| Hold at SS and FF, flat | met | flat +10.8 ps at FF (the slice alone +15.6 ps) | `make check-flat`, whole sign-off runs | met |
| Port budgets, from the mean clock arrival at the registers | 500 ps enqueue, 560 ps credits, 625 ps decisions, 4 ns ring | flat timing from the input ports +33.3 ps setup at SS and +10.8 ps hold at FF, to the output ports +73.9 ps and +25.8 ps; each port group within its budget in the top's run | `make check-flat`, the top's whole sign-off run | met |
| Decisions per slice | at least 400 M/s | 400 M/s | bench `+test=workload` | met |
| Enqueue at the west pins to decision at the east pins | at most 15 cycles | 12 cycles, unicast and multicast | bench `+test=latency` | met |
| Multicast decisions while groups are backlogged | one per four cycles | 375 decisions in 1,500 cycles, every slot, with 32 groups held | bench `+test=multicast` | met |
| Power, workload run at TT | at most 140 mW | 88.5 mW for the block (slice 19.6 mW each, multicast 5.6 mW), 181.7 mW in release 1.1 (estimates: SRAMs at 2 mW) | whole sign-off runs, `runs/release_1_3.rst` | met |
| Size | about 118,000 cells and 26 SRAMs | 155,441 cells after routing (28,747 a slice), 26 SRAMs | `make check-cells-hqs_top` | 32% over the estimate, `doc/plan.rst` |
| Outline at RTL freeze | goal of the limits, within 1% | slice 123.552 x 78.84 um, multicast 70.416 x 78.84 um, top 341.712 x 170.64 um, as in release 1.1 | whole sign-off runs | met |
| Utilization | 54% slice, 52% multicast at RTL freeze | 53.5% and 52.0% placed (53.9% and 51.7% at RTL freeze) | `make check-util-LEVEL` | met, within 0.7 and 0.9 points |
| Channels between partitions | at most 12 um | 11.664 um | `make check-channels` | met |
| Insertion delay, top clock pin to every flop and SRAM of each slice | at most 600 ps | 454.2 ps at SS | `make check-clock-hqs_top` | met |
| Skew, with the SRAM pins | 80 ps in a partition, 100 ps across the hierarchy | 62.3 ps in a slice, 37.0 ps in the multicast partition, 63.9 ps across the hierarchy at SS; `ring_clk` 35.8 ps | `make check-clock-LEVEL` | met |
| Hold-repair cells | under 10% of cell area | 3.43% slice, 2.08% multicast, 1.69% top | `make check-cells-hqs_top` | met |
| SLVT cells | at most 32% | 3.7% of the design (14.5% top, 2.0% slice, 0.1% multicast) | `make check-cells-hqs_top` | met |
| Static IR drop | 1% partition, 2% top | top 0.49% VDD and 0.55% VSS from its 68 bumps; slice 0.22%, multicast 0.17% (estimates) | whole sign-off runs, `runs/ir_bumps.rst` | met |
| Scan | every chain shifts | 18 chains, 25,482 flops, through every gated bank | `make check-scan-hqs_top` | met |
| Reset | no unknown control output | 14 outputs known after reset | `make check-xreset` | met |
| ONU time wrap | no unshaped ONU blocked at a quarter boundary | 32 ONUs written at the boundary, all decided | `make check-age-wrap` | met |
| Coverage | 90% of lines and branches | lines and branches: top (the whole RTL) 99.2% and 98.5%, slice 99.1% and 98.6%, multicast 99.6% and 99.5% | whole sign-off runs | met |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control logic | top 27 and 20, slice 28 and 15, multicast 27 and 16 | whole sign-off runs, `tb/plan.rst` | met |
| Bench run time | the twelve runs under 40 s of processor time together (the sign-off command's rule) | 18.3 s (slice), 18.9 s (multicast) and 18.3 s (top) in the bench checks of the whole sign-off runs | whole sign-off runs | met |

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

A dry run of `.ci/run` on a fresh clone of 385cefa (release 1.3), with an
empty HOME, only PATH set and `CI_JOBS=4`, passed all 28 of its steps in
1,520 s while the release runs shared the machine.

The chip team's notes (block, pins, clocking, power, budgets, resets, scan and
the limits of this release) are in `doc/integration.rst`.
