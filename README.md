# Cooktown-FRAC

Cooktown-FRAC is the variable-shaped-beam shot fracturer and deflection
sequencer of an e-beam mask writer's data-path chip. It takes trapezoid and
subfield records from the pattern decompressor, cuts each trapezoid into
rectangles and 45-degree right triangles no larger than the 2.0 um maximum
shot, orders the shots of each 32 um subfield in serpentine row bands,
corrects each shot's position for the subfield's deflection distortion, and
hands corrected shots to the column playback buffers. It is hardened on
ASAP7 at SS as three flat levels built from the same units:
`cooktown_frac`, with one correction lane, and `cooktown_frac_dual`, the
planned configuration with two lanes and two shot ports, both at 941 ps
(1.0625 GHz), and `cooktown_frac_dual_1250`, the faster speed grade of the
two-lane design at 800 ps (1.25 GHz), with the same RTL, ports and outline
as `cooktown_frac_dual`. The band height is a setting of the register ring:
single bands of 2 um, or double bands of 4 um, in which tall lines one shot
wide give two shots per cycle at two lanes. Each routed database goes
through leakage recovery.

![Floorplan of the two-lane level by unit](doc/layout_dual.png)

The picture is the floorplan of the two-lane level's recovered database of
run 010 C (the flow of `9f11770`, built at 14 threads as `make signoff` builds), drawn
from its DEF by `make picture LEVEL=cooktown_frac_dual`: the
SRAM macros with their role and instance, the standard cells shaded by unit,
and the M8 and M9 power straps. Fill, decap and tap cells and the signal
routing are left out. The figure buffers sit on the west edge with the band
sequencer beside them, the four queue banks in two columns facing a shared
channel, the coefficient memory on the north edge, lane 0 in the northeast
and lane 1 in the southeast. `doc/layout.png` is the one-lane level's
floorplan drawn the same way, and `doc/layout_dual_1250.png` the faster
grade's, from the same run, which differs from the two-lane picture only
where the placement and repair differ.

## Releases

| Release | Commit | Levels | State |
|---|---|---|---|
| 1.0 | `7f1c3b5`, tag `v1.0` | `cooktown_frac` | signed off by run 005 C (`make signoff SIGNOFF_FLAGS=--release`, SIGNOFF PASS) |
| 2.0 | `49a988d`, tag `v2.0` | `cooktown_frac` and `cooktown_frac_dual` | signed off by run 006 F (`make signoff SIGNOFF_FLAGS=--release`, SIGNOFF PASS at both levels, record check against run 006 B) |
| 3.0 | `4bf5d63`, tag `v3.0` | `cooktown_frac` and `cooktown_frac_dual` | signed off by run 007 F (`make signoff SIGNOFF_FLAGS=--release`, SIGNOFF PASS at both levels, 30 checks each, record check against run 007 E) |
| 4.0 | `9b845e7`, tag `v4.0` | `cooktown_frac`, `cooktown_frac_dual` and `cooktown_frac_dual_1250` | signed off by run 009 D (`make signoff SIGNOFF_FLAGS=--release`, SIGNOFF PASS at all three levels, 30 checks each, record check against run 009 C) |
| 5.0 | `75a3d91`, tag `v5.0` | `cooktown_frac`, `cooktown_frac_dual` and `cooktown_frac_dual_1250` | signed off by run 010 E (`make signoff SIGNOFF_FLAGS=--release`, SIGNOFF PASS at all three levels, 30 checks each, record check against run 010 D) |

Release 1.0's RTL, flow and views are those of `7f1c3b5`. Since then the band
sequencer holds a stalled figure record in a register, the queue's clock
gates stand at their banks, the clock gates' scan enable nets are split and
fill covers the keep-outs, so the one-lane level was built and signed off
again in run 006. Release 2.0 adds the two-lane level and writes the
hand-off SDCs for each corner. Its layout flow is that of run 006 B, whose
record the release run 006 F met. Release 3.0 makes the band height a ring
setting (double bands give tall lines two shots per cycle at two lanes),
repairs setup at placement with the scan_en tree held, balances the four
taps of the clock tree and lifts late SRAM clock drivers, and lays both
levels out again in their frozen outlines. Its record is run 007 E, which the
release run 007 F met on `4bf5d63`. Release 4.0 adds the faster speed grade
and repairs three faults of the RTL at every level (the design review, R1 to
R3): `s_fig_tready` now falls with `rst_core_n`, legal trapezoids with a top
width of 2^25 units or more are no longer taken for malformed, and a band of
arrivals starts in the cycle after the last take of the band before it. Its
record is run 009 C, which the release run 009 D met on `9b845e7`.

