# Hodonin-CHEST

Hodonin-CHEST is an uplink channel estimator for high-mobility PUSCH on one
100 MHz, 30 kHz carrier (273 RBs, four receive antennas, two DMRS ports). It
despreads the DMRS, classifies the Doppler spread of each port, solves a
regularized least-squares fit of a four-term basis expansion for every RB and
port, and emits the channel of every antenna and port at all 14 symbols of the
slot. It is a hard macro on ASAP7 at 1.475 GHz (677.9 ps at SS), with 20
SRAMs and three hardened fit lanes (`chest_lane`).

![top level after the routed ECO](runs/chest_layout.png)

**Release 1.0: commit `05b3bda`, signed off at both levels.** A fresh clone
of that commit ran `make signoff`: both levels gave SIGNOFF PASS, and every
project check and the equivalence of both levels passed. `make handoff` then
built the views for chip integration (`runs/release-1.0.rst`). Nothing
stands in `signoff/pending`. The RTL is frozen as of commit `46ea0a6`. A
later RTL change needs a reason from a report, a review or a failing test,
named in its commit message. Since the freeze, one change has landed: the
output skid register (`cc496fa`), whose reason is the path from `est_ready`
in the routed top's timing report. Every figure below comes from the release
run on `05b3bda` unless a row names another run.

Closed: the specification, model, RTL and testbench, both levels routed to
GDS and signed off, every project check, RTL freeze, the hold buffers at the
top (13,396 to 878, fixed at their causes, `runs/hold-buffers.rst`), the
repeatability of the flow and of sign-off (`runs/repeatability.rst`),
balanced scan chains, the check of the clock gates while idle, and the
hand-off views. Open, with no target missed: the top's sign-off hold slack is
only +0.3 ps; two mutants that hold a clock gate open survive in sign-off's
count, since its bench sees only the ports, and are caught by the project's
gate check (`make check-gates`); every SRAM figure rests on the kit's
single typical view and abstract, so timing through the SRAMs, their power
(1.2 mW each) and the DRC and LVS of the top, which read them as empty cells,
are estimates; the layout tool and sign-off's timer read an output delay on a
reference register from opposite ends of its clock arrival (about 40 ps
apart at `est_data[0]`), and which one an SoC's timer follows was not
checked.

| target | limit | measured | run |
| --- | --- | --- | --- |
| Main clock, 1.475 GHz at SS (setup) | slack >= 0 | top +9.9 ps, lane +18.4 ps (sign-off, both modes, SS, TT and FF) | `runs/chest-signoff.txt`, `runs/chest_lane-signoff.txt` |
| Hold, 8 ps uncertainty, SS and FF | slack >= 0 | top +0.3 ps, lane +8.9 ps (sign-off); flat across both levels +2.1 ps | same, `make check-flat-timing` |
| Register clock 100 MHz, scan shift 200 MHz | slack >= 0 | met in both modes at SS, TT and FF at both levels | same |
| Port budgets (DMRS 305 ps, estimates 340 ps, descriptor 270 ps, registers 5 ns) | in the SDC, met | sign-off sdc, clocks and slack checks pass at both levels | same |
| Clock insertion delay | <= 380 ps | 345.0 ps to every flop and macro pin, flat; 211.3 ps to the lane pins (240); 103.7 ps inside a lane (120) | `make check-insertion` |
| Floorplan and die area goal | 2:1 at 62%, <= 68,300 um2 | 362.88 x 181.44 um core, 62.4%; die 68,211 um2; pins, macros and layers pass | `make chest-check`, sign-off goals |
| Layers | signals to M7, M8 and M9 for power | pass | `make chest-check`, sign-off routing |
| SLVT share | <= 28% of cells | 19.3% | `make check-cells` |
| Flops behind clock gates | >= 85% | 98.1%; every unit gate closed while its unit is idle in all 12 bench runs | `make check-cells`, `make check-gates` |
| Static IR drop | top 2.0%, lane 1.0% | top 1.13% (VDD) and 1.28% (VSS); lane 0.23% | `runs/chest-signoff.txt`, `runs/chest_lane-signoff.txt` |
| Power: idle and quarter load against full load | <= 15% and <= 40% | idle 4.5%, quarter load 18.2% (1.44, 5.89 and 32.40 mW of standard-cell power at TT); 86.2 mW at full load in sign-off, SRAMs estimated | `make check-power`, `runs/power-reports.txt` |
| Slot time, full slot on air | <= 32,450 cycles | 29,353 cycles at three lanes | sign-off goals, bench run `workload` |
| Size | about 85,000 cells and 20 SRAMs, placed | 86,574 cells at first placement of both levels (three lanes, `runs/first-placement.rst`), 20 SRAMs; 91,575 after the routed ECO (75,609 top, 3 x 5,322 lane), of which 878 are hold buffers in the top | sign-off placement |
| Full scan | 16 chains, clk chains within 5% of their mean | 16 chains flushed at the top, 2 per lane; 1,437 to 1,438 flops, 0.0% | `make check-scan` |
| Output bit for bit against the model | all runs | 12 of 12 runs pass | sign-off bench |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30, 18 of 20; lane 30 of 30, 20 of 20 | sign-off mutants |
| Coverage | >= 90% lines and branches | top 99.8% and 99.3%, lane 100% | sign-off coverage |
| Equivalence, last netlist against RTL | proved | proved at both levels (`make equiv-lane equiv-top`); sign-off equiv passes | `runs/chest-signoff.txt` |
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS (26 checks) | `runs/chest_lane-signoff.txt` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (29 checks) | `runs/chest-signoff.txt` |

