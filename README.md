# Hodonin-CHEST

Hodonin-CHEST is an uplink channel estimator for high-mobility PUSCH on one
100 MHz, 30 kHz carrier (273 RBs, four receive antennas, two DMRS ports). It
despreads the DMRS, classifies the Doppler spread of each port, solves a
regularized least-squares fit of a four-term basis expansion for every RB and
port, and emits the channel of every antenna and port at all 14 symbols of the
slot. It is a hard macro on ASAP7 at 1.475 GHz (677.9 ps at SS), with 20
SRAMs and three hardened fit lanes (`chest_lane`).

![release 1.1 top after its functional ECO](runs/chest_eco_layout.png)

**Release 1.1: commit `c2757d1`, signed off.** Release 1.1 reports a
misplaced `dmrs_last` in `SLOT_ERROR.LAST` (bit 1 of 0x0011) and gives the
release in `ID[15:8]` (0x01). It is a functional ECO on the routed release
1.0 top: the change stands as patches in `eco/`, which make applies to a
copy of the sources, and a scripted stage (`flow/eco.tcl`) adds three flops,
118 gates and a port buffer to the 1.0 database with every 1.0 cell locked,
sweeps 8 dead gates and repairs hold over every end (`runs/eco-1.1.rst`). A
fresh clone of `c2757d1` ran `make signoff SIGNOFF_FLAGS=--release`: the
lane, the release 1.0 top and the release 1.1 top gave SIGNOFF PASS, and
every project check passed on both layouts (`runs/release-1.1.rst`). The
1.0 sources, scripts and database are unchanged, and that run rebuilt the
1.0 layout byte for byte. Every estimate beat of release 1.1 equals 1.0's.
Nothing stands in `signoff/pending`. Every figure below comes from that run
unless a row names another.

**Release 1.0: commit `05b3bda`, signed off at both levels**
(`runs/release-1.0.rst`). The RTL is frozen as of commit `46ea0a6`. A later
RTL change needs a reason from a report, a review or a failing test, named
in its commit message. Since the freeze, one change has landed: the output
skid register (`cc496fa`), whose reason is the path from `est_ready` in the
routed top's timing report. Release 1.1 changes no frozen source.

Changed from 1.0: `SLOT_ERROR.LAST` and `ID[15:8]` (interface
specification, register map); `dmrs_last` is read and buffered at its pin;
three flops and their scan stitches in chains 0, 2 and 5 (1,439, 1,439 and
1,438 flops); 154 cells added and 8 removed at the top, 292 nets routed
again; sign-off hold at the top +0.8 ps (was +0.3); a testbench run
`framing` and an explicit `LAST` check at the end of every run; the
configuration `signoff/chest_eco.toml` with a `[frozen]` table against the
1.0 routed top, without 1.0's allowance for `dmrs_last` as an unread input.

Closed: the specification, model, RTL and testbench, both levels routed to
GDS and signed off, every project check, RTL freeze, the hold buffers at the
top (`runs/hold-buffers.rst`), repeatability (`runs/repeatability.rst`),
balanced scan chains, the clock gates while idle, the hand-off views, and
release 1.1 with its own review (design review R19 to R27). Open, with no
target missed: the top's sign-off hold slack is only +0.8 ps; two mutants
that hold a clock gate open survive in sign-off's count, since its bench
sees only the ports, and are caught by the project's gate check; sign-off's
mutant draw has no mutant in the release 1.1 logic, which the project's 13
mutants of that logic cover instead (`make eco-mutants`); every SRAM figure
rests on the kit's single typical view and abstract, so timing through the
SRAMs, their power (1.2 mW each) and the DRC and LVS of the top, which read
them as empty cells, are estimates; the layout tool and sign-off's timer
read an output delay on a reference register from opposite ends of its
clock arrival (about 40 ps apart at `est_data[0]`), and which one an SoC's
timer follows was not checked; no bench run abandons a clearing write of
`SLOT_ERROR` with `reg_rst_n` (design review R26).

