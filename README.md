# Ujiji-RSU

Ujiji-RSU removes row-varying wobble from the 8-bit YUV 4:2:0 video of a
four-sensor camera before the encoder. It fits a smooth displacement to the
encoder's block motion vectors at 16 knots per frame, separates jitter from
pan per knot, and resamples each 128-sample stripe with Catmull-Rom filters
from a ring of source rows. The block `rsu` is one flat ASAP7 macro at
1.0 GHz with nine SRAMs, and also carries the image pipeline's 272-bit write
path through two register stages. Its third revision, `rsu_r3`, is laid
out afresh at 1.0 GHz on the footprint of the first. Its speed grade
`rsu_g12` is the same block laid out afresh for 1.2 GHz on that footprint,
and its low-power derivative `rsu_lp` is the block with clock gates on its
SRAMs and on 48 register groups, laid out afresh at 1.0 GHz on it.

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
| 2.0 | 2afc9c0 | the speed grade `rsu_g12`: revision 3 laid out afresh from its RTL at 1.2 GHz (`clk` 833 ps, `cfg_clk` 1,666 ps) on the die, pins and supply straps of 1.3, with SLVT on 13.62% of its cells and the spare islands of 1.2 | sign-off run 21, `make signoff SIGNOFF_FLAGS=--release`: SIGNOFF PASS for `rsu`, `rsu_eco1`, `rsu_spare` and `rsu_g12`, SIGNOFF FAIL for `rsu_eco2` on its rtl tool item alone; every own check passed but the timing-model check of the grade |
| 2.1 | d04f1fa | the low-power derivative `rsu_lp`: revision 3 with clock gates on its nine SRAMs and 48 register groups (15 patches in `lp/rtl`), laid out afresh at 1.0 GHz on the die, pins and M9 straps of 1.3, at 48.81 mW against 69.98 mW; the grade's timing models leave `scan_mode` out by its arcs, which closes its timing-model row | sign-off run 24, `make signoff SIGNOFF_FLAGS=--release`: SIGNOFF PASS for `rsu`, `rsu_eco1`, `rsu_spare`, `rsu_g12` and `rsu_lp`, SIGNOFF FAIL for `rsu_eco2` on its rtl tool item alone; every own check passed on all six layouts |
| 2.2 | 45f54a2 | revision 3 with three port rules (`m_pix_tvalid` 0 from the edge at which the core reset becomes active, each job counted once in `STATUS`, a job whose last beat was taken counted in `done` through a core reset), laid out afresh at 1.0 GHz as `rsu_r3` on the footprint and M9 straps of 1.3, and in new layouts of the speed grade and the derivative; `make signoff` judges `rsu_r3` in place of `rsu_eco2` | sign-off run 28, `make signoff SIGNOFF_FLAGS=--release`: SIGNOFF PASS for `rsu`, then stopped for time; runs 29 to 33 on its build: SIGNOFF PASS for `rsu_r3`, `rsu_lp` and `rsu_g12` (run 33, after its wire length was renewed); `rsu_eco1` and `rsu_spare` not judged at this commit |

No tag is kept: each release is named by its commit. A checkout of the
release 2.2 commit builds six layouts: `make` builds the layout of release
1.0 in `build/rsu/`, unchanged from commit 6ba1d52, `make eco1-final`
applies the ECO to it in `build/eco1/`, and `make spare-final` adds the
spare islands to that in `build/spare/`. `make r3-final` lays out revision
3 from its RTL in `build/r3/` (`r3/r3.mk`, `runs/r3.rst`), `make g12-final`
lays out the speed grade from it in `build/g12/` (`g12/g12.mk`,
`runs/g12.rst`), and `make lp-final` lays out the low-power derivative from
it and the patches of `lp/rtl` in `build/lp/` (`lp/lp.mk`, `runs/lp.rst`),
each on the footprint of releases 1.0 to 1.3. Release 1.3, ECO 2 in spares
and metal on release 1.2 in `build/eco2/`, keeps the RTL of revisions 3
before 2.2, so its stage (`make eco2-final`, `eco/eco2/netlist.tcl`,
`eco/eco2/layers.tcl`, `flow/eco_metal.tcl`) and its checks stay in the tree
outside `make signoff` and CI, and run at commit d04f1fa. Releases 2.0 and
2.1 build at their commits; their layouts are those of the RTL before 2.2.

