# Hodonin-CHEST

Hodonin-CHEST is an uplink channel estimator for high-mobility PUSCH on one
100 MHz, 30 kHz carrier (273 RBs, four receive antennas, two DMRS ports). It
despreads the DMRS, classifies the Doppler spread of each port, solves a
regularized least-squares fit of a four-term basis expansion for every RB and
port, and emits the channel of every antenna and port at all 14 symbols of the
slot. It is a hard macro on ASAP7 at 1.475 GHz (677.9 ps at SS), with 20
SRAMs and three hardened fit lanes (`chest_lane`).

![top level after clock tree synthesis](runs/chest_layout.png)

**Status: not signed off.** The lane passes its whole sign-off. The top is
routed with no router markers, meets setup and hold at SS and FF, and passes
27 of its 29 sign-off checks (`runs/top-signoff.rst`); its static IR drop
(4.45% against 2.0%) and 42 scan-enable slews are open. The RTL is not frozen yet. The layout figures come
from commit `ede5731` (flow and RTL as built), the function figures from
`5beabb7` onwards, unless a row names another run. What is open stands in
`signoff/pending`, with its figure:

- static IR drop of the top, 4.45% (VDD) and 4.35% (VSS) against 2.0%
- 42 scan-enable slews at 0.3236 ns against 0.32 ns
- top scan chain lengths 28% from their mean against 25% in the signed
  layout (17% in CI's build)
- `est_ready` passes gates before its flops
- power ratios not yet measured, and no `make signoff` target yet

Closed: the specification, model, RTL and testbench (12 runs, mutants and
coverage pass), both levels routed to GDS with no router markers, the lane's
whole sign-off, and 27 of the top's 29 sign-off checks.

| target | limit | measured | run |
| --- | --- | --- | --- |
| Main clock, 1.475 GHz at SS (setup) | slack >= 0 | top +2.6 ps after the routed ECO; lane +18.0 ps (sign-off) | `runs/top-route.rst`, `runs/chest_lane-signoff.txt` |
| Hold, 8 ps uncertainty, SS and FF | slack >= 0 | top +9.3 ps; lane +10.1 ps (sign-off, FF) | same |
| Register clock 100 MHz, scan shift 200 MHz | slack >= 0 | met in both modes at SS and FF at both levels (sign-off slack: top +7.9 ps setup, +8.7 ps hold) | `runs/top-signoff.rst` |
| Port budgets (DMRS 305 ps, estimates 340 ps, descriptor 270 ps, registers 5 ns) | in the SDC, met | sign-off sdc and slack checks pass at both levels | `runs/top-signoff.rst` |
| Clock insertion delay | <= 380 ps | 325 ps to every flop and macro pin, flat; 197 ps to the lane pins (240); 104 ps inside a lane (120) | `make check-insertion` |
| Floorplan | 2:1 at 62% | 362.88 x 181.44 um core, 62.2%; pins, macros and layers pass | `make chest-check` |
| Layers | signals to M7, M8 and M9 for power | pass | `make chest-check`, sign-off routing |
| SLVT share | <= 28% of cells | 13.9% | `make check-cells` |
| Flops behind clock gates | >= 85% | 98.1% | `make check-cells` |
| Static IR drop | top 2.0%, lane 1.0% (3% in all) | lane 0.24%; top 4.45% (VDD) and 4.35% (VSS), open | `runs/top-signoff.rst` |
| Power: idle and quarter load against full load | <= 15% and <= 40% | not measured at landing: the netlist activity runs had not finished | `make check-power` |
| Slot time, full slot on air | <= 32,450 cycles | 29,353 cycles at three lanes | bench run `workload` |
| Size | about 85,000 cells and 20 SRAMs, placed | 86,574 cells at first placement of both levels (three lanes), 20 SRAMs; 103,758 after routing, of which about 13,900 are hold buffers | `runs/first-placement.rst`, `runs/top-route.rst` |
| Full scan and clock gating | 16 chains | 16 chains flushed at the top, 2 per lane | `make check-scan` |
| Output bit for bit against the model | all runs | 12 of 12 runs pass | sign-off bench |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | sign-off mutants |
| Coverage | >= 90% lines and branches | 99.8% and 99.2% | sign-off coverage |
| Equivalence, last netlist against RTL | proved | proved at both levels | `make equiv-lane equiv-top` |
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS | `runs/chest_lane-signoff.txt` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; IR drop (4.45%) and 42 scan-enable slews (0.3236 ns against 0.32 ns) are open | `runs/chest-signoff.txt` |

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
description and testbench with mutants at both levels, the layout flow at full
size through detailed routing at both levels with a gate on its routed
reports, the early sign-off checks of constraints and taps, the floorplan and
scan checks, and equivalence of each level's last netlist with its RTL.

Other targets:

| target | what it does |
| --- | --- |
| `make chest_lane-final`, `make chest-final` | a level from synthesis to GDS |
| `make chest_lane-views` | the lane's LEF and Liberty, one corner a session |
| `make check-insertion check-flat-timing check-cells check-power check-scan check-xprop` | the project's own checks |
| `signoff run signoff/chest_lane.toml`, then `signoff run signoff/chest.toml` | sign-off of each level |
| `python3 model/gen_cases.py` | regenerate the test cases from the reference model |