| target | limit | release 1.1 | run |
| --- | --- | --- | --- |
| Main clock, 1.475 GHz at SS (setup) | slack >= 0 | top +9.9 ps, lane +18.4 ps (sign-off, both modes, SS, TT and FF) | `runs/chest_eco-signoff.txt`, `runs/chest_lane-signoff.txt` |
| Hold, 8 ps uncertainty, SS and FF | slack >= 0 | top +0.8 ps, lane +8.9 ps (sign-off); flat across both levels +3.1 ps | same, `make eco-check-flat-timing` |
| Register clock 100 MHz, scan shift 200 MHz | slack >= 0 | met in both modes at SS, TT and FF at both levels | same |
| Port budgets (DMRS 305 ps, estimates 340 ps, descriptor 270 ps, registers 5 ns) | in the SDC, met | sign-off sdc, clocks and slack checks pass; skew at the port registers 33.3 ps | same |
| Clock insertion delay | <= 380 ps | 345.5 ps to every flop and macro pin, flat; 211.9 ps to the lane pins (240); 103.7 ps inside a lane (120) | `make eco-check-insertion` |
| Floorplan and die area goal | 2:1 at 62%, <= 68,300 um2 | 362.88 x 181.44 um core; die 68,211 um2; ports, pin order and outline as 1.0 | sign-off goals and frozen |
| Layers | signals to M7, M8 and M9 for power | pass | sign-off routing |
| SLVT share | <= 28% of cells | 19.3% | `make eco-check-cells` |
| Flops behind clock gates | >= 85% | 98.1%; every unit gate closed while its unit is idle in all 12 bench runs | `make eco-check-cells`, `make eco-check-gates` |
| Static IR drop | top 2.0%, lane 1.0% | top 1.13% (VDD) and 1.27% (VSS); lane 0.23% | `runs/chest_eco-signoff.txt`, `runs/chest_lane-signoff.txt` |
| Power: idle and quarter load against full load | <= 15% and <= 40% | idle 4.5%, quarter load 18.2% (1.45, 5.89 and 32.40 mW of standard-cell power at TT); 86.2 mW at full load in sign-off, SRAMs estimated | `make eco-check-power`, `runs/power-reports-1.1.txt` |
| Slot time, full slot on air | <= 32,450 cycles | 29,353 cycles at three lanes | sign-off goals, bench run `workload` |
| Size | about 85,000 cells and 20 SRAMs, placed | 75,755 top cells after the ECO (1.0: 75,609), 3 x 5,322 lane, 20 SRAMs; 900 hold buffers in the top (1.0: 878) | sign-off placement |
| ECO figures | cells moved 0; added, removed and rerouted within the bounds from the patch | 0; 154 (230), 8 (123), 292 nets (1,173) | sign-off goals and frozen |
| Full scan | 16 chains, clk chains within 5% of their mean | 16 chains flushed at the top, 2 per lane; 1,437 to 1,439 flops, 0.1% | `make eco-check-scan` |
| Output bit for bit against the model | all runs | 12 of 12 runs pass, `framing` included | sign-off bench |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30, 18 of 20; lane 30 of 30, 20 of 20; 13 of 13 in the new logic | sign-off mutants, `make eco-mutants` |
| Coverage | >= 90% lines and branches | top 99.8% and 99.4%, lane 100% | sign-off coverage |
| Equivalence, last netlist against RTL | proved | ECO netlist proved equal to the patched RTL (`make eco-equiv`); sign-off equiv passes against the resynthesized patched netlist | `runs/chest_eco-signoff.txt` |
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS (27 checks) | `runs/chest_lane-signoff.txt` |
| Sign-off, release 1.0 top | SIGNOFF PASS | SIGNOFF PASS (30 checks) | `runs/chest-signoff.txt` |
| Sign-off, release 1.1 top | SIGNOFF PASS | SIGNOFF PASS (31 checks) | `runs/chest_eco-signoff.txt` |

## Documents

| document | content |
| --- | --- |
| `doc/spec.rst` | specification: arithmetic, memories, units, schedule, clocking, floorplan, sizing |
| `doc/interface.rst` | ports, descriptor, streams, register map, resets, collisions |
| `doc/design_review.rst` | review findings and what covers each |
| `doc/verification.rst` | testbench runs, what each checks, mutants that no test reaches |
| `doc/checks.rst` | the project's own checks beside sign-off |
| `doc/integration.rst` | views, clocks, budgets, power and test for chip integration |
| `runs/` | run table, run records (release 1.0 in `runs/release-1.0.rst`, the ECO in `runs/eco-1.1.rst`, release 1.1 in `runs/release-1.1.rst`), layout pictures, sign-off excerpts and power reports |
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
