# Hodonin-CHEST

Hodonin-CHEST is an uplink channel estimator for high-mobility PUSCH on one
100 MHz, 30 kHz carrier (273 RBs, four receive antennas, two DMRS ports). It
despreads the DMRS, classifies the Doppler spread of each port, solves a
regularized least-squares fit of a four-term basis expansion for every RB and
port, and emits the channel of every antenna and port at all 14 symbols of the
slot. It is a hard macro on ASAP7 at 1.475 GHz (677.9 ps at SS), with 20
SRAMs and three hardened fit lanes (`chest_lane`).

![release 2.0 top, routed](runs/chest_2.0_layout.png)

**Release 2.0: commit `6e9f341`, signed off at both levels; the
standard-cell power target is open.** Release 2.0 keeps the function of
release 1.1 exactly (`ID[15:8]` stays 0x01) and recovers power on a new
implementation of every layer: each SRAM has a clock gate of its own,
opened by its wrapper's request flop only in that macro's read and write
cycles; the basis-row copies load only when the row changes; the clock tree
schedules the SRAM gates off the highest root nets. The testbench, the SRAM
model and the test cases are locked, and the release 1.1 changes stand in
the sources. A fresh clone of `6e9f341` ran `make signoff
SIGNOFF_FLAGS=--release`: the lane and the top gave SIGNOFF PASS, and every
project check passed but the standard-cell bar of the power check
(`runs/release-2.0.rst`). Sign-off's block power fell from 86.2 to 53.7 mW
against the 60 mW goal, and the power check's from 84.2 to 39.8 mW; both
rest on the kit's SRAM views, which charge a full access for every clock
edge, so the figures and the saving are estimates. Standard-cell power at
full load is 32.65 mW against the target of 29.2 mW (1.1: 32.51 mW): the
SRAM gates and their buffers on the root tree add 0.45 mW, and the clock
tree (11.0 mW) did not shrink; the attempts are in
`runs/power-2.0-attempts.rst` and the analysis in
`runs/power-analysis-2.0.rst`. The table gives the figures of that release
run at `6e9f341` (records in `runs/`, commits 947948f and a5fcaeb).

**Release 1.1: commit `c2757d1`, signed off** (`runs/release-1.1.rst`).
It reports a misplaced `dmrs_last` in `SLOT_ERROR.LAST` and gives the
functional revision in `ID[15:8]`; it was made as a functional ECO on the
routed release 1.0 top. `make release-build-1.1` checks that commit out
under `build/` and runs its own `make signoff` there, which also rebuilds
release 1.0 (`runs/release-1.1-rebuild.rst`).

**Release 1.0: commit `05b3bda`, signed off at both levels**
(`runs/release-1.0.rst`).

Open: the standard-cell power target (`power_full_cells_mw` in
`tb/pending`); four mutants survive sign-off's draw at the top: one holds
a clock gate open, which its bench cannot see at the ports and the
project's gate check catches, and three change no port value
(`doc/verification.rst`, Mutants that no test reaches); sign-off's mutant draw has no mutant in the
framing check, which the project's 13 mutants of that logic cover instead
(`make framing-mutants`); every SRAM figure rests on the kit's single
typical view and abstract, so timing through the SRAMs, their power and the
DRC and LVS of the top, which read them as empty cells, are estimates; the
layout tool and sign-off's timer read an output delay on a reference
register from opposite ends of its clock arrival, and which one an SoC's
timer follows was not checked; no bench run abandons a clearing write of
`SLOT_ERROR` with `reg_rst_n` (design review R26).

