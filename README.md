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
| 1.3 | 48b3b2d, not signed off | revision 3 (a clear of `tile_framing` and `mv_reserved` meets their events as it meets clamps, `ID` 0x52535503), made on the database of 1.2 in 18 spare cells and seven masks (V1 to V4, M2 to M4) | sign-off run 17, `make signoff SIGNOFF_FLAGS=--release`: SIGNOFF PASS for `rsu`, `rsu_eco1` and `rsu_spare`, SIGNOFF FAIL for `rsu_eco2` on the rtl check alone, a tool item |

No tag is kept: each release is named by its commit. A checkout of the
release 1.3 commit builds all four: `make` builds the layout of release
1.0 in `build/rsu/`, unchanged from commit 6ba1d52, `make eco1-final`
applies the ECO to it in `build/eco1/`, `make spare-final` adds the spare
islands to that in `build/spare/`, and `make eco2-final` makes revision 3
in spares and metal on that in `build/eco2/` (see below).

<img src="doc/images/rsu_spare.png" width="640" alt="spare islands over the layout of release 1.2">

The 73 spare islands of release 1.2 (`make picture-spare`), spare logic in
red and spare flops in blue, with the keep-outs dashed: the alignment slot
block, the resampler stage columns and the pass-through columns.

<img src="doc/images/rsu_eco2.png" width="640" alt="spares taken and nets of ECO 2 over the layout of release 1.3">

ECO 2 (`make picture-eco2`): the spares taken in islands 53 (`tile_framing`),
63 (`mv_reserved`) and 64 (`ID` bit 0), and the whole of each net of the
change in green.

## Targets and results

Releases 1.0 to 1.2 are **signed off**; release 1.3 is **not**. Sign-off
run 17, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
commit 48b3b2d beside the locked limits with an empty build folder,
rebuilt the layout of release 1.0 from the RTL, the ECO on it, the spare
islands on that and ECO 2 on those, and gave SIGNOFF PASS with the release
bars for `rsu` (30 checks passed), `rsu_eco1` (31) and `rsu_spare` (31).
`rsu_eco2` passed 30 checks, among them frozen, the goals, equiv,
gatesim, DRC, LVS and the record, and failed the rtl check alone. That
check is open as a tool item (`signoff/pending`, see Status), and the
release bars allow nothing open, so the level reads SIGNOFF FAIL. The
project's own checks passed on all four layouts, the equivalence of the
ECO 2 netlist with the revision-3 RTL among them, and the checkout was
left unmodified (`runs/excerpts/signoff_run17.txt`). Later commits change
the README, `runs/`, `doc/`, the wording of the pending reason and the
way CI installs its test runner alone.

Run 14, the same command on commit 56e5a0d (release 1.2), gave SIGNOFF
PASS for the first three levels with every own check passing. Run 16, the
same command on commit ff3ed52, gave the verdicts of run 17 on an earlier
machine, but its log was lost with that machine, so its own checks were
never read and no figure here comes from it. Sign-off run 15, the whole run of
`signoff run signoff/rsu_eco2.toml --record` on commit 7d270dd, wrote the
figures of `rsu_eco2` to `runs/signoff.csv`; it read SIGNOFF OPEN on the
same rtl item.

The figures below are those of run 17 (commit 48b3b2d); runs 14 and 15
gave the same. Paths and power through the
SRAMs rest on their typical-only views and are estimates.