## Documents

| document | content |
| --- | --- |
| `doc/spec.rst` | specification: arithmetic, memories, units, schedule, clocking, floorplan, sizing |
| `doc/interface.rst` | ports, descriptor, streams, register map, resets, collisions |
| `doc/design_review.rst` | review findings and what covers each |
| `doc/verification.rst` | testbench runs, what each checks, mutants that no test reaches |
| `doc/checks.rst` | the project's own checks beside sign-off |
| `doc/integration.rst` | views, clocks, budgets, power and test for chip integration |
| `runs/` | run table, run records (release 1.0 in `runs/release-1.0.rst`), layout pictures, sign-off excerpts and power reports |
| `tools/README.rst` | the tools, their versions and which one runs each step |

## Building and testing

The repository needs the machine's installed tools (see `tools/README.rst`),
the ASAP7 platform under `$FLOW_HOME`, Python 3 and the sign-off command
`signoff`, which is the project's sign-off and is not part of the repository.
`build/` holds every generated file.

The test command, which CI runs from a clean clone, is:

    make ci

It checks the locked limits, the reference model and its cases, the design
description and testbench with coverage and mutants at both levels, the
unit clock gates while their units are idle (`make check-gates`), the
layout flow at full size through detailed routing at both levels with a gate
on its routed reports, the early sign-off checks of constraints and taps, the floorplan and
scan checks, and equivalence of each level's last netlist with its RTL. For
release 1.1 it also runs the patched design and testbench through sign-off's
lock, design and bench checks, the ECO stage on the routed 1.0 top with the
same gate on its reports, and the equivalence of the ECO's netlist with the
patched RTL.

Other targets:

| target | what it does |
| --- | --- |
| `make chest_lane-final`, `make chest-final` | a level from synthesis to GDS |
| `make chest_lane-views`, `make chest-views` | each level's LEF and Liberty, one corner a session |
| `make handoff` | the release 1.1 views for chip integration in `build/handoff-1.1/`, with their checksums (integration notes, Views); `HANDOFF_RELEASE=1.0` gives release 1.0's in `build/handoff-1.0/` |
| `make handoff-read` | the top's LEF and SS Liberty read alone under a wrapper |
| `make eco-src`, `make eco-synth`, `make eco-cones` | release 1.1: the patched copy of the sources in `build/eco/src`, its synthesis, and the registers that the patch changes with the cones to copy |
| `make eco`, `make eco-views`, `make eco-gds` | release 1.1: the ECO stage on the routed 1.0 top, its views and GDS |
| `make eco-equiv`, `make eco-mutants`, `make eco-checks` | release 1.1: equivalence of the ECO netlist with the patched RTL, mutants of the new logic, and every project check on the ECO layout with the 1.0 lanes |
| `make check-insertion check-flat-timing check-cells check-power check-scan check-xprop check-gates` | the project's own checks |
| `make signoff` | both levels of release 1.0 and the release 1.1 ECO from the sources to GDS, the sign-off of the lane, the 1.0 top and the ECO, and every project check on both layouts; fails at the end if any step failed |
| `signoff run signoff/chest_lane.toml`, `signoff run signoff/chest.toml`, `signoff run signoff/chest_eco.toml` | sign-off of the lane, the 1.0 top and the release 1.1 top alone |
| `python3 model/gen_cases.py` | regenerate the test cases from the reference model |