| target | limit | release 2.0 | run |
| --- | --- | --- | --- |
| Main clock, 1.475 GHz at SS (setup) | slack >= 0 | top +16.1 ps, lane +24.2 ps (sign-off, both modes, SS, TT and FF) | `runs/chest-2.0-signoff.txt` |
| Hold, 8 ps uncertainty, SS and FF | slack >= 0 | top +4.3 ps, lane +6.7 ps (sign-off); flat across both levels +7.1 ps | same, `make check-flat-timing` |
| Register clock 100 MHz, scan shift 200 MHz | slack >= 0 | met in both modes at SS, TT and FF at both levels | same |
| Port budgets (DMRS 305 ps, estimates 340 ps, descriptor 270 ps, registers 5 ns) | in the SDC, met | sign-off sdc, clocks and slack checks pass; skew at the port registers 29.0 ps (33.9) | same |
| Clock insertion delay | <= 380 ps | 354.4 ps to every flop and macro pin, flat; 232.8 ps to the lane pins (240); 103.9 ps inside a lane (120) | `make check-insertion` |
| Clock gate levels | at most 2 on any clock path | 2 | `make check-gate-levels` |
| SRAM clock edges | only in read and write cycles | every bench run: no edge without an access, no access without an edge | `make check-sram-clocks` |
| Floorplan and die area goal | 2:1 at 62%, <= 68,300 um2 | 362.88 x 181.44 um core; die 68,211 um2; ports, pin order and outline as 1.0 | sign-off goals |
| Layers | signals to M7, M8 and M9 for power | pass | sign-off routing |
| SLVT share | <= 28% of cells | 15.3% | `make check-cells` |
| Flops behind clock gates | >= 85% | 98.1%; every unit gate closed while its unit is idle in all 12 bench runs | `make check-cells`, `make check-gates` |
| Static IR drop | top 2.0%, lane 1.0% | top 1.01% (VDD) and 0.86% (VSS); lane 0.28% | `runs/chest-2.0-signoff.txt` |
| Block power at full load (sign-off `power_mw`) | <= 60 mW | 53.7 mW (1.1: 86.2 mW), SRAMs estimated | sign-off goals |
| Standard-cell power at full load, TT | <= 29.2 mW | **32.65 mW, missed** (1.1: 32.51 mW); open in `tb/pending` | `make check-power` |
| Power: idle and quarter load against full load | <= 15% and <= 40% | idle 5.8%, quarter load 19.1% (1.90, 6.22 and 32.65 mW of standard cells) | `make check-power` |
| Slot time, full slot on air | <= 32,450 cycles | 29,353 cycles at three lanes | sign-off goals, bench run `workload` |
| Size | about 85,000 cells and 20 SRAMs, placed | 79,014 top cells, 3 x 5,378 lane, 20 SRAMs; 4,136 hold buffers in the top (1.1: 900) | sign-off placement |
| Full scan | 16 chains, clk chains within 5% of their mean | 16 chains flushed at the top (1,439 to 1,440 flops, 0.1%), 2 per lane | `make check-scan` |
| Output bit for bit against the model | all runs | 12 of 12 runs pass on the RTL and in sign-off's gate-level simulation of both levels | sign-off bench and gatesim |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30, 18 of 20; lane 30 of 30, 20 of 20; framing 13 of 13 | sign-off mutants, `make framing-mutants` |
| Coverage | >= 90% lines and branches | top 99.85% and 99.36%, lane 100% | sign-off coverage |
| Equivalence, last netlist against RTL | proved | both levels' routed netlists proved equal to the RTL | `make equiv-lane equiv-top`, sign-off equiv |
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS | `runs/chest-2.0-signoff.txt` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS | `runs/chest-2.0-signoff.txt` |

## Documents

| document | content |
| --- | --- |
| `doc/spec.rst` | specification: arithmetic, memories, units, schedule, clocking, floorplan, sizing |
| `doc/interface.rst` | ports, descriptor, streams, register map, resets, collisions |
| `doc/design_review.rst` | review findings and what covers each |
| `doc/verification.rst` | testbench runs, what each checks, mutants that no test reaches |
| `doc/checks.rst` | the project's own checks beside sign-off |
| `doc/integration.rst` | views, clocks, budgets, power and test for chip integration |
| `runs/` | run table, run records (release 1.0 in `runs/release-1.0.rst`, the ECO in `runs/eco-1.1.rst`, release 1.1 in `runs/release-1.1.rst`, release 2.0 in `runs/release-2.0.rst`), layout pictures, sign-off excerpts and power reports |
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
| `make handoff` | the release 2.1 views for chip integration in `build/handoff-2.1/`, with their checksums, the spare-cell lists and the power reports (integration notes, Views) |
| `make handoff-read` | the top's LEF and SS Liberty read alone under a wrapper |
| `make release-build-2.0`, `make release-build-1.1`, `make release-build-1.0` | an earlier release's commit checked out under `build/release-N/tree`, its own `make signoff` run there, and `make release-check-N`, which holds its routed DEFs to the release record's checksums and its failed steps to the record's list (2.0: check-power) |
| `make framing-mutants` | the 13 mutants of the framing check against the bench |
| `make power-units` | one bench run's power by unit, clock subtree, SRAM and register group (`POWER_UNITS_DIR`, `RUN`) |
| `make check-sram-clocks`, `make check-gate-levels` | SRAM clock edges against accesses in every bench run; clock gate levels on every clock path of both netlists |
| `make check-insertion check-flat-timing check-cells check-power check-scan check-xprop check-gates` | the project's own checks |
| `make signoff` | both levels from the sources to GDS, the sign-off of the lane and the top, every project check and the framing mutants; fails at the end if any step failed |
| `signoff run signoff/chest_lane.toml`, `signoff run signoff/chest.toml` | sign-off of the lane and the top alone |
| `python3 model/gen_cases.py` | regenerate the test cases from the reference model |
