# Ujiji-RSU

Ujiji-RSU removes row-varying wobble from the 8-bit YUV 4:2:0 video of a
four-sensor camera before the encoder. It fits a smooth displacement to the
encoder's block motion vectors at 16 knots per frame, separates jitter from
pan per knot, and resamples each 128-sample stripe with Catmull-Rom filters
from a ring of source rows. The block `rsu` is one flat ASAP7 macro at
1.0 GHz with nine SRAMs, and also carries the image pipeline's 272-bit write
path through two register stages.

<img src="doc/images/rsu_routed.png" width="480" alt="routed layout of rsu">

The picture is the routed block (tile SRAMs in the south-west around the
central channel, the knot memory in the north-east, the pass-through on M6
across the north band), from `make images`.

## Targets and results

The block is **signed off**: sign-off run 2 gave SIGNOFF PASS, and the
project's own checks passed on the same layout. The layout was built by
`make gds views` at commit 86782b9 and judged by `signoff run
signoff/rsu.toml --record` with the configuration of commit f0c6977; the
outline was frozen afterwards at the same size (commit cbb38b0 rebuilds
the same final DEF). Paths and power through the SRAMs rest on their
typical-only views and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| setup at SS 0.63 V 100 C, func, 1.0 GHz | 0 or better | +24.8 ps | sign-off run 2 |
| hold at FF, func and shift | 0 or better | +6.3 ps | sign-off run 2 |
| shift at 200 MHz, setup at SS | 0 or better | +1.97 ns | sign-off run 2 |
| throughput | 1.0 sample per lane per cycle | 1.000 | bench `+test=workload` |
| standard cells | about 50,000 | 52,526 placed, 44,897 synthesized, `LANES` 4 | sign-off run 2 |
| utilization at the floorplan | 53% | 52.95% | `make floorplan` |
| outline | about 1.5 wide by 1 high | core 203.148 x 135.54 um, die 211.788 x 144.18 um | sign-off run 2 |
| SLVT share | at most 28% | 0% | `make own-signoff` |
| slice placement, routed | 95% within 1 um | 100% (1,544 of 1,544) | `make own-signoff` |
| static IR drop per rail at SS | within 3% | 2.05% (12.9 mV), supplies over the M9 pins | sign-off run 2 |
| pins, layers, signals on M1 to M7 | as specified | met | `make check-floorplan`, sign-off routing |
| DRC, LVS | no error beyond a stock block's | 0 | sign-off run 2 |
| scan | 16 chains, never mixing clocks | 16 chains, every bit shifted | `make own-signoff` |
| register slices at every stream and AXI4-Lite channel | no input-to-output path | none in func | `make port-paths` on the final DEF |

Power at the workload is 69.4 mW, of which 53.8 mW is the SRAMs'. Run
records and the table of runs are in `runs/`; the sign-off summary is in
`runs/excerpts/signoff_run2.txt`.

## Status

Closed: the interface manual and the plan, the bit-exact reference model,
the whole RTL at full size (frozen at commit 5abc34c), the self-checking
testbench (nine runs, 99.0% of lines and 96.9% of branches, 48 of 50
mutants caught), constraints for both modes, the flow from synthesis to
GDS with scan, slices, clock tree, routing and a scripted ECO stage, the
hand-off views, and sign-off.

Open, and listed where they stand:

- The DRC deck of the sign-off judged 66 of the die's 330 windows, and two
  runs with other seeds judged two more draws; the rest is unjudged.
- The IR drop counts the block alone, fed over its M9 strap pins; the SoC's
  bump map is not known here.
- Two mutants survive, with reasons in `tb/README.rst`.
- The equivalence of the final netlist rests for 867 of 29,630 compare
  points on 20,000 random cycles rather than a proof.
- `signoff/pending` is empty.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs the reference model's tests, `signoff run signoff/rsu.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the
floorplan check, the scan shift simulation, the SLVT count, the slice
rule and the port-to-port path check with their self-tests on faulty inputs, the equivalence check of the
placed netlist and the early sign-off checks on the placed DEF.

`make` builds the GDS from the RTL; `make views` writes the hand-off views
(GDS, LEF, Liberty at SS and FF, SPEF, netlist and SDC) to
`build/rsu/views/`; `make signoff` rebuilds what changed, runs the sign-off
command and then the project's own checks. Every stage writes its database
under `build/rsu/` and reruns only when its inputs change.

The project needs the `signoff` command, which is the sign-off of record,
OpenROAD and KLayout with the ASAP7 platform of OpenROAD-flow-scripts,
Verilator, Python 3 with pytest, ImageMagick for the pictures, and the
team's synthesis, layout, simulation and equivalence tools, whose versions
and roles are listed in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `rsu` |
| `tb/` | testbench, simulation models, four-state check, scan shift bench |
| `model/` | bit-exact reference model and its tests |
| `tests/` | generator of the bench's cases, generated cases, faulty inputs |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one script per stage and the settings by stage |
| `tools/` | the tool include, the synthesis script, the router's hooks, tool versions |
| `scripts/` | CI, own checks, GDS merge, pictures |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface manual, integration notes, design review |
| `runs/` | table of runs, run records, report excerpts |