Release 5.0 repairs two front-end rates at every level (the design review,
T1 and T2; Run 010): a band of arrivals after a band that holds both kinds
starts in the cycle after the last take, and at two lanes one-row slices no
longer slow the fracturer. Its flow holds the scan_en tree through the tree
stage's repairs, and every level was laid out again. Its record is run 010
D, which the release run 010 E met on `75a3d91`. Later commits change
documents only.

## Levels

| Item | Planned | `cooktown_frac` | `cooktown_frac_dual` | `cooktown_frac_dual_1250` |
|---|---|---|---|---|
| `clk_core` | 941 ps | 941 ps | 941 ps | 800 ps, the faster speed grade |
| `LANES` | 2 (1 to 3 accepted) | 1 | 2 | 2, the two-lane RTL (top module `cooktown_frac_dual`) |
| SRAM macros | seven | five: two figure buffers, two queue banks, the coefficient memory | seven: two figure buffers, four queue banks, the coefficient memory | seven, as `cooktown_frac_dual` |
| Shot ports | two | `m_shot0_` | `m_shot0_` (even entries of a subfield) and `m_shot1_` (odd entries) | as `cooktown_frac_dual` |
| Throughput | two shots per cycle | one shot per cycle | two shots per cycle; tall lines one shot wide in double bands | as `cooktown_frac_dual` per cycle, 17.6% more per second |
| Cells | about 50,000 placed | planned size corrected to 63,000 | planned size its own synthesis, 85,279 | as `cooktown_frac_dual` |

The specification (`doc/spec.rst`) gives the function of both levels, the
physical plan (`doc/plan.rst`) their floorplans, clocks, grids and budgets,
the interface (`doc/interface.rst`) what is seen at the ports, and the
integration notes (`doc/integration.rst`) what a chip integrator needs.
`LEVEL=cooktown_frac_dual` selects the two-lane level and
`LEVEL=cooktown_frac_dual_1250` its faster grade in every make target below;
the default is `cooktown_frac`.

## Targets and results

Figures from the whole sign-off run 010 D (`make signoff
SIGNOFF_FLAGS=--record SIGNOFF_THREADS=14` in a fresh clone of `2194e46`, on
the recovered databases; Run 010: band starts after mixed bands and one-row
slices, under `runs/`) unless the row says otherwise. They are the layouts
of the present RTL and flow, whose views were committed in `cfc9788`.

