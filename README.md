# Cooktown-FRAC

Cooktown-FRAC is the variable-shaped-beam shot fracturer and deflection
sequencer of an e-beam mask writer's data-path chip. It takes trapezoid and
subfield records from the pattern decompressor, cuts each trapezoid into
rectangles and 45-degree right triangles no larger than the 2.0 um maximum
shot, orders the shots of each 32 um subfield in serpentine row bands,
corrects each shot's position for the subfield's deflection distortion, and
hands corrected shots to the column playback buffers. It is hardened flat as
one level, `cooktown_frac`, on ASAP7 at 941 ps (1.0625 GHz) at SS.

![Routed block](doc/layout.png)

The picture is the routed block of run 002 (figure buffers on the west
edge, the queue column west of the centre, the coefficient memory north of
the drain, the lane towards the east edge).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Placed standard cells | about 50,000 (corrected to 63,000) | 63,126 at placement, 73,693 routed | runs 003 (`bfa8e11`), 002 B |
| Setup WNS at detailed placement, SS | no worse than -47 ps | +45.2 ps | run 003, `bfa8e11` |
| Setup and hold slack, routed, every mode and corner | at least 0 | +35.7 ps, +4.7 ps | run 002 B, flow `da77c3a` |
| Throughput per lane | at least 1,000 shots per kcycle | 1,000 | bench `workload`, `21fd4e7` |
| Drain of a full subfield | at most 256 cycles | 256 | bench `workload`, `21fd4e7` |
| Queue read to output | at most 14 cycles | 12 | `make latency-check`, run 002 B |
| Utilization at the floorplan | 53% | 52.9% | run 003, `bfa8e11` |
| Core outline | 1.4:1, long side east-west | 192.40 x 137.70 um | run 003, `bfa8e11` |
| Clock insertion, `clk_core` at SS | at most 350 ps | 283 ps | run 002 B |
| Clock skew at SS, TT, FF | at most 80 ps | 43.8, 31.8, 26.5 ps | run 002 B |
| Static IR drop | at most 2% per rail | 1.70% (fed over all M9 pins) | run 002 B |
| SLVT, RVT share of standard cells | at most 28%, at least 32% | 2.9%, 69.3% | run 002 B |

## Status

The block is not signed off. The whole sign-off run B of run 002, on the
routed design, passed 27 checks in both modes at SS, TT and FF: bench, gate
simulation, coverage, mutants, equivalence, structure, crossings, slack,
clocks, electrical, routing, DRC, LVS, power and IR drop. It failed two:

- `sdc`: the locked limits give no port budget in `shift` mode, so the scan
  budget of 2.0 ns that `constraints/shift.sdc` sets, and the functional
  ports' budgets in that mode, have no limit to be held to. This stands in
  `signoff/pending`.
- `record`: `runs/signoff.csv` had not been recorded. Run C, `make signoff`
  from a clean clone, gave the same layout byte for byte and recorded it.

Run B used the RTL before the two faults that later stimuli found were
fixed (`3019a6d`, the band sequencer's buffer-full rule, and `b4cc638`, the
binner's side close against a release in the same cycle), so its layout is
one RTL change behind. The Vt mix is met without leakage recovery, which
has not been run. The IR drop was fed over every M9 pin, since the chip's
bump positions are not known, so it shows little. Paths into and out of the
SRAMs rest on typical-only views and are estimates. The own scan shift
check passes on the placed netlist and fails on the routed one, because it
follows `scan_en` through buffers only and timing repair put inverter pairs
into that tree.

RTL freeze is declared at `b4cc638`, the last RTL change. The outline is
fixed from run 003: 53% utilization of the synthesized and scan area at
1.4:1, long side east-west, gives a core of 192.40 x 137.70 um (26,494 um2)
in a die of 195.64 x 140.94 um (27,574 um2). Later RTL changes need a
reason from a report, a review or a failing test.

The block is flat, one level, so no flat timing across a hierarchy is
needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with simulation models of the three SRAM macros in `rtl/models/` |
| `doc/` | the specification, the interface, the design review |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/` | the generated bench cases, and the latency and four-state reset checks |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | one SDC for each mode |
| `flow/` | one script per stage of the layout flow, with its settings |
| `scripts/` | the floorplan and scan check and other own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building

The flow needs the installed synthesis, layout, simulation and equivalence
tools that `tools/README.rst` lists, the ASAP7 platform of the installed
OpenROAD flow scripts, and the sign-off command `signoff`, which is the
project's sign-off and which nothing in this repository wraps or replaces.

```
make model-test        # reference model tests
make cases             # regenerate the bench cases from the model
make place             # synthesis, floorplan, power grid, scan, placement
make check-floorplan   # floorplan and scan check on the placed design
make equivalence       # equivalence of the placed netlist with the RTL
make early             # sign-off's early run on the placed design
make latency-check     # queue read to output latency
make reset-check       # four-state reset run
make scan-check        # shift through every scan chain of a netlist
make gds               # clock trees, routing, fill and the GDS
make signoff           # everything from a clean checkout, then sign-off and the own checks
bash .ci/run           # what CI runs on every landing
```

`build/` holds every result. It is not committed, and is best a link to a
folder outside the checkout.