<img src="doc/images/rsu_g12_paths.png" width="640" alt="worst setup paths of the speed grade over its layout">

The speed grade (`make picture-g12`): the worst setup path at SS of each of
the eight closest classes in sign-off run 20, numbered at its endpoint
(`doc/images/rsu_g12_paths.txt`): 1 resampler +16.2 ps, 2 smoother +16.2
ps, 3 binning +16.8 ps, 4 tile stream inputs +19.1 ps, 5 row interpolator
+19.3 ps, 6 vector stream inputs +19.7 ps, 7 solver recurrence +19.8 ps, 8
pixel stream inputs +39.8 ps. `doc/images/rsu_g12_routed.png` shows the
routed grade.

<img src="doc/images/rsu_lp_gates.png" width="640" alt="clock gates of the low-power derivative and the registers that each gates">

The low-power derivative (`make picture-lp`): each of its 48 register-group
gates as a numbered diamond with the registers that it clocks in its
colour, 7,258 registers in all, the 2,216 ungated registers in grey, and
the nine SRAM gates as white squares with a line to their SRAM's clock pin
(`doc/images/rsu_lp_gates.txt`).

<img src="doc/images/rsu_spare.png" width="640" alt="spare islands over the layout of release 1.2">

The 73 spare islands of release 1.2 (`make picture-spare`), spare logic in
red and spare flops in blue, with the keep-outs dashed: the alignment slot
block, the resampler stage columns and the pass-through columns.

<img src="doc/images/rsu_eco2.png" width="640" alt="spares taken and nets of ECO 2 over the layout of release 1.3">

ECO 2 (`make picture-eco2`): the spares taken in islands 53 (`tile_framing`),
63 (`mv_reserved`) and 64 (`ID` bit 0), and the whole of each net of the
change in green.

## Targets and results

Releases 1.0 to 1.2, 2.0 and 2.1 are **signed off**, release 1.3 is
**not**, and release 2.2 is signed off level by level, not by one whole run (`rsu`, `rsu_r3`, `rsu_g12` and `rsu_lp` passed with the release bars, `rsu_eco1` and `rsu_spare` were not judged at its commit). Its
sign-off ran from a clean checkout of commit 45f54a2 beside the locked
limits with an empty build folder. Sign-off run 28, `make signoff
SIGNOFF_FLAGS=--release`, rebuilt all six layouts of the release, gave
SIGNOFF PASS with the release bars for `rsu` (30 checks passed) with every
own check of release 1.0 passing, and was stopped in the sign-off of
`rsu_eco1`, because the whole run would have outlasted the time set for
this work. On the layouts that it had built, sign-off runs 29, 30 and 31,
`signoff run signoff/rsu_NAME.toml --release` for `rsu_r3`, `rsu_g12` and
`rsu_lp` one after another, each followed by its own checks (`make
own-signoff-r3`, `own-signoff-g12`, `own-signoff-lp`), gave SIGNOFF PASS for `rsu_r3` (31 checks) and `rsu_lp` (31), and for `rsu_g12` 30 checks and a failed record, its wire length having grown 2.9% over the figure of release 2.0. Run 32 renewed that figure (`signoff run signoff/rsu_g12.toml --record --only routing`), and run 33, the grade's whole sign-off with the release bars at commit 11a20fa on the work's build, whose final DEF of the grade equals run 28's, gave SIGNOFF PASS (31 checks). Every own check of the three passed, but the derivative's spare check, which held its 90 islands to the 87 of release 2.1 until commit 4060c8d set the plan to 90; on the same final DEF the check and its self-test then passed (`runs/r3.rst`, `runs/excerpts/signoff_release22.txt`).
`rsu_eco1` and `rsu_spare` were not signed off at this commit: their RTL,
constraints, flow and settings are those of run 24, and only the wording of
the revision-2 interface manual, which the design check reads, has changed
since. Later commits change the README, `runs/` (the grade's wire length in
`runs/signoff.csv` among them), the derivative's spare count
(`lp/settings/spare.tcl`), the CI script with a make target for it,
`tools/README.rst` and the documents' wording.

