# Cooktown-FRAC

Cooktown-FRAC is the variable-shaped-beam shot fracturer and deflection
sequencer of an e-beam mask writer's data-path chip. It takes trapezoid and
subfield records from the pattern decompressor, cuts each trapezoid into
rectangles and 45-degree right triangles no larger than the 2.0 um maximum
shot, orders the shots of each 32 um subfield in serpentine row bands,
corrects each shot's position for the subfield's deflection distortion, and
hands corrected shots to the column playback buffers. It is hardened flat as
one level, `cooktown_frac`, on ASAP7 at 941 ps (1.0625 GHz) at SS, and its
routed database then goes through leakage recovery.

![Floorplan by unit](doc/layout.png)

The picture is the floorplan of the recovered database of run 005 B, drawn
from its DEF by `make picture`: the SRAM macros with their role and
instance, the standard cells shaded by unit, and the M8 and M9 power straps.
Fill, decap and tap cells and the signal routing are left out. The figure
buffers sit on the west edge, the queue banks west of the centre, the
coefficient memory on the north edge and the lane in the northeast.
`make picture-routed` draws the routed layout from the GDS instead.

## Release 1.0

Release 1.0 of `cooktown_frac` is commit `7f1c3b5`, tagged `v1.0`: one
correction lane (`LANES = 1`) on the recovered database. Run 005 C, `make
signoff SIGNOFF_FLAGS=--release` in a fresh clone of that commit, ended
SIGNOFF PASS (30 checks passed) with the release bars, under which nothing
may be open, and every own check passed. Run 005 B, on `df83b2d` with the
same RTL, bench, constraints, flow and views, recorded `runs/signoff.csv`
and gives the figures below, and run C matched them within the record's 2%.
Later commits change only the run record and this README.

Signed off are the function (bench, gate simulation, coverage, mutants), the
logic (size, equivalence, RTL match, structure, crossings), the layout
(placement, macros, grid, routing, power, IR drop), the decks (DRC on the
drawn windows, LVS), timing in both modes at SS, TT and FF (corners,
parasitics, slack, clocks, electrical, sdc, constraints, exceptions), the
committed views against the rebuilt ones and the goals, with the project's
own floorplan, latency, reset, scan shift, clock, Vt mix and leakage checks.
What stays open is listed under Known limits below: the band sequencer's two
rate limits, the DRC windows that no draw reached, the IR feed over all M9
pins, the typical-only SRAM views, one missing FF arc, no scan capture mode,
and mutants that are argued rather than caught.

To rebuild it, clone the tag, make `build/` a link to an empty folder, and
run `make signoff` (about 50 minutes on 8 threads, and the flow alone about
10), or `make views` for the hand-off views only.

## Built configuration

The plan sizes the block for two correction lanes. The first synthesis at two
lanes was 36% over the planned cell count, so the hardened block is built
with one lane, and the planned figures that follow the lane count are not the
built ones.

| Item | Planned | Built |
|---|---|---|
| `LANES` | 2 (1 to 3 accepted) | 1 |
| SRAM macros | seven (at `LANES = 2`) | five: two figure buffers, two queue sides, the coefficient memory |
| Shot ports | two | one, `m_shot0_` |
| Throughput | two shots per cycle | one shot per cycle (1,062.5 M shots/s at 941 ps), eight beam columns per instance |
| Placed cells | about 50,000 | see Targets and results (the planned size is corrected to 63,000) |

At 2 and 3 the top elaborates, and `make elaborate` lints it there in CI,
but only lane 0 reaches a port. The physical plan (`doc/plan.rst`) derives
the floorplan and clocking of the built block, and the integration notes
(`doc/integration.rst`) give what a chip integrator needs.

## Targets and results

