# Ujiji-RSU

Ujiji-RSU removes row-varying wobble from the 8-bit YUV 4:2:0 video of a
four-sensor camera before the encoder. It fits a smooth displacement to the
encoder's block motion vectors at 16 knots per frame, separates jitter from
pan per knot, and resamples each 128-sample stripe with Catmull-Rom filters
from a ring of source rows. The block `rsu` is one flat ASAP7 macro at
1.0 GHz with nine SRAMs, and also carries the image pipeline's 272-bit write
path through two register stages.

<img src="doc/images/rsu_plan.png" width="640" alt="final layout of rsu by floorplan class">

The final layout by floorplan class, without wires (`make images`): the
eight tile SRAMs in the south-west around the central channel, the knot
memory in the north-east, the 640 alignment registers in the channel, the
904 resampler registers in slices by lane and stage, and the 544
pass-through registers in their west and east columns. Marks outside the
die show the signal pins by group and side. `doc/images/rsu_routed.png`
shows the routed block.

## Releases

| release | commit | what it is | sign-off |
|---|---|---|---|
| 1.0 | 6ba1d52 | revision 1, the block as first signed off | sign-off runs 6 and 7, SIGNOFF PASS |
| 1.1 | 6bad4b5 | revision 2 (`STATUS.clamped`, `ID` 0x52535502), an ECO on the final database of 1.0; the release 1.0 layout is rebuilt beside it, with a capture mode, `USE CLOCK` on the clock pins and the findings below | sign-off run 10, SIGNOFF PASS with the release bars for `rsu` and `rsu_eco1` |
| 1.2 | 56e5a0d | revision 2 with 73 islands of spare cells, the tape-out database; added to the final database of 1.1, which stays buildable beside it with 1.0 | sign-off run 14, SIGNOFF PASS with the release bars for `rsu`, `rsu_eco1` and `rsu_spare` |

No tag is kept: each release is named by its commit. A checkout of the
release 1.2 commit builds all three: `make` builds the layout of release
1.0 in `build/rsu/`, unchanged from commit 6ba1d52, `make eco1-final`
applies the ECO to it in `build/eco1/`, and `make spare-final` adds the
spare islands to that in `build/spare/` (see below).

<img src="doc/images/rsu_spare.png" width="640" alt="spare islands over the layout of release 1.2">

The 73 spare islands of release 1.2 (`make picture-spare`), spare logic in
red and spare flops in blue, with the keep-outs dashed: the alignment slot
block, the resampler stage columns and the pass-through columns.

## Targets and results

All three levels are **signed off** at commit 56e5a0d, release 1.2. Sign-off
run 14, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that
commit with an empty build folder, rebuilt the layout of release 1.0, the
ECO on it and the spare islands on that, and gave SIGNOFF PASS with the
release bars for `rsu` (30 checks passed), `rsu_eco1` (31) and `rsu_spare`
(31), among them the lock, the rebuilt views, the goals and the record of
`runs/signoff.csv`. The project's own checks passed on all three layouts,
and the checkout was left unmodified. The same run on commit 5edb56f (run
13) passed the sign-off of all three levels, but the floorplan check among
the own checks counted the 146 spare flops as scan flops outside the
chains. The figures below are run 14's, equal to those of runs 10, 12 and
13. Paths and power through the SRAMs rest on their typical-only views and
are estimates.

| target | specification | release 1.0 (`rsu`) | release 1.1 (`rsu_eco1`) | release 1.2 (`rsu_spare`) |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C, func, 1.0 GHz | 0 or better | +23.7 ps | +23.7 ps | +23.7 ps |
| hold at FF, func, shift and capture | 0 or better | +4.9 ps | +1.5 ps | +1.5 ps |
| shift and capture at 200 MHz, setup at SS | 0 or better | +2.04 ns | +2.04 ns | +2.04 ns |
| throughput | 1.0 sample per lane per cycle | 1.000 | 1.000 | 1.000 |
| standard cells | planned size 58,261 at `LANES` 4 (plan, section Size) | 58,261 placed, 49,083 synthesized | 58,334 placed, 73 added by the ECO | 59,283 placed, 949 spare and tie cells added |
| outline, die area | about 1.5 wide by 1 high; die at most 30,536 um2 | 211.788 x 144.18 um (30,536 um2) | unchanged | unchanged |
| SLVT share | at most 28% | 0% | 0% | 0% |
| slice placement, routed | 95% within 1 um | 100% (1,544 of 1,544) | 100% | 100% |
| static IR drop per rail at SS | within 3% | 2.46% (15.5 mV, VSS), supplies over the M9 pins | 2.46% | 2.46% |
| power at the workload, estimate | | 69.98 mW, 53.8 mW of it the SRAMs' | 69.99 mW | 69.99 mW |
| DRC, LVS | no error beyond a stock block's | 0 | 0 | 0, on the default draw and seven more |
| equivalence with the RTL | proved | 9,584 of 9,584 registers | 9,594 of 9,594 registers of the patched RTL | as 1.1 |
| scan | 16 chains, never mixing clocks | 16 chains, every bit shifted | 16 chains, 10 flops added, every bit shifted | as 1.1, no spare on a chain |
| register slices at every stream and AXI4-Lite channel | no input-to-output path | none in func | none in func | none in func |
| change: cells added, removed, moved; nets rerouted | from the change | | 73, 0, 0; 171 (at most 173) | 949, 0, 0; 199 (at most 219) |
| spare islands | every register within 20 um of one (plan, section Spare cells) | | | 73 islands, worst 19.17 um |