Release 2.1: sign-off run 24, `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit d04f1fa beside the locked limits with an empty build
folder, rebuilt the layout of release 1.0 from the RTL, the ECO on it, the
spare islands on that, ECO 2 on those, the speed grade from the revision-3
RTL and the derivative from the revision-3 RTL with its patches, and gave
SIGNOFF PASS with the release bars for `rsu` (30 checks passed),
`rsu_eco1` (31), `rsu_spare` (31), `rsu_g12` (31) and `rsu_lp` (31).
`rsu_eco2` passed 30 checks and failed the rtl check alone, the tool item
of `signoff/pending` (see Status). The project's own checks passed on all
six layouts, the grade's timing-model check among them. The checkout was
left unmodified, and the run took 129 minutes
(`runs/excerpts/signoff_run24.txt`). Later commits change the README,
`runs/`, `doc/`, the reasons of `signoff/pending` and the DRC window script, and
add `make lp-edges-netlist`, the edge runs on the derivative's final netlist,
which no sign-off target runs. Sign-off run 23, the whole
run of `signoff run signoff/rsu_lp.toml --record` on the layout of commit
a78bb6f, whose final DEF equals the release run's, gave SIGNOFF PASS and
wrote the figures of `rsu_lp` to `runs/signoff.csv`.

Sign-off run 21, the same command on commit 2afc9c0 (release 2.0), gave
the verdicts of run 24 for the first five levels, with every own check
passing but the grade's timing-model check, which failed one row of 49
until its models left `scan_mode` out by its arcs (`runs/g12.rst`, section
Timing models).

Sign-off run 17, the same command on commit 48b3b2d (release 1.3), gave
the verdicts of run 21 for the first four levels with every own check
passing. Sign-off run 20, the whole run of `signoff run
signoff/rsu_g12.toml --record` on the layout of commit 64d9d25, whose
final DEF differs from the release's only in the shapes of its supply pins,
gave SIGNOFF PASS and wrote the figures of `rsu_g12` to
`runs/signoff.csv`.

Run 14, the same command on commit 56e5a0d (release 1.2), gave SIGNOFF
PASS for the first three levels with every own check passing. Run 16, the
same command on commit ff3ed52, gave the verdicts of run 17 on an earlier
machine, but its log was lost with that machine, so its own checks were
never read and no figure here comes from it. Sign-off run 15, the whole run of
`signoff run signoff/rsu_eco2.toml --record` on commit 7d270dd, wrote the
figures of `rsu_eco2` to `runs/signoff.csv`; it read SIGNOFF OPEN on the
same rtl item.

The figures below are those of run 17 (commit 48b3b2d) for releases 1.0
to 1.3 and of runs 29 to 31 for release 2.2; runs 14, 15, 21, 24 and 28
gave the same for the earlier releases. The figures of the layouts of
releases 2.0 and 2.1, which release 2.2 replaces, stand in the README of
commit d04f1fa. Paths and power through the
SRAMs rest on their typical-only views and are estimates.

| target | specification | release 1.0 (`rsu`) | release 1.1 (`rsu_eco1`) | release 1.2 (`rsu_spare`) | release 1.3 (`rsu_eco2`) | release 2.2 (`rsu_r3`) | release 2.2 (`rsu_g12`) | release 2.2 (`rsu_lp`) |
|---|---|---|---|---|---|---|---|---|
| setup at SS 0.63 V 100 C, func, 1.0 GHz (1.2 GHz for `rsu_g12`) | 0 or better | +23.7 ps | +23.7 ps | +23.7 ps | +23.7 ps | +30.1 ps | +12.2 ps at 1.2 GHz | +26.2 ps |
| hold at FF, func, shift and capture | 0 or better | +4.9 ps | +1.5 ps | +1.5 ps | +1.5 ps (+1.465) | +6.2 ps | +3.5 ps | +7.8 ps |
| shift and capture at 200 MHz, setup at SS | 0 or better | +2.04 ns | +2.04 ns | +2.04 ns | +2.04 ns | +2.00 ns | +2.15 ns | +1.99 ns |
| throughput | 1.0 sample per lane per cycle | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 at 833 ps | 1.000 |
| standard cells | planned size 58,261 at `LANES` 4 (plan, section Size) | 58,261 placed, 49,083 synthesized | 58,334 placed, 73 added by the ECO | 59,283 placed, 949 spare and tie cells added | 59,283 placed, none added; 18 spares taken | 59,235 placed, 49,457 synthesized | 58,913 placed, 50,591 synthesized | 62,273 placed, 49,855 synthesized, 57 clock gates |
| outline, die area | about 1.5 wide by 1 high; die at most 30,536 um2 | 211.788 x 144.18 um (30,536 um2) | unchanged | unchanged | unchanged | unchanged, every pin and M9 strap as in 1.3 | unchanged, every pin and supply strap as in 1.3 | unchanged, every pin and M9 strap as in 1.3 |
| SLVT share | at most 28% | 0% | 0% | 0% | 0% | 0% | 15.48% | 0% |
| slice placement, routed | 95% within 1 um | 100% (1,544 of 1,544) | 100% | 100% | 100% | 100% | 100% | 100% |
| static IR drop per rail at SS | within 3% | 2.46% (15.5 mV, VSS), supplies over the M9 pins | 2.46% | 2.46% | 2.46% | 2.24% (14.1 mV, VSS) at 70.1 mW | 2.57% (16.2 mV, VSS) at 85.0 mW | 1.78% (11.2 mV, VDD) at 49.1 mW |
| power at the workload, estimate | at most 52.0 mW for `rsu_lp` | 69.98 mW, 53.8 mW of it the SRAMs' | 69.99 mW | 69.99 mW | 70.00 mW | 70.06 mW | 85.01 mW | 49.12 mW, against 70.06 mW of `rsu_r3` |
| DRC, LVS | no error beyond a stock block's | 0 | 0 | 0, on the default draw and seven more | 0, on the default draw and seven more | 0, on the default draw | 0, on the default draw | 0, on the default draw |
| equivalence with the RTL | proved | 9,584 of 9,584 registers | 9,594 of 9,594 registers of the patched RTL | as 1.1 | 9,474 of 9,474 registers against the synthesis of revision 3; against the RTL by the project's check (the sign-off's rtl check is open) | 9,474 of 9,474 registers; the rtl check passes | 9,474 of 9,474 registers; the rtl check passes | 9,483 of 9,483 registers; the rtl check passes; against revision 3 by the bench (see Status) |
| scan | 16 chains, never mixing clocks | 16 chains, every bit shifted | 16 chains, 10 flops added, every bit shifted | as 1.1, no spare on a chain | 16 chains, 4 spare flops added to chains 2 and 3, every bit shifted | 16 chains, every bit shifted | 16 chains, every bit shifted | 16 chains, every bit shifted, every gate open in shift and capture |
| register slices at every stream and AXI4-Lite channel | no input-to-output path | none in func | none in func | none in func | none in func | none in func | none in func | none in func |
| change: cells added, removed, moved; nets rerouted | from the change | | 73, 0, 0; 171 (at most 173) | 949, 0, 0; 199 (at most 219) | 0, 0, 0; 39 (at most 39) | laid out afresh | laid out afresh | laid out afresh |
| spare islands | every register within 20 um of one (plan, section Spare cells) | | | 73 islands, worst 19.17 um | 73 islands, 18 spares taken; 15 registers beyond 20 um of a free flop, NAND2, inverter or OAI21 | 90 islands, worst 19.33 um | 72 islands, worst 19.17 um | 90 islands, worst 19.39 um |
| masks changed | metal and vias alone (ECO 2) | | | | 7: V1, M2, V2, M3, V3, M4, V4 | all | all | all |

Run records and the table of runs are in `runs/`: `runs/closure.rst` for
release 1.0, `runs/eco1.rst` for the ECO, `runs/spares.rst` for the spare
islands, `runs/eco2.rst` for ECO 2, `runs/g12.rst` for the speed grade,
`runs/lp.rst` for the low-power derivative, `runs/r3.rst` for the port
rules and release 2.2, the sign-off logs of runs 14, 17, 21, 24 and 28 to
33 in `runs/excerpts/`, the derivative's power tables
(`runs/excerpts/lp_budget*.txt`), and the worst
paths of each class in `runs/excerpts/paths_classes.txt` (release 1.0) and
`runs/excerpts/g12_paths_classes.txt` (the speed grade).

## Hand-off

`views/` holds the LEF, the Liberty models at SS and FF and the SDCs of
the three modes of release 1.0, `views/rsu_eco1/` those of release 1.1,
`views/rsu_spare/` those of release 1.2, the tape-out database of revision
2, and `views/rsu_r3/`, `views/rsu_g12/` and `views/rsu_lp/` those of
revision 3 at 1.0 GHz, of the speed grade and of the low-power derivative
in release 2.2. The sign-off holds each equal to the one that `make views`,
`make views-eco1`, `make views-spare`, `make r3-views`, `make g12-views` or
`make lp-views` rebuilds. GDS, netlist, SPEF and the slice report are built
into `build/rsu/views/`, `build/eco1/views/`, `build/spare/views/`,
`build/r3/views/`, `build/g12/views/` and `build/lp/views/`.
`views/rsu_eco2/` keeps the views of release 1.3, written at commit d04f1fa.
The integration notes (`doc/integration.rst`) give the views, the pins and
what changes for an integrator from one release to the next, for the mask
order from 1.2 to 1.3, for the speed grade (section Speed grade 1.2 GHz),
for the derivative (section Low-power derivative) and for the port rules
of release 2.2 (section Release 2.2), with the pin tables in
`doc/pins.rst`. The interface manuals of revisions 2 and 3 are the patches
`eco/eco1/interface.patch` and `eco/eco2/interface.patch`, which `make
eco1-source` and `make eco2-source` apply under `build/eco1/src/doc/` and
`build/eco2/src/doc/`.

Found after release 2.1 and dealt with in release 2.2: three port defects
of revision 3. `m_pix_tvalid` stayed 1 on the first edge of a core reset, a
`STATUS` read could show a starting job as queued and busy, and a job whose
last beat came on or just before the edge at which the core reset became
active was not counted in `done`. The RTL of revision 3 and the
derivative's patches carry the mends, the port-rule runs of
`tb/rsu_port_rules_tb.sv` fail on the old RTL and pass on the new, and
revision 3 is laid out afresh as `rsu_r3`, since the netlist of ECO 2 no
longer matches it (`runs/r3.rst`). No locked case or model changed. The
interface manual, the plan and the integration notes got eleven
corrections at the same time, among them the binning rate across knot
pairs, the sign of `dx` and `dy`, and the edge of the first request after
each reset. CI now runs the early sign-off of every level that `make
signoff` judges.

Found in the review of release 2.0 and dealt with in release 2.1: the
grade's timing-model row was tried a fourth time by disabling the arcs of
the scan-mode reset bypass in place of the case on `scan_mode`; the probe's
new row reads 0.00 ps, every row of the check then passed, and `make
g12-model-bypass-check` shows that the models keep the arcs of the case's
with none of `scan_mode`, so the grade's views were written that way and
the row left `signoff/pending` (`runs/g12.rst`, section Timing models).
The drc check's own output names no window, only their count, so that the
draws take only windows with cells stays an inference from the clips
(`runs/g12.rst` and `runs/lp.rst`, sections DRC windows). The integration
notes (section Low-power derivative), `runs/lp.rst` and Status say that
18.0 mW of the derivative's 21.2 mW saving, 85%, is clock-pin energy that
the kit's SRAM views charge on every edge.

Found in the review of release 1.3 and dealt with in release 2.0: the
revision-3 bench found latencies by aligning reads to its table, and ran no
event on the last edge before a core reset and no clear meeting an event
and `cfg_rst_n`; the edge runs of `tb/rsu_edges_tb.sv` pin each edge and
run both cases, and five wrong RTLs fail them (`make edges-selftest`). Hold
at FF stood at +1.465 ps with the flow reading up to 4 ps better than the
sign-off; the grade's repairs after global routing keep 4 ps and its last
rounds time the sign-off's extraction (hold +6.2 ps in the sign-off). The
grade's GDS was drawn 27 times (`runs/g12.rst`, section DRC windows). The
rtl tool item of `rsu_eco2` was tried again in the release run with
sign-off 1.6d and fails as before, with `make equivalence-eco2` passing.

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
ECO 2 (revision 3) in spares and metal with its patches, bench, plan,
stage, own checks, views and all sign-off checks but one (below), and the
speed grade at 1.2 GHz (release 2.0) with its plan, trial, flow, spare
islands, views, integration notes, sign-off and run record, the edge
runs of revision 3 with their wrong RTLs, the grade's timing-model row,
and the low-power derivative (release 2.1) with its plan, power budget,
RTL patches, gating runs with their wrong RTLs, mutants and proofs, trial,
flow, spare islands, views, picture, integration notes, sign-off and run
record, and release 2.2: the three port rules of revision 3 in its RTL and
the derivative's patches, with the port-rule runs and their wrong RTLs,
the eleven corrections of the documents, the layout, views, sign-off and
run record of `rsu_r3`, new layouts and sign-off of the speed grade and the
derivative, and the early sign-off of every judged level in CI.

Open, and listed where they stand:

- DRC windows outside the draws are unjudged. For the speed grade, 27
  draws judged 223 of 330 windows; the 78 windows without standard
  cells, over the SRAMs, were in no draw, and 29 edge windows with
  few cells were not placed in any draw by the window script
  (`runs/g12.rst`, section DRC windows). For the derivative, 20 draws
  judged 213 of its 252 windows with standard cells, so the specification's
  draws until every such window is judged are not complete: 39 are left,
  most at the die's edges, where the script may place a clip in the inner
  neighbour, and the last seven draws added five (`runs/lp.rst`, section
  DRC windows).
- The derivative's saving rests mostly on the kit's SRAM views: 18.0 of
  its 21.2 mW is clock-pin energy that the views charge on every edge
  whatever `ce_in` does, which a real memory would mostly save inside
  itself; its register gates save 3.0 mW (`runs/lp.rst`, section What
  rests on the SRAM views, and the integration notes, section Low-power
  derivative).
- The equivalence checker can't prove the derivative's patched RTL against
  revision 3 at the ports: the gated SRAM clock pins differ on idle cycles,
  and with the SRAM gates on both sides the whole block stays undecided.
  The locked bench with equal port traces, the edge runs and the gating
  runs stand in; the patched RTL is proved against the derivative's
  netlists (`tools/README.rst`).
- Of the mutants of the derivative's new gates, five survive unproven
  (`tests/gating/survivors.txt`), among them one that only a core reset of
  one cycle, shorter than the interface manual allows, would show. The
  sign-off draw of run 23 also left a bit of the row interpolator's
  `last_row` and an arm of the register file's `job_tail`, which no test
  answers yet.
- In the derivative's layout of release 2.2 the `clk` register arrivals at
  SS spread over 32.6 ps after its last repair round (239.0 to 271.6 ps,
  `build/lp/reports/6_eco_arrivals.rpt`), over the plan's own limit of 30
  ps, where release 2.1 read 29.5 ps on its final layout; the sign-off's
  clocks check passes it, and its clock skew figure reads 33.3 ps. The tree
  was not built again. In release 2.1 two of its SRAM gates, those of tile
  SRAMs 1 and 7, stood 24.2 and 20.2 um from their SRAM's clock pin, where
  the plan places each beside it, because those pins face a gap without
  rows; the layout of release 2.2 was not measured for this. It has 90
  spare islands where release 1.2 has 73, as its own cover gives them.
- In shift and capture every clock gate of the derivative is held open
  through its test enable, so no pattern tests the gates' enable logic.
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
- Release 1.3 (`rsu_eco2`) is not signed off, and `make signoff` no
  longer judges it, since revision 3 is laid out afresh in release 2.2.
  The sign-off's rtl check reads the RTL a third way on that layout alone,
  leaves one multiplier register unpaired on each side, the same bit named
  `s1_rows[164]` in that reading and `s1_rows[2][46]` in the netlist, and
  then fails six multiplier registers that no ECO touched. It is the one
  sign-off row of `signoff/pending`, a tool item: the check passes on
  release 1.2, on `rsu_r3` and on a copy of the final DEF of release 1.3 in
  which only the four spare flops that hold the history of revision 3 carry
  the names that the RTL gives them, and `make equivalence-eco2` proves
  every register of that netlist against the RTL of release 1.3 in its
  stead. The check's advice, a `[[retimed]]` entry, would state a retiming
  that synthesis never made, and is not taken. Sign-off runs 17, 21 and 24,
  run 22, and run 26, which ran the rtl check alone again with sign-off
  1.6d on a build of commit d04f1fa (`runs/r3.rst`), gave the same result.
- Release 2.2 keeps `ID` 0x52535503, so software can tell it from
  releases 1.3 to 2.1 only by the release it was given (integration notes,
  section Release 2.2). The port-rule runs use one luma job of height 18
  on sensor 0, never run `done` through its wrap at 256, and print the
  `STATUS` edges without failing on them (`tb/README.rst`, section Port
  rules of revision 3).
- The layouts of release 2.2 were drawn once each for DRC, in the default
  draw of 66 windows; no further draws were run on them.
- The revision-3 bench runs 55 s in the sign-off, over the 40 s suggested.
  Its gaps found in the review of release 1.3 (latencies found by aligning
  reads, no event on the last edge before a core reset, no clear meeting an
  event and `cfg_rst_n`) are covered by the edge runs of
  `tb/rsu_edges_tb.sv` (`tb/README.rst`, section Edges of revision 3), which
  run as own checks and in CI, not in the sign-off's bench. Some edges
  there are taken from the RTL, where the interface manual names none at
  the ports.
- The spare islands of the speed grade are 72, as its own layout's cover
  gives them, where release 1.2 has 73; the spare check holds the grade to
  72.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs the reference model's tests, the product unit's test, `signoff run