Figures from the whole sign-off run 005 B (`make signoff` in a fresh clone
of `df83b2d`, on the recovered database, `runs/005-sign-off-and-release.rst`)
unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells | about 50,000 placed (corrected to 63,000) | 64,816 cells synthesized; 71,336 standard cells placed and routed, which are the synthesized cells and 6,521 that the flow added (3,256 timing repair, 1,938 hold, 841 clock tree, 486 scan); fill, decap and tap cells (82,060) not counted | 005 B |
| Setup slack, every mode and corner | at least 0 | +14.9 ps (func, SS) | 005 B |
| Hold slack, every mode and corner | at least 0 | +13.5 ps (func, FF) | 005 B |
| Throughput, workload | at least 1,000 shots per kcycle per lane | 1,000 | bench `workload`, 005 B |
| Throughput, one-shot slices | at least 1,000 shots per kcycle per lane | 1,000 | bench `tall`, 005 B |
| Drain of a full subfield | at most 256 cycles | 256 | bench `workload`, 005 B |
| Queue read to output | at most 14 cycles | 12 | `make latency-check`, 005 B |
| Utilization at the floorplan | 53% | 52.9% | run 003, `bfa8e11` |
| Core outline | 1.4:1, long side east-west | 192.40 x 137.70 um (die 195.64 x 140.94 um) | fixed at RTL freeze (run 003) |
| Clock insertion, `clk_core` at SS | at most 350 ps | 252 to 306 ps | `make clock-skew`, 005 B |
| Clock skew at SS, TT, FF | at most 80 ps | 54.2, 39.7, 32.4 ps | `make clock-skew`, 005 B |
| Static IR drop | at most 2% per rail | 1.71% (fed over all M9 pins) | 005 B |
| SLVT, RVT share of standard cells | at most 28%, at least 32% | 1.8%, 92.1% (2.8%, 67.7% before recovery) | `make recovery-report`, 005 B |
| Leakage at TT, standard cells | recorded before and after recovery | 79.3 before, 35.4 after recovery (the SRAM models add 644.5) uW | `make recovery-report`, 005 B |

## Status