| Target | Limit | `cooktown_frac` | `cooktown_frac_dual` | `cooktown_frac_dual_1250` |
|---|---|---|---|---|
| Clock `clk_core` | 941 ps; 800 ps for the faster grade | 941 ps | 941 ps | 800 ps |
| Cells | about 50,000 placed (corrected per level) | 66,960 synthesized; 73,094 standard cells placed and routed, fill, decap and taps not counted | 88,596 synthesized; 94,633 placed and routed | 89,039 synthesized; 96,113 placed and routed |
| Setup slack, every mode and corner | at least 0 | +25.6 ps (func, SS) | +26.2 ps (func, SS) | +13.2 ps (func, SS) |
| Hold slack, every mode and corner | at least 0 | +13.5 ps (FF) | +13.4 ps (FF) | +13.1 ps (FF) |
| Placed design before the clock tree, SS, ideal clocks | within 5% of the period | met after the setup repair at placement, -121.7 ps before it (179 endpoints) | met after the setup repair at placement, -105.3 ps before it (249 endpoints) | met after the setup repair at placement, -213.7 ps before it (1,081 endpoints) |
| Throughput, workload | at least 1,000 shots per kcycle per lane | 1,000 | 2,000 (1,000 per lane) | 2,000 (1,000 per lane), 2,500 M shots/s |
| Tall lines one shot wide (`tall`) | two shots per cycle at two lanes in double bands | 1,000 per kcycle in either band height | 1,000 in single bands, 2,000 in double bands, no band start losing a cycle | as `cooktown_frac_dual` |
| Drain of a full subfield | at most 256 cycles | 256 | 256 (512 shots) | 256 (512 shots) |
| Queue read to output | at most 14 cycles | 12 | 12 on both shot ports (`make latency-check`) | 12 on both shot ports |
| Utilization at the floorplan | 53% | 56.2% on the frozen core (52.9% in run 003); 57.7% at the floorplan check, against 59% | 53.9% (53.0% in run 006); 55.4% at the floorplan check | 54.4% on the two-lane level's frozen core; 55.6% at the floorplan check |
| Core outline, fixed at RTL freeze | 1.4:1, long side east-west | 192.40 x 137.70 um, die 195.64 x 140.94 um (27,574 um2) | 226.098 x 161.46 um, die 229.338 x 164.70 um (37,772 um2, a locked goal) | the two-lane level's, 37,772 um2 (a locked goal) |
| Clock insertion, `clk_core` at SS | at most 350 ps | 264.2 to 288.3 ps | 237.8 to 274.5 ps (`make clock-skew`) | 231.8 to 253.2 ps |
| Clock skew at SS, TT, FF | at most 80 ps | 24.1, 22.1, 21.5 ps | 36.7, 26.5, 21.2 ps (`make clock-skew`; 81.9 ps at SS in run 007 C, before the taps were balanced) | 21.4, 16.1, 15.2 ps |
| Static IR drop | at most 2% per rail | 1.71% | 1.83% (fed over all M9 pins, 19.5 mW of macros by the specification) | 1.77% (22.96 mW of macros, scaled by the clock ratio; 2.16% in run 008 A before the figure buffers took their own M5 straps) |
| SLVT, RVT share of standard cells | at most 28%, at least 32% | 1.4%, 92.2% (2.6%, 67.8% before recovery) | 2.6%, 89.6% (3.4%, 65.6% before) (`make recovery-report`) | 4.0%, 82.5% (5.5%, 59.2% before) |
| Leakage at TT, standard cells | recorded before and after recovery | 79.0 before, 32.6 after uW (SRAM models 644.5) | 119.0 before, 62.7 after uW (SRAM models 902.3) | 136.9 before, 78.8 after uW (SRAM models 902.3) |
| Power, workload | not limited | 56.9 mW | 70.5 mW | 81.4 mW |

Rates of each pattern in shots per 1,000 cycles over all ports, and the
mean settle per shot, in single and double bands (bench runs `workload`,
`tall`, `patterns` and `front_end` in the sign-off bench check at `508a86f`, run 010 A;
the specification, Rates by pattern, defines each pattern):

| Pattern | One lane, single | One lane, double | Two lanes, single | Two lanes, double |
|---|---|---|---|---|
| workload | 1,000 | 1,000 | 2,000 | 2,000 |
| `tall` | 1,000 | 1,000 | 1,000 | 2,000 |
| V1, one-shot lines with a one-shot arrival in every band | 895 | 1,000 | 944 | 1,866 |
| V2, sloped lines clipped to one shot a slice | 340 | 688 | 344 | 720 |
| two-shot rectangles, 16 to a single band | not run | not run | 1,984 | 1,984 |
| contact array at a 1 um pitch | 998 | 941 | 998 | 941 |
| arrivals after mixed bands, either variant | 941 | 941 | 969 | 969 |
| one-row slice among slices of two rows | not run | 1,000 | not run | 1,995 |
| one-row slices in every band | not run | not run | not run | 1,866 |
| mean settle per shot, `tall` | 648.1 ns | 657.5 ns | 592.2 ns | 628.8 ns |
| mean settle per shot, workload | 626.2 ns | 620.9 ns | 590.3 ns | 600.8 ns |

Double bands cost `tall` 1.5% (one lane) and 6% (two lanes) more settle per
shot, and move the workload's by less than 2%. No segment made an extra
sweep. Bands that hold only arrivals start in the cycle after the last take,
so the two-shot rectangles and the single-band contact array run at the
intake's rate, to which the bench holds them. The double-band contact array
puts 128 contacts in each band, the figure buffer's capacity, so each band is
released only when the first contact of the band after it can be presented,
eight cycles after the last take.

The same rates in M shots/s at each grade's clock, at two lanes, single and
double bands (the specification, Speed grades; the faster grade's bench check
in run 010 A gave the same figures per 1,000 cycles at 800 ps):