Run records and the table of runs are in `runs/`: `runs/closure.rst` for
release 1.0, `runs/eco1.rst` for the ECO, `runs/spares.rst` for the spare
islands, the sign-off log of run 14 in `runs/excerpts/signoff_run14.txt`,
and the worst paths of each class in `runs/excerpts/paths_classes.txt`.

## Hand-off

`views/` holds the LEF, the Liberty models at SS and FF and the SDCs of
the three modes of release 1.0, `views/rsu_eco1/` those of release 1.1 and
`views/rsu_spare/` those of release 1.2, the tape-out database; the
sign-off holds each equal to the one that `make views`, `make views-eco1`
or `make views-spare` rebuilds. GDS, netlist, SPEF and the slice report are
built into `build/rsu/views/`, `build/eco1/views/` and
`build/spare/views/`. The integration notes (`doc/integration.rst`) give
the views, the pins and what changes for an integrator from 1.0 to 1.1 and
from 1.1 to 1.2, with the pin tables in `doc/pins.rst`. The
interface manual of revision 2 is the patch `eco/eco1/interface.patch`,
which `make eco1-source` applies to `build/eco1/src/doc/interface.rst`.

Found in the review of release 1.1 and dealt with in release 1.2: `make -n
signoff` ran the sign-off, and now runs nothing (`make signoff-dry-check`,
which failed on the old target); the revision-2 bench now sweeps a clear
against a clamp on every sensor and axis and has a run of clears meeting
each reset (`tb/README.rst`, section Revision 2); the gap between the
flow's hold of +3.0 ps and the sign-off's +1.502 ps on release 1.1 comes
from the router's own extraction, and the timing table of release 1.2 uses
the sign-off's extractor (`runs/spares.rst`); CI runs the front end of
`rsu_spare`.

Found in the review of release 1.0 and fixed in release 1.1: the clock pins
were `USE SIGNAL` in the abstract; capture in scan mode was timed in no
mode; the plan gave about 50,000 cells as the planned size; `make signoff`
rewrote the committed table of the timing-model check; and the README
named a tag that the repository did not hold.

Known limits of the releases:

- The SRAMs have typical-only views, so every path and the power through
  an SRAM are estimates, timed with a 10% derate.
- The IR drop is that of the block alone, fed over its M9 strap pins; the
  SoC's bump map and its share of the 3% are not known here.
- The sign-off DRC judges a draw of 66 of the die's 330 windows. For
  releases 1.0 and 1.2 eight draws on the final GDS passed
  (`runs/closure.rst`, `runs/spares.rst`), for release 1.1 the default
  draw; windows outside every draw are unjudged.
- The flow's own timing reads hold at FF up to 4 ps better than the
  sign-off, because the router extracts its own parasitics. The flow of
  releases 1.0 and 1.1 keeps it, and only the timing table of release 1.2
  uses the sign-off's extractor. The hold margin of releases 1.1 and 1.2 is
  +1.5 ps.
- A spare flop has only `QN`, so a chain that takes one changes its
  inversion count, and a later metal change must renew the chain listing.
- The hand-off SDC states `-max` budgets from the SS clock arrival and
  `-min` budgets from the FF one, so it serves setup at SS and hold at FF.
- In capture the tester must hold both resets inactive, so no pattern can
  test the reset logic; with the resets free, seven paths from a reset port
  through the reset to a ready output miss the port budgets by up to
  359 ps. No test patterns exist.

## Status

Closed: the interface manual and the plan, the bit-exact reference model,
the whole RTL at full size, the self-checking testbench, constraints for
func, shift and capture, the flow from synthesis to GDS with scan, slices,
clock tree, routing and a scripted ECO stage, the hand-off views with their
checks, sign-off of release 1.0, ECO 1 (revision 2) with its own
patches, ECO script, layout stage, views and sign-off, and the spare
islands of release 1.2 with their plan, stage, check, views and sign-off.

