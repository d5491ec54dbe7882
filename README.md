# Hodonin-CHEST

Hodonin-CHEST is an uplink channel estimator for high-mobility PUSCH on one
100 MHz, 30 kHz carrier (273 RBs, four receive antennas, two DMRS ports). It
despreads the DMRS, classifies the Doppler spread of each port, solves a
regularized least-squares fit of a four-term basis expansion for every RB and
port, and emits the channel of every antenna and port at all 14 symbols of the
slot. It is a hard macro on ASAP7 at 1.475 GHz (677.9 ps at SS), with 20
SRAMs and three hardened fit lanes (`chest_lane`).

![top level after the routed ECO](runs/chest_layout.png)

**Status: signed off.** Both levels pass their whole sign-off (SIGNOFF PASS)
in a release run of `make signoff` on commit `d37ba0e`, which also passes
every project check and equivalence of both levels
(`runs/top-signoff-pass.rst`). Nothing stands in `signoff/pending`. The RTL
is frozen as of commit `46ea0a6`. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit message. Since the
freeze, one change has landed: the output skid register (`cc496fa`), whose
reason is the path from `est_ready` in the routed top's timing report. The
layout and sign-off figures below come from commit `d37ba0e`, the function
figures from `5beabb7` onwards, unless a row names another run.

Closed: the specification, model, RTL and testbench, both levels routed to
GDS and signed off, every project check, and RTL freeze. Open, with no target
missed: the top carries 13,396 hold buffers, because the kit's hold delay
cells are barred by the platform's dont-use list, and sign-off's drop and
power figures moved by up to 10% between runs on the same or nearly the same
layout, which was not looked into.

| target | limit | measured | run |
| --- | --- | --- | --- |
| Main clock, 1.475 GHz at SS (setup) | slack >= 0 | top +9.9 ps, lane +18.0 ps (sign-off, both modes, SS and FF) | `runs/chest-signoff.txt`, `runs/chest_lane-signoff.txt` |
| Hold, 8 ps uncertainty, SS and FF | slack >= 0 | top +8.4 ps, lane +10.1 ps (sign-off); flat across both levels +8.7 ps | same, `make check-flat-timing` |
| Register clock 100 MHz, scan shift 200 MHz | slack >= 0 | met in both modes at SS and FF at both levels | same |
| Port budgets (DMRS 305 ps, estimates 340 ps, descriptor 270 ps, registers 5 ns) | in the SDC, met | sign-off sdc and slack checks pass at both levels | `runs/chest-signoff.txt`, `runs/chest_lane-signoff.txt` |
| Clock insertion delay | <= 380 ps | 343.1 ps to every flop and macro pin, flat; 216.8 ps to the lane pins (240); 104.3 ps inside a lane (120) | `make check-insertion` |
| Floorplan | 2:1 at 62% | 362.88 x 181.44 um core, 62.2%; pins, macros and layers pass | `make chest-check` |
| Layers | signals to M7, M8 and M9 for power | pass | `make chest-check`, sign-off routing |
| SLVT share | <= 28% of cells | 13.0% | `make check-cells` |
| Flops behind clock gates | >= 85% | 98.1% | `make check-cells` |
| Static IR drop | top 2.0%, lane 1.0% (3% in all) | top 1.09% (VDD) and 1.01% (VSS); lane 0.24% | `runs/top-signoff-pass.rst`, `runs/chest_lane-signoff.txt` |
| Power: idle and quarter load against full load | <= 15% and <= 40% | idle 4.6%, quarter load 18.2% (1.50, 5.92 and 32.6 mW of standard-cell power at TT) | `make check-power` |
| Slot time, full slot on air | <= 32,450 cycles | 29,353 cycles at three lanes | bench run `workload` |
| Size | about 85,000 cells and 20 SRAMs, placed | 86,574 cells at first placement of both levels (three lanes), 20 SRAMs; 104,134 after the routed ECO (88,129 top, 3 x 5,335 lane), of which 13,396 are hold buffers in the top | `runs/first-placement.rst`, `runs/top-signoff-pass.rst` |
| Full scan and clock gating | 16 chains | 16 chains flushed at the top, 2 per lane | `make check-scan` |
| Output bit for bit against the model | all runs | 12 of 12 runs pass | sign-off bench |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; two of the three survivors of the first draw hold a clock gate open and fail `make check-gates` | sign-off mutants, `make check-gates` |
| Coverage | >= 90% lines and branches | 99.8% and 99.3% | sign-off coverage, `runs/chest-signoff.txt` |
| Equivalence, last netlist against RTL | proved | proved at both levels (`make equiv-lane equiv-top`); sign-off equiv passes | `runs/chest-signoff.txt` |
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS | `runs/chest_lane-signoff.txt` |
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
| `runs/` | run table, run records, layout pictures and sign-off excerpts |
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
scan checks, and equivalence of each level's last netlist with its RTL.

Other targets:

| target | what it does |
| --- | --- |
| `make chest_lane-final`, `make chest-final` | a level from synthesis to GDS |
| `make chest_lane-views`, `make chest-views` | each level's LEF and Liberty, one corner a session |
| `make handoff` | the views of both levels for chip integration in `build/handoff/`, with their checksums (integration notes, Views) |
| `make handoff-read` | the top's LEF and SS Liberty read alone under a wrapper |
| `make check-insertion check-flat-timing check-cells check-power check-scan check-xprop check-gates` | the project's own checks |
| `make signoff` | both levels from the sources to GDS, the sign-off of each level, and every project check; fails at the end if any step failed |
| `signoff run signoff/chest_lane.toml`, then `signoff run signoff/chest.toml` | sign-off of each level alone |
| `python3 model/gen_cases.py` | regenerate the test cases from the reference model |