| target | specification | release 1.0 (`rsu`) | release 1.1 (`rsu_eco1`) | release 1.2 (`rsu_spare`) | release 1.3 (`rsu_eco2`) |
|---|---|---|---|---|---|
| setup at SS 0.63 V 100 C, func, 1.0 GHz | 0 or better | +23.7 ps | +23.7 ps | +23.7 ps | +23.7 ps |
| hold at FF, func, shift and capture | 0 or better | +4.9 ps | +1.5 ps | +1.5 ps | +1.5 ps (+1.465) |
| shift and capture at 200 MHz, setup at SS | 0 or better | +2.04 ns | +2.04 ns | +2.04 ns | +2.04 ns |
| throughput | 1.0 sample per lane per cycle | 1.000 | 1.000 | 1.000 | 1.000 |
| standard cells | planned size 58,261 at `LANES` 4 (plan, section Size) | 58,261 placed, 49,083 synthesized | 58,334 placed, 73 added by the ECO | 59,283 placed, 949 spare and tie cells added | 59,283 placed, none added; 18 spares taken |
| outline, die area | about 1.5 wide by 1 high; die at most 30,536 um2 | 211.788 x 144.18 um (30,536 um2) | unchanged | unchanged | unchanged |
| SLVT share | at most 28% | 0% | 0% | 0% | 0% |
| slice placement, routed | 95% within 1 um | 100% (1,544 of 1,544) | 100% | 100% | 100% |
| static IR drop per rail at SS | within 3% | 2.46% (15.5 mV, VSS), supplies over the M9 pins | 2.46% | 2.46% | 2.46% |
| power at the workload, estimate | | 69.98 mW, 53.8 mW of it the SRAMs' | 69.99 mW | 69.99 mW | 70.00 mW |
| DRC, LVS | no error beyond a stock block's | 0 | 0 | 0, on the default draw and seven more | 0, on the default draw and seven more |
| equivalence with the RTL | proved | 9,584 of 9,584 registers | 9,594 of 9,594 registers of the patched RTL | as 1.1 | 9,474 of 9,474 registers against the synthesis of revision 3; against the RTL by the project's check (the sign-off's rtl check is open) |
| scan | 16 chains, never mixing clocks | 16 chains, every bit shifted | 16 chains, 10 flops added, every bit shifted | as 1.1, no spare on a chain | 16 chains, 4 spare flops added to chains 2 and 3, every bit shifted |
| register slices at every stream and AXI4-Lite channel | no input-to-output path | none in func | none in func | none in func | none in func |
| change: cells added, removed, moved; nets rerouted | from the change | | 73, 0, 0; 171 (at most 173) | 949, 0, 0; 199 (at most 219) | 0, 0, 0; 39 (at most 39) |
| spare islands | every register within 20 um of one (plan, section Spare cells) | | | 73 islands, worst 19.17 um | 73 islands, 18 spares taken; 15 registers beyond 20 um of a free flop, NAND2, inverter or OAI21 |
| masks changed | metal and vias alone (ECO 2) | | | | 7: V1, M2, V2, M3, V3, M4, V4 |

Run records and the table of runs are in `runs/`: `runs/closure.rst` for
release 1.0, `runs/eco1.rst` for the ECO, `runs/spares.rst` for the spare
islands, `runs/eco2.rst` for ECO 2, the sign-off logs of runs 14 and 17 in `runs/excerpts/signoff_run14.txt` and `runs/excerpts/signoff_run17.txt`,
and the worst paths of each class in `runs/excerpts/paths_classes.txt`.

## Hand-off

`views/` holds the LEF, the Liberty models at SS and FF and the SDCs of
the three modes of release 1.0, `views/rsu_eco1/` those of release 1.1 and
`views/rsu_spare/` those of release 1.2, the tape-out database of revision
2, and `views/rsu_eco2/` those of release 1.3; the sign-off holds each
equal to the one that `make views`, `make views-eco1`, `make views-spare`
or `make views-eco2` rebuilds. GDS, netlist, SPEF and the slice report are
built into `build/rsu/views/`, `build/eco1/views/`, `build/spare/views/`
and `build/eco2/views/`. The integration notes (`doc/integration.rst`) give
the views, the pins and what changes for an integrator from one release to
the next, and for the mask order from 1.2 to 1.3, with the pin tables in
`doc/pins.rst`. The interface manuals of revisions 2 and 3 are the patches
`eco/eco1/interface.patch` and `eco/eco2/interface.patch`, which `make
eco1-source` and `make eco2-source` apply under `build/eco1/src/doc/` and
`build/eco2/src/doc/`.

Found in the review of release 1.2 and dealt with in release 1.3: the
goals of ECO 2 stand in the plan (section Metal-only ECO 2), committed
before its first sign-off run; its first rerouting goal, 34 nets, left out
bit 0 of `ID`, which a partial sign-off run showed, and the plan and goal
took it in (39 nets, all met). Its timing decisions come from the
sign-off's extractor (`make eco2-timing` and the sign-off: hold +1.465 ps
at FF). The two chains that take spare flops, with only `QN`, are proved by
the scan shift bench on the renewed chain listing, whose inversion count
each flop changes by one. CI runs the front end of `rsu_eco2`, and only
reads the configuration of `rsu_spare`, whose design file and bench are
those of `rsu_eco1`, so that its front end would repeat that run exactly.
The revision-3 bench puts events of all three sticky kinds on the edge
where the core reset ends (`tb/README.rst`, section Revision 3).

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
  releases 1.0, 1.2 and 1.3 eight draws on the final GDS passed
  (`runs/closure.rst`, `runs/spares.rst`, `runs/eco2.rst`), for release 1.1
  the default draw; windows outside every draw are unjudged. For release
  1.3 the draws judged at least 186 windows, every window with a spare of
  the change among them.