| Pattern | `cooktown_frac_dual`, 1.0625 GHz | `cooktown_frac_dual_1250`, 1.25 GHz |
|---|---|---|
| workload | 2,125 and 2,125 | 2,500 and 2,500 |
| `tall` | 1,062.5 and 2,125 | 1,250 and 2,500 |
| V1 | 1,003 and 1,983 | 1,180 and 2,333 |
| V2 | 366 and 765 | 430 and 900 |
| two-shot rectangles | 2,108 and 2,108 | 2,480 and 2,480 |
| one-shot records | at most 1,062.5 | at most 1,250 |
| contact array at a 1 um pitch | 1,060 and 1,000 | 1,248 and 1,176 |
| arrivals after mixed bands | 1,030 and 1,030 | 1,211 and 1,211 |
| one-row slice, double bands | 2,120 | 2,494 |

Sixteen columns at 100 M shots/s take 1,600 M shots/s. One-shot records
(contact and via layers) stay bound by the intake's one record per cycle,
1,250 M shots/s at 800 ps: the faster grade narrows that shortfall and does
not close it, which would need a 625 ps clock (the design review, S1).

## Status

The present RTL (`508a86f` onward) repairs two front-end rates at every
level: a band of arrivals after a band that holds both kinds now starts in
the cycle after the last take, and at two lanes one-row slices no longer
slow the fracturer to two bundles every three cycles (the design review, T1
and T2; Run 010). The bench holds both to the rates of the specification's
rules, and passed every run at all three levels. The layouts were built
again (run 010 C, flow of `9f11770`, views and pictures in `cfc9788`), and
at the faster grade the tree stage's repair had put 646 small inverters into
the scan_en tree, over the slew limit, until the tree was held there as at
placement. Their record is run 010 D, `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=14` in a fresh clone of `2194e46`, which rebuilt all three
levels from synthesis, found the committed views equal to the rebuilt ones
and ended SIGNOFF PASS at each, 29 checks each, in 146 minutes. Every own
check that `make signoff` runs passed at each level (floorplan and scan
targets, queue-read-to-output latency, four-state reset, scan shift through
every chain of the final netlist, clock insertion and skew, Vt mix, leakage
before and after recovery, the hand-off SDC read-back, `make
equivalence-final`). Release 5.0 (`75a3d91`, tag `v5.0`) is signed off by
run 010 E, `make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=14` in a
fresh clone with `build/` linked to an empty folder: SIGNOFF PASS at all
three levels with the release bars (30 checks each, the record check
against run 010 D included), recovered DEFs byte for byte run 010 D's, and
every own check passed at each level with run 010 D's figures. No ECO or
metal-change script exists; every level was laid out from synthesis or
placement.

Release 4.0 adds the faster speed grade `cooktown_frac_dual_1250` (the
specification, Speed grades; the physical plan, Faster speed grade; the
design review, S1 to S6) and repairs three RTL faults at every level (the
design review, R1 to R3; Run 009). Its record was run
009 C, `make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=14` in a fresh
clone of `5c0dc8d`, built all three levels from synthesis and ended SIGNOFF
PASS at each, 29 checks each, in about 90 minutes. Every own check that
`make signoff` runs passed at each level (floorplan and scan targets,
four-state reset, scan shift through every chain of the final netlist,
clock insertion and skew, Vt mix, leakage before and after recovery, the
hand-off SDC read-back, `make equivalence-final`) but the latency check,
which refused the bench cases' new format version; after its fix
(`3d1389f`) it passed at each level on the same RTL and cases, outside the
record run. The faster grade's first routed database had dropped 2.16% of
VDD at the figure buffers' supply joins, so at that grade the buffers take
M5 straps of their own (`dcd2cc9`). Run 008 D had recorded the faster grade
on release 3.0's RTL.

Release 4.0 (`9b845e7`, tag `v4.0`) is signed off by run 009 D, `make
signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=14` in a fresh clone with
`build/` linked to an empty folder, about 85 minutes alone: SIGNOFF PASS at
all three levels with the release bars (30 checks each, the record check
against run 009 C included, 63, 71 and 71 of the figures), recovered DEFs
byte for byte run 009 C's, and every own check passed at each level with run
009 C's figures, the latency check and `make equivalence-final` among
them.