The block is signed off. Run 005 B ended SIGNOFF PASS: 29 checks passed in
both modes at SS, TT and FF (bench, gate simulation, coverage, mutants,
equivalence, RTL match, structure, crossings, slack, clocks, electrical,
sdc, routing, DRC, LVS, power, IR drop, the committed views against the
rebuilt ones, goals), the record check is not applicable to a run that
writes the record, and nothing is open. The project's own checks that `make
signoff` runs (floorplan and scan targets, latency, four-state reset, scan
shift through every chain of the final netlist, clock insertion and skew,
Vt mix, leakage before and after recovery) all passed. Runs 005 A, on an
earlier commit with the same layout, and 005 C, on the release commit,
passed with the release bars.

Known limits of what was checked:

- The DRC deck ran on 60 of the die's 300 windows, which sign-off draws by
  seed. Three more draws on the same layout (run 005) brought the windows
  checked to 168 of 300; the other 132 were not checked.
- The IR drop was fed over every M9 pin, since the chip's bump positions
  are not known, so it shows little.
- Paths into and out of the SRAMs rest on typical-only views, with 10%
  derates each way, and are estimates. The GDS holds the SRAMs as empty
  cells, since their views have no layout.
- The fast RVT library lacks one arc of XOR2x2 and XNOR2x2, which goes
  untimed at FF.
- In `shift` mode the hold of the functional paths from the ring's chain
  into the core's tables is not checked, since every register then takes its
  scan input (the reason stands in `constraints/shift.sdc`). No scan capture
  mode is defined, so capture paths between the two clocks are not timed.
- The band sequencer keeps one slice per cycle through band changes only
  where a band holds continuing figures or arrivals, not both: full-height
  one-shot lines with a one-shot arrival in every band run at about 906
  shots per 1000 cycles, and sloped lines clipped to one shot a slice at
  about 376 (`doc/design_review.rst`, V1 and V2). Figures of two or more
  shots a slice, as in the workload, are not slowed.
- Of the mutants that sign-off draws in run 005 B, 29 of 30 and 20 of 20 in
  control logic are caught; bit 5 of the coefficient memory address inverted at
  every access survives and is argued, not proved, invisible at the ports.
  Of earlier draws, a bit of the fracturer's `limit_w` loaded every cycle
  is a listed miss (no run changes a limit while slices are in flight), and
  three more are argued invisible by reasoning alone (`tb/README.rst`,
  Mutants).
- The RTL match rests on 20,000 random cycles for 3 of its 49,438 compare
  points, in the lane's key registers, and is a proof for the rest.
- The locked planned size is 100,000 cells, where the plan was about 50,000
  placed cells; the size check therefore allows 150,000 synthesized cells,
  and the corrected plan of 63,000 is held by no check.

RTL freeze was declared at `b4cc638`. Later RTL changes came from failing
directed runs of a second review of the plan (`doc/design_review.rst`, R1
to R6). The outline stayed as frozen from run 003: 53% utilization of the
synthesized and scan area at 1.4:1, long side east-west, gives a core of
192.40 x 137.70 um (26,494 um2) in a die of 195.64 x 140.94 um (27,574 um2).
The block is flat, one level, so no flat timing across a hierarchy is
needed.

## Hand-off

`make views` writes the hand-off set into `build/flow/views/`: the GDS, a
LEF abstract, the final netlist, the SPEF of the routed wires, both mode
constraints with their port reference resolved, so that they need nothing
from the sign-off installation, and a timing model for SS, TT and FF, each
written in a session with only that corner loaded. `make sdc-readback`
shows that the hand-off SDCs time every port as the constraints do (the
integration notes, Hand-off constraints). The LEF abstract and the three
timing models are committed in `views/` as generated files
(`make views-commit` copies them), and sign-off compares them with the ones
that each `make signoff` builds. The GDS, netlist and SPEF are not
committed. `make recovery-report` writes the Vt mix and the TT leakage of
the database before and after recovery; run 005's record holds excerpts.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with simulation models of the three SRAM macros and the clock gate cell in `rtl/models/` |
| `doc/` | the specification, the physical plan, the interface, the integration notes, the design review |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/` | the generated bench cases, and the latency, four-state reset and scan shift checks |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | one SDC for each mode |
| `flow/` | one script per stage of the layout flow, with its settings |
| `scripts/` | the floorplan and scan check, the pictures and other own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `views/` | the committed LEF abstract and timing models (generated) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building

The flow needs the installed synthesis, layout, simulation and equivalence
tools that `tools/README.rst` lists, the ASAP7 platform of the installed
OpenROAD flow scripts, Verilator for `make elaborate`, and the sign-off
command `signoff`, which is the project's sign-off and which nothing in this
repository wraps or replaces.

```
make model-test        # reference model tests
make elaborate         # lint the top at LANES 1, 2 and 3
make cases             # regenerate the bench cases from the model
make place             # synthesis, floorplan, power grid, scan, placement
make check-floorplan   # floorplan and scan check on the placed design
make equivalence       # equivalence of the placed netlist with the RTL
make early             # sign-off's early run on the placed design
make latency-check     # queue read to output latency
make reset-check       # four-state reset run
make scan-check        # shift through every scan chain of a netlist
make route             # clock trees, repair, routing and fill
make recover           # leakage recovery on the routed database
make gds               # the GDS of the recovered database
make picture           # the floorplan picture above, from the recovered DEF
make views             # hand-off views
make views-commit      # copy the LEF abstract and timing models into views/
make sdc-readback      # the hand-off SDCs timed alone against the constraints
make recovery-report   # Vt mix and TT leakage before and after recovery
make signoff           # everything from a clean checkout, then sign-off and the own checks
bash .ci/run           # what CI runs on every landing
```

`build/` holds every result. It is not committed, and is best a link to a
folder outside the checkout.