Open, and listed where they stand:

- DRC windows outside the draws are unjudged.
- The IR drop counts the block alone, without the SoC's bump map.
- Mutants that survive, with reasons in `tb/README.rst`: two in revision 1
  (29 of 30 and 19 of 20 caught in sign-off run 6), and in revision 2 the
  same two and the core reset of `clamp_delay`, which only a reset shorter
  than the interface manual allows would show.
- The revision-2 bench runs 58 s, over the 40 s that the sign-off
  suggests. Its sweeps run with no job running, and no run puts a clamp on
  the edge where the core reset rises.
- The rerouting goal of release 1.2 allows two neighbours an island. It was
  set after a first goal of one an island was missed.
- `signoff/pending` is empty.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs the reference model's tests, the product unit's test, `signoff run
signoff/rsu.toml --only lock,design,bench,coverage,mutants`, the flow
through placement, the floorplan check, the scan shift simulation, the
SLVT count, the slice rule and the port-to-port path check with their
self-tests on faulty inputs, the equivalence check of the placed netlist
and the early sign-off checks on the placed DEF. For revision 2 it applies
the patches (`make eco1-source`), runs the patched model's tests and
`signoff run signoff/rsu_eco1.toml --only lock,design,bench`, then the same
run of `signoff/rsu_spare.toml`, and checks that `make -n signoff` runs
nothing (`make signoff-dry-check`).

`make` builds the GDS of release 1.0 from the RTL; `make views` writes its
hand-off views (GDS, LEF, Liberty at SS and FF, SPEF, netlist, SDC of each
mode and the slice report) to `build/rsu/views/`. `make eco1-final` runs
the ECO on that final database: the ECO script `eco/eco1/netlist.tcl` in
the stage `flow/eco_change.tcl`, the base repair round, the final netlist
and the GDS in `build/eco1/`, with a database after each step in
`build/eco1/steps/`; `make views-eco1` writes its views. `make
spare-final` adds the spare islands to the ECO's final database in
`build/spare/` (`flow/spares.tcl`, then the base repair round, the final
netlist and the GDS), `make views-spare` writes their views, `make
spare-check` holds them to the plan and `make spare-timing` times releases
1.1 and 1.2 with the sign-off's extractor. `make signoff` rebuilds what
changed and runs, for each level, the sign-off command and then the
project's own checks (`own-signoff`, `own-signoff-eco1`,
`own-signoff-spare`), the abstract and timing-model checks among them; `SIGNOFF_FLAGS=--release`
adds the release bars. `make path-excerpts RUN='sign-off run N'` writes
the worst paths of each class from the last sign-off output, and `make
liberty-check-record` copies the timing-model table to `runs/`. Every
stage writes its database under `build/` and reruns only when the content
of its inputs changes: `scripts/keep_dates.py` gives each tracked file
whose content is the same as at the last make the date that it had then,
from `build/dates.json`, so a new checkout beside a kept build folder
rebuilds only what changed.

The project needs the `signoff` command, which is the sign-off of record,
OpenROAD and KLayout with the ASAP7 platform of OpenROAD-flow-scripts,
Verilator, Python 3 with pytest, ImageMagick for the pictures, and the
team's synthesis, layout, simulation and equivalence tools, whose versions
and roles are listed in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `rsu` |
| `tb/` | testbench, simulation models, four-state check, scan shift bench, product unit test |
| `model/` | bit-exact reference model and its tests |
| `tests/` | generator of the bench's cases, generated cases, faulty inputs |
| `constraints/` | `func.sdc`, `shift.sdc` and `capture.sdc` |
| `flow/` | one script per stage and the settings by stage |
| `tools/` | the tool include, the synthesis script, the router's hooks, tool versions |
| `scripts/` | CI, own checks, hand-off SDC, view checks, path classes, GDS merge, pictures, pin tables |
| `signoff/` | sign-off configurations of the three releases, locked limits, open items |
| `eco/` | ECO 1: patches of RTL, model, testbench and interface manual, the ECO script, its make rules; the make rules of the spare islands |
| `doc/` | plan, interface manual, integration notes, pin tables, design review |
| `views/` | committed hand-off LEF, Liberty models and SDCs of release 1.0, generated by `make views`, of release 1.1 in `views/rsu_eco1/` (`make views-eco1`) and of release 1.2 in `views/rsu_spare/` (`make views-spare`) |
| `runs/` | table of runs, run records, report excerpts |