Release 3.0's layouts are recorded by run 007 E, `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of `25a4d0f`. At both levels it
ended SIGNOFF PASS: 29 checks passed in both modes at SS, TT and FF (bench,
gate simulation, coverage, mutants, equivalence, RTL match, structure,
crossings, slack, clocks, electrical, sdc, routing, DRC, LVS, power, IR
drop, the committed views against the rebuilt ones, goals), and every own
check that `make signoff` runs passed. Run 007 C had recorded the same RTL
with the two-lane skew at 81.9 ps, over the 80 ps limit; the tree stage now
balances the taps' trees (the plan, Clock trees; the design review, F7).

Release 3.0 (`4bf5d63`, tag `v3.0`) is signed off by run 007 F, `make
signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=14` in a fresh clone with
`build/` linked to an empty folder: SIGNOFF PASS at both levels with the
release bars (30 checks each, the record check against run 007 E included,
63 of 63 figures at each level), and every own check passed at both with run
007 E's figures.

Release 2.0 (`49a988d`, tag `v2.0`) stays signed off by run 006 F, `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone, which ended SIGNOFF PASS at both
levels with the release bars (30 checks each, the record check against run
006 B included), and every own check passed at both.

Known limits of what was checked:

- The DRC deck ran on the windows that sign-off draws by seed: 60 of 300 at
  one lane and 79 of 391 at each two-lane level. The others were not checked
  on these layouts, among them, at the faster grade, perhaps the ends of the
  figure buffers' own M5 straps.
- The faster grade keeps the 941 ps level's pins, outline and RTL; its
  upper figure buffer's supply join is still its worst drop point, with
  about 1.6 mV of the 14 mV left (run 008 B).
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
  where a band holds continuing figures or arrivals, not both, and a
  continuing take behind a sloped push waits for its key check. One-shot
  lines with a one-shot arrival in every band (V1) run at 895 and 1,000
  shots per 1,000 cycles at one lane in single and double bands and at 944
  and 1,866 at two lanes, the rules' figures, and sloped lines clipped to
  one shot a slice (V2) at 340, 688, 344 and 720 (bench `patterns` at
  `508a86f`; the design review, V1, V2, F1 and F3). After a band of fewer
  than six takes the next band may start as late as six cycles after that
  band's start (eight where it holds continuing figures and arrivals),
  rather than in the cycle after its last take (the specification,
  Throughput). One-shot records run at no more than the
  intake's one record per cycle in either band height, and tall lines one
  shot wide at one shot per cycle at two lanes in single bands. A double
  band that holds 128 figures, the figure buffer's capacity, starts eight
  cycles after the band before it (the contact array in double bands, 941).
- Mutants (run 010 D, the same draw and verdicts at both two-lane levels):
  28 of 30 caught at every level, 19 of 20 in control logic at one lane and
  20 of 20 at two lanes, with bit 5 of the coefficient memory address set
  aside by the check's rule. At one lane the survivors are the band
  sequencer's `start_staged` stuck at 1 in `start_side`, which only loads
  the empty arrival window's registers at a band start without the staged
  list, and the fracturer's `merge_cut` stuck at 0, which is constant 0 at
  one lane (proved equivalent by the check in run 009 C, undecided in run
  010 D); at two lanes the survivor is bank 1's read enable stuck at 1. The
  first and last are argued, not proved, invisible at the ports. No draw
  picked a mutant in the lines of the two rate repairs; the fracturer's
  row-head bypass taken in a cycle whose rows all miss the window is reached
  by no bench run. Of earlier draws, a bit of the fracturer's `limit_w`
  loaded every cycle is a listed miss, and three more are argued by
  reasoning alone (`tb/README.rst`, Mutants).
- Sign-off's RTL match is not a full proof (run 010 D): at one lane 2 of its 49,765 compare points (a lane's gain and key registers), at two lanes 4 of its 62,090 and at the faster grade 9 of 62,090 (the lanes' key, gain and linear-term registers) rest on 20,000 random cycles, and it is a proof for the rest. The registers keep their names through synthesis, so the points are matched by name; what stays undecided is the next state behind the lanes' multipliers, which synthesis restructures. `make equivalence-final` proves each level's recovered netlist equal to the RTL in two jobs (the RTL against the synthesized netlist with the synthesis's hints, then the synthesized against the recovered netlist), and stands in for those points.
- The locked planned size is 100,000 cells, where the plan was about 50,000
  placed cells.
- `limits` runs its `limit_h` of 1 in double bands only, so that limit in
  single bands is no longer run (`tb/README.rst`, What is not checked).

The one-lane RTL freeze was declared at `b4cc638` and its outline fixed in
run 003. The two-lane level's RTL freeze was declared at `34f7c27`, with its
outline sized at 53% from its own synthesis. Both levels are flat, so no
flat timing across a hierarchy is needed.

## Hand-off

`make views` (with `LEVEL` for the other levels) writes a level's hand-off
set into `build/LEVEL/views/`, every view named by the level (the GDS top
cell, LEF macro, Liberty cell, netlist module and SPEF design are
`cooktown_frac_dual_1250` at the faster grade, whose top module is
`cooktown_frac_dual`), read back by `make views`: the GDS, a LEF abstract, the final netlist,
the SPEF of the routed wires, both mode constraints for each corner with
their port reference resolved at that corner, so that they need nothing
from the sign-off installation, and a timing model for SS, TT and FF, each written in a
session with only that corner loaded. `make sdc-readback` shows that the
hand-off SDCs time every port as the constraints do (the integration notes,
Hand-off constraints). The LEF abstracts and the timing models of both
levels are committed in `views/` as generated files (`make views-commit`
copies them), and sign-off compares them with the ones that each `make
signoff` builds. The GDS, netlist and SPEF are not committed. `make
recovery-report` writes the Vt mix and the TT leakage of a level's database
before and after recovery, and run 006's record holds excerpts.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the two tops and the simulation models of the three SRAM macros and the clock gate cell in `rtl/models/` |
| `doc/` | the specification, the physical plan, the interface, the integration notes, the design review, the floorplan pictures |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/` | the generated bench cases of both levels, and the latency, four-state reset and scan shift checks |
| `tb/` | the self-checking testbench of each level, and the macro models with an unknown read output after an idle edge |
| `constraints/` | one SDC for each mode, shared by both levels |
| `flow/` | one script per stage of the layout flow, with the common settings and each level's own in `flow/levels/` |
| `scripts/` | the floorplan and scan check, the pictures and other own checks |
| `signoff/` | the sign-off configuration and the locked limits of each level |
| `views/` | the committed LEF abstracts and timing models (generated) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building

