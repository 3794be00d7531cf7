# Ujiji-RSU

Ujiji-RSU removes row-varying wobble from the 8-bit YUV 4:2:0 video of a
four-sensor camera before the encoder. It fits a smooth displacement to the
encoder's block motion vectors at 16 knots per frame, separates jitter from
pan per knot, and resamples each 128-sample stripe with Catmull-Rom filters
from a ring of source rows. The block `rsu` is one flat ASAP7 macro at
1.0 GHz with nine SRAMs, and also carries the image pipeline's 272-bit write
path through two register stages.

<img src="doc/images/rsu_placed.png" width="480" alt="placed layout of rsu">

The picture is the placed design (tile SRAMs in the south-west around the
central channel, the knot memory in the north-east), from `make images`.

## Targets and results

The design is **not signed off**. It has been carried through placement;
the clock tree, routing and the sign-off run are open. Figures come from
commit 7d1d1a0 (layout: `make place`, `make congestion`; bench: `signoff run
--only lock,design,bench,coverage,mutants`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz | placed, ideal clocks: WNS 0, worst slack +37.6 ps | trial placement |
| hold at FF | 0 ps or better | -10.3 ps before the clock tree | trial placement |
| throughput | 1.0 sample per lane per cycle | 1.000 | bench `+test=workload` |
| standard cells | about 50,000 | 50,129 placed (46,346 synthesized), `LANES` 4 | trial placement |
| utilization at the floorplan | 53% | 52.98% | trial placement |
| outline | about 1.5 wide by 1 high | core 204.12 x 136.08 um, die 212.76 x 144.72 um | trial placement |
| SLVT share | at most 28% | 0 (LVT and RVT only) | trial placement |
| slice placement | 95% within 1 um, routed | 99.9% after placement | trial placement |
| global-route overflow | none | 0 on every layer, M6 at 20.1% | trial placement |
| IR drop per rail | within 3% | not measured | |
| signoff | SIGNOFF PASS | front end only: lock, design, bench, coverage, mutants pass | bench |

Run records and the table of runs are in `runs/`. Every open item stands in
`signoff/pending`.

## Status

Closed: the interface manual and the plan, the bit-exact reference model,
the whole RTL at full size, the self-checking testbench (nine runs, 99% of
lines and 96.9% of branches, 48 of 50 mutants caught), constraints for both
modes, and the flow through synthesis, floorplan, power grid, scan swap and
stitching, slice placement and placement, with the floorplan check,
equivalence of the placed netlist and the early sign-off checks.

Open: clock tree, routing, hold repair, ECO stage, GDS, the whole sign-off
run, IR drop and the strap pitch that follows from it, the scan shift
simulation, the SLVT count script, RTL freeze and the hand-off views.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs the reference model's tests, `signoff run signoff/rsu.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check
and its self-test on a faulty DEF, the equivalence check of the placed
netlist and the early sign-off checks on the placed DEF. The main make
targets are `synth`, `floorplan`, `place`, `congestion`, `check-floorplan`,
`eqcheck`, `early` and `picture`; every stage writes its database under
`build/rsu/` and reruns only when its inputs change.

The project needs the `signoff` command, which is the sign-off of record,
OpenROAD with the ASAP7 platform of OpenROAD-flow-scripts, Verilator,
Python 3 with pytest, and the team's synthesis, layout, simulation and
equivalence tools, whose versions and roles are listed in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `rsu` |
| `tb/` | testbench, SRAM and clock-gate simulation models, four-state check |
| `model/` | bit-exact reference model and its tests |
| `tests/` | generator of the bench's cases and the generated cases |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one script per stage and the settings by stage |
| `tools/` | the tool include, the synthesis script, tool versions |
| `scripts/` | CI, the floorplan check, pictures |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface manual, integration notes, design review |
| `runs/` | table of runs and run records |