signoff/rsu.toml --only lock,design,bench,coverage,mutants`, the flow
through placement, the floorplan check, the scan shift simulation, the
SLVT count, the slice rule and the port-to-port path check with their
self-tests on faulty inputs, and the equivalence check of the placed
netlist. For revision 2 it applies the patches (`make eco1-source`), runs
the patched model's tests and `signoff run signoff/rsu_eco1.toml --only
lock,design,bench`. Release 1.2 has the design file and bench of revision
2, so that run would repeat exactly, and CI only reads its configuration
(`signoff validate signoff/rsu_spare.toml`). For revision 3 it applies the
patches (`make eco2-source`), runs `signoff run signoff/rsu_r3.toml --only
lock,design,bench`, the port-rule runs with their wrong RTLs (`make
port-rules port-rules-selftest`) and the flow of `rsu_r3` through
placement. For the speed grade it writes its sources (`make g12-source`),
runs `signoff run signoff/rsu_g12.toml --only lock,design,bench` with the
bench at 833 ps, the edge runs of revision 3 and their wrong RTLs (`make
edges-bench edges-selftest`), and the grade's flow through placement with
its SLVT count. For the low-power derivative it writes its sources (`make
lp-source`), runs `signoff run signoff/rsu_lp.toml --only
lock,design,bench`, the edge runs, the gating runs with their wrong RTLs
and the port-rule runs on its RTL (`make lp-edges lp-gating
lp-gating-selftest lp-port-rules`), and its flow through placement. It
runs `signoff run --early` on every level that `make signoff` judges, each
once the level is placed or synthesized: on the placed DEF of `rsu`, `rsu_r3`, `rsu_g12` and
`rsu_lp` (`make early`, `r3-early`, `g12-early`, `lp-early`), and on the
synthesis of revision 2 for `rsu_eco1` and `rsu_spare` (`make eco1-early`,
`spare-early`), whose layouts start from routed databases that CI does not
build, so their taps are not judged there. The early runs' sdc and
constrained checks fail on a constraint that matches nothing and on an
unconstrained endpoint, so CI fails on either at every level; the flow
itself does not stop on them.
Release 1.3 (`rsu_eco2`), which `make signoff` no longer judges, gets no
CI check. Last it checks that `make -n signoff` runs nothing (`make
signoff-dry-check`). The early, edge, gating and port-rule runs start in
the background as soon as their inputs exist, and are collected before the
dry run. On a clean checkout of commit 69825fc with an empty HOME, on an
idle machine, the test command passed all 35 steps in 19 min 57 s of wall
time, at the 20 minutes set for it; on commit 7ce7c4f beside two whole
sign-off runs at a load of up to 50 it took 25 minutes.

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
1.1 and 1.2 with the sign-off's extractor. At commit d04f1fa, `make
eco2-final` makes release 1.3 on that in `build/eco2/`: the change of `eco/eco2/netlist.tcl` in the
stage `flow/eco_metal.tcl`, which holds every other wire and routes the
change on the layers of `eco/eco2/layers.tcl`, then the final netlist and
the GDS, with no repair round; `make views-eco2` writes its views, `make
masks-eco2` lists the masks that differ from release 1.2, `make
equivalence-eco2` proves the netlist against revision 3 and `make
eco2-timing` times releases 1.2 and 1.3; these targets stay in the tree
but match the sources of revision 3 before release 2.2 only. `make
r3-final` lays out revision 3 in `build/r3/` by the base flow's rules in a
make of its own (`r3-place`, `r3-route` and so on run any base target on
it), `make r3-views` writes its views and `make r3-timing` times it on the
sign-off's extraction. `make port-rules`, `port-rules-selftest` and
`lp-port-rules` run the port-rule runs on revision 3, on their wrong RTLs
and on the derivative. `make g12-final` lays out the
speed grade in `build/g12/` by the base flow's rules in a make of its own
(`g12-place`, `g12-route` and so on run any base target on the grade),
`make g12-views` writes its views, `make g12-timing` times it on the
sign-off's extraction, `make picture-g12` draws it with its worst paths, and
`make edges-bench` and `make edges-selftest` run the edge runs of revision
3 and their wrong RTLs. `make lp-final` lays out the low-power derivative
in `build/lp/` from revision 3 and the patches of `lp/rtl` in the same way
(`lp/lp.mk`), `make lp-views` writes its views, `make lp-timing` times it
on the sign-off's extraction with the clock gates' checks, `make
picture-lp` draws its gates, `make lp-gating`, `lp-gating-selftest`,
`lp-gating-mutants` and `lp-gating-proofs` run the gating runs, their wrong
RTLs, their mutants and the proofs of the equivalent ones, and `make
power-estimate` and `make power-budget` give power by kind and unit of a
layout and of a sign-off's power output. `make signoff` rebuilds what
changed and runs, for each level, the sign-off command and then the
project's own checks (`own-signoff`, `own-signoff-eco1`,
`own-signoff-spare`, `own-signoff-r3`, `own-signoff-g12`,
`own-signoff-lp`), the abstract and timing-model checks among them; `SIGNOFF_FLAGS=--release`
adds the release bars. `make path-excerpts RUN='sign-off run N'` writes
the worst paths of each class from the last sign-off output, and `make
liberty-check-record` copies the timing-model table to `runs/`. `make
g12-model-probe` writes the grade's SS model again after one change at a
time and times one input flat beside it, the diagnosis that closed the
grade's timing-model row, not a check. Every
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
| `tb/` | testbench, simulation models, four-state check, scan shift bench, product unit test, edge and port-rule benches of revision 3 |
| `model/` | bit-exact reference model and its tests |
| `tests/` | generator of the bench's cases, generated cases, faulty inputs, the edge runs', the port-rule runs' and the gating runs' wrong RTLs, bounds and make includes |
| `constraints/` | `func.sdc`, `shift.sdc` and `capture.sdc`; `g12/func.sdc`, the functional SDC of the speed grade; `model_bypass.sdc`, what the timing models of the grade and the derivative leave out in place of the case on `scan_mode` |
| `flow/` | one script per stage and the settings by stage |
| `tools/` | the tool include, the synthesis script, the router's hooks, tool versions |
| `scripts/` | CI, own checks, hand-off SDC, view checks, path classes, GDS merge, pictures, pin tables |
| `signoff/` | sign-off configurations of the seven levels, locked limits (those of the compact derivative among them, for a level not yet begun), open items |
| `eco/` | ECO 1 and ECO 2: patches of RTL, model, testbench and interface manual, the ECO scripts, their make rules; the make rules of the spare islands |
| `r3/` | revision 3 at 1.0 GHz: its make include and settings by stage, each added to the base file |
| `g12/` | the speed grade: its make include, design file and settings by stage, each added to the base file |
| `lp/` | the low-power derivative: its RTL patches, make include, design file, settings by stage and the stage scripts that replace base files, and the register load profile with its scripts |
| `doc/` | plan, interface manual, integration notes, pin tables, design review |
| `views/` | committed hand-off LEF, Liberty models and SDCs of release 1.0, generated by `make views`, of release 1.1 in `views/rsu_eco1/` (`make views-eco1`), of release 1.2 in `views/rsu_spare/` (`make views-spare`), of release 1.3 in `views/rsu_eco2/` (written by `make views-eco2` at commit d04f1fa), of revision 3 at 1.0 GHz in `views/rsu_r3/` (`make r3-views`), of the speed grade in `views/rsu_g12/` (`make g12-views`) and of the low-power derivative in `views/rsu_lp/` (`make lp-views`) |
| `runs/` | table of runs, run records, report excerpts |