The flow needs the installed synthesis, layout, simulation and equivalence
tools that `tools/README.rst` lists, the ASAP7 platform of the installed
OpenROAD flow scripts, Verilator for `make elaborate` and the latency
check, and the sign-off command `signoff`, which is the project's sign-off
and which nothing in this repository wraps or replaces.

```
make model-test        # reference model tests
make elaborate         # lint the one-lane top at LANES 1, 2 and 3, and the two-lane top
make cases             # regenerate the bench cases of both levels from the model
make place             # synthesis, floorplan, power grid, scan, placement
make check-floorplan   # floorplan and scan check on the placed design
make equivalence       # equivalence of the placed netlist with the RTL
make equivalence-final # the same for the recovered netlist
make early             # sign-off's early run on the placed design
make latency-check     # queue read to output latency
make reset-check       # four-state reset run
make scan-check        # shift through every scan chain of a netlist
make bench-unknown     # every bench run against SRAM models with an unknown output after an idle edge
make route             # clock trees, repair, routing and fill
make recover           # leakage recovery on the routed database
make gds               # the GDS of the recovered database
make picture           # the level's floorplan picture, from the recovered DEF
make views             # hand-off views
make views-commit      # copy the LEF abstract and timing models into views/
make sdc-readback      # the hand-off SDCs timed alone against the constraints
make recovery-report   # Vt mix and TT leakage before and after recovery
make signoff           # all three levels from a clean checkout, then sign-off and the own checks of each
bash .ci/run           # what CI runs on every landing, the three levels side by side
```

Every target but `make signoff` takes `LEVEL=cooktown_frac_dual` for the
two-lane level and `LEVEL=cooktown_frac_dual_1250` for its faster grade. `build/` holds every result, under `build/LEVEL/`. It is not
committed, and is best a link to a folder outside the checkout. `make
signoff` took 146 minutes on 14 threads for the three levels (run
010 D).