- The flow's own timing reads hold at FF up to 4 ps better than the
  sign-off, because the router extracts its own parasitics. The flow of
  releases 1.0 and 1.1 keeps it, and only the timing tables of releases 1.2
  and 1.3 use the sign-off's extractor. The hold margin of releases 1.1 and
  1.2 is +1.5 ps, and of release 1.3 +1.465 ps.
- After ECO 2, islands 53 and 63 offer no flop, NAND2, inverter or OAI21,
  so 15 registers have those kinds only beyond 20 um, up to 22.275 um
  (`runs/eco2.rst`).
- A spare flop has only `QN`, so a chain that takes one changes its
  inversion count, and a metal change must renew the chain listing, as
  ECO 2 does.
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
patches, ECO script, layout stage, views and sign-off, the spare
islands of release 1.2 with their plan, stage, check, views and sign-off,
and ECO 2 (revision 3) in spares and metal with its patches, bench, plan,
stage, own checks, views and all sign-off checks but one (below).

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
- On `rsu_eco2` alone, the sign-off's rtl check reads the RTL a third
  way, leaves one multiplier register unpaired on each side, the same bit
  named `s1_rows[164]` in that reading and `s1_rows[2][46]` in the
  netlist, and then fails six multiplier registers that no ECO touched. It is the one row of
  `signoff/pending`, a tool item: the check passes on release 1.2 and on a
  copy of the final DEF in which only the four spare flops that hold the
  history of revision 3 carry the names that the RTL gives them, and `make
  equivalence-eco2` proves every register of the final netlist against the
  revision-3 RTL in its stead. The check's advice, a `[[retimed]]` entry,
  would state a retiming that synthesis never made, and is not taken.
  Sign-off run 17 gave the same result. `rsu_eco2` therefore reads
  SIGNOFF FAIL with the release bars (SIGNOFF OPEN without them), and
  release 1.3 is not signed off.
- The revision-3 bench runs 55 s in the sign-off, and no run of it puts an
  event on the last edge before the core reset asserts.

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
`signoff run signoff/rsu_eco1.toml --only lock,design,bench`. Release 1.2
has the design file and bench of revision 2, so that run would repeat
exactly, and CI only reads its configuration (`signoff validate
signoff/rsu_spare.toml`). For revision 3 it applies the patches (`make
eco2-source`) and runs `signoff run signoff/rsu_eco2.toml --only
lock,design,bench`. Last it checks that `make -n signoff` runs nothing
(`make signoff-dry-check`). On a clean checkout of commit f5a768e with an empty
HOME the test command passed all 16 steps in 331 s, alone on the
machine of sign-off run 17, within the 20 minutes set for it.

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
1.1 and 1.2 with the sign-off's extractor. `make eco2-final` makes revision
3 on that in `build/eco2/`: the change of `eco/eco2/netlist.tcl` in the
stage `flow/eco_metal.tcl`, which holds every other wire and routes the
change on the layers of `eco/eco2/layers.tcl`, then the final netlist and
the GDS, with no repair round; `make views-eco2` writes its views, `make
masks-eco2` lists the masks that differ from release 1.2, `make
equivalence-eco2` proves the netlist against revision 3 and `make
eco2-timing` times releases 1.2 and 1.3. `make signoff` rebuilds what
changed and runs, for each level, the sign-off command and then the
project's own checks (`own-signoff`, `own-signoff-eco1`,
`own-signoff-spare`, `own-signoff-eco2`), the abstract and timing-model
checks among them; `SIGNOFF_FLAGS=--release`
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
| `signoff/` | sign-off configurations of the four releases, locked limits, open items |
| `eco/` | ECO 1 and ECO 2: patches of RTL, model, testbench and interface manual, the ECO scripts, their make rules; the make rules of the spare islands |
| `doc/` | plan, interface manual, integration notes, pin tables, design review |
| `views/` | committed hand-off LEF, Liberty models and SDCs of release 1.0, generated by `make views`, of release 1.1 in `views/rsu_eco1/` (`make views-eco1`), of release 1.2 in `views/rsu_spare/` (`make views-spare`) and of release 1.3 in `views/rsu_eco2/` (`make views-eco2`) |
| `runs/` | table of runs, run records, report excerpts |
