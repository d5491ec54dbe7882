# Hodonin-CHEST

Hodonin-CHEST is an uplink channel estimator for high-mobility PUSCH on one
100 MHz, 30 kHz carrier (273 RBs, four receive antennas, two DMRS ports). It
despreads the DMRS, classifies the Doppler spread of each port, solves a
regularized least-squares fit of a four-term basis expansion for every RB and
port, and emits the channel of every antenna and port at all 14 symbols of the
slot. It is a hard macro on ASAP7 at 1.475 GHz (677.9 ps at SS), with 20
SRAMs and three hardened fit lanes (`chest_lane`).

![release 1.1 top after its functional ECO](runs/chest_eco_layout.png)

**Main line: release 2.0, under way, not signed off.** Release 2.0 keeps the
function of release 1.1 exactly and recovers power on a new implementation
of every layer: block power at most 60 mW (1.1: 86.2 mW) and standard-cell
power at most 29.2 mW at full load (1.1: 32.51 mW), with every 1.0 target
held at both levels. The 1.1 changes now stand in the sources, and the
testbench, the SRAM model and the test cases are locked. The sign-off
configurations sign off 2.0, `signoff/chest.toml` carries the block-power
goal, and the pending list is `tb/pending`.

What 2.0 has so far: the power analysis of 1.1 by unit and register group
(`runs/power-analysis-1.1.rst`), which ranked SRAM clock edges first
(44.6 of 49.0 mW of SRAM power fell on cycles without an access); a clock
gate of its own for each SRAM, opened by its wrapper's request flop, at the
depth of its unit gate; basis-row copies that load only when their source
changes; a clock tree that schedules the SRAM gates off the highest root
nets; and checks of SRAM clock edges against accesses, of gate levels, and
of full-load standard-cell power. `runs/power-2.0-attempts.rst` records the
implementation runs and the three attempts at the standard-cell target.
In `make signoff` at commit ccf15f3 the power check gave 39.7 mW for the
block and 32.56 mW for the standard cells (idle 0.058 and quarter load
0.190 of it), and sign-off's `power_mw` was 53.6 mW, both SRAM figures
resting on the kit's views. Every other project check passed there, the
framing mutants (13 of 13) and both equivalence proofs included. The standard-cell target is open
in `tb/pending`: synthesis weighed by activity met it in one build
(29.18 mW) but missed setup and the lane-pin insertion in the builds that
make gives, so it stays an option (`SYNTH_POWER_WEIGHT`). Sign-off of the
top is open too (`chest:slack` in `tb/pending`): on the layout of commit
5e95148's scripts, `signoff run signoff/chest.toml --only slack,electrical`
gave setup +16.1 ps and passed the electrical check, and hold at FF missed
by 0.48 ps on three scan-chain ends. The lane gives SIGNOFF PASS. Until 2.0
is signed off, the table below gives release 1.1's figures.

**Release 1.1: commit `c2757d1`, signed off.** Release 1.1 reports a
misplaced `dmrs_last` in `SLOT_ERROR.LAST` (bit 1 of 0x0011) and gives the
functional revision in `ID[15:8]` (0x01). It was made as a functional ECO on
the routed release 1.0 top (`runs/eco-1.1.rst`). A fresh clone of `c2757d1`
ran `make signoff SIGNOFF_FLAGS=--release`: the lane, the release 1.0 top
and the release 1.1 top gave SIGNOFF PASS, and every project check passed on
both layouts (`runs/release-1.1.rst`). `make release-build-1.1` checks that
commit out under `build/` and runs its own `make signoff` there, which also
rebuilds release 1.0. Every figure below comes from the 1.1 release run
unless a row names another.

**Release 1.0: commit `05b3bda`, signed off at both levels**
(`runs/release-1.0.rst`).

Open, with no target of 1.1 missed: the top's sign-off hold slack is only
+0.8 ps; two mutants that hold a clock gate open survive in sign-off's
count, since its bench sees only the ports, and are caught by the project's
gate check; sign-off's mutant draw has no mutant in the framing check, which
the project's 13 mutants of that logic cover instead (`make
framing-mutants`); every SRAM figure rests on the kit's single typical view
and abstract, so timing through the SRAMs, their power (1.2 mW each) and the
DRC and LVS of the top, which read them as empty cells, are estimates; the
layout tool and sign-off's timer read an output delay on a reference
register from opposite ends of its clock arrival (about 40 ps apart at
`est_data[0]`), and which one an SoC's timer follows was not checked; no
bench run abandons a clearing write of `SLOT_ERROR` with `reg_rst_n` (design
review R26).

| target | limit | release 1.1 | run |
| --- | --- | --- | --- |
| Main clock, 1.475 GHz at SS (setup) | slack >= 0 | top +9.9 ps, lane +18.4 ps (sign-off, both modes, SS, TT and FF) | `runs/chest_eco-signoff.txt`, `runs/chest_lane-signoff.txt` |
| Hold, 8 ps uncertainty, SS and FF | slack >= 0 | top +0.8 ps, lane +8.9 ps (sign-off); flat across both levels +3.1 ps | same, `make check-flat-timing` on the 1.1 build |
| Register clock 100 MHz, scan shift 200 MHz | slack >= 0 | met in both modes at SS, TT and FF at both levels | same |
| Port budgets (DMRS 305 ps, estimates 340 ps, descriptor 270 ps, registers 5 ns) | in the SDC, met | sign-off sdc, clocks and slack checks pass; skew at the port registers 33.3 ps | same |
| Clock insertion delay | <= 380 ps | 345.5 ps to every flop and macro pin, flat; 211.9 ps to the lane pins (240); 103.7 ps inside a lane (120) | `make check-insertion` |
| Floorplan and die area goal | 2:1 at 62%, <= 68,300 um2 | 362.88 x 181.44 um core; die 68,211 um2; ports, pin order and outline as 1.0 | sign-off goals and frozen |
| Layers | signals to M7, M8 and M9 for power | pass | sign-off routing |
| SLVT share | <= 28% of cells | 19.3% | `make check-cells` |
| Flops behind clock gates | >= 85% | 98.1%; every unit gate closed while its unit is idle in all 12 bench runs | `make check-cells`, `make check-gates` |
| Static IR drop | top 2.0%, lane 1.0% | top 1.13% (VDD) and 1.27% (VSS); lane 0.23% | `runs/chest_eco-signoff.txt`, `runs/chest_lane-signoff.txt` |
| Power: idle and quarter load against full load | <= 15% and <= 40% | idle 4.5%, quarter load 18.2% (1.45, 5.89 and 32.40 mW of standard-cell power at TT); 86.2 mW at full load in sign-off, SRAMs estimated | `make check-power`, `runs/power-reports-1.1.txt` |
| Slot time, full slot on air | <= 32,450 cycles | 29,353 cycles at three lanes | sign-off goals, bench run `workload` |
| Size | about 85,000 cells and 20 SRAMs, placed | 75,755 top cells after the ECO (1.0: 75,609), 3 x 5,322 lane, 20 SRAMs; 900 hold buffers in the top (1.0: 878) | sign-off placement |
| ECO figures | cells moved 0; added, removed and rerouted within the bounds from the patch | 0; 154 (230), 8 (123), 292 nets (1,173) | sign-off goals and frozen |
| Full scan | 16 chains, clk chains within 5% of their mean | 16 chains flushed at the top, 2 per lane; 1,437 to 1,439 flops, 0.1% | `make check-scan` |
| Output bit for bit against the model | all runs | 12 of 12 runs pass, `framing` included | sign-off bench |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30, 18 of 20; lane 30 of 30, 20 of 20; 13 of 13 in the new logic | sign-off mutants, `make framing-mutants` |
| Coverage | >= 90% lines and branches | top 99.8% and 99.4%, lane 100% | sign-off coverage |
| Equivalence, last netlist against RTL | proved | ECO netlist proved equal to the patched RTL (equivalence step of the 1.1 commit); sign-off equiv passes against the resynthesized patched netlist | `runs/chest_eco-signoff.txt` |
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
scan checks, and equivalence of each level's last netlist with its RTL.

Other targets:

| target | what it does |
| --- | --- |
| `make chest_lane-final`, `make chest-final` | a level from synthesis to GDS |
| `make chest_lane-views`, `make chest-views` | each level's LEF and Liberty, one corner a session |
| `make handoff` | the release 2.0 views for chip integration in `build/handoff-2.0/`, with their checksums and the power reports (integration notes, Views) |
| `make handoff-read` | the top's LEF and SS Liberty read alone under a wrapper |
| `make release-build-1.1`, `make release-build-1.0` | an earlier release's commit checked out under `build/release-N/tree`, its own `make signoff` run there, and its routed DEFs held to the release record's checksums |
| `make framing-mutants` | the 13 mutants of the framing check against the bench |
| `make power-units` | one bench run's power by unit, clock subtree, SRAM and register group (`POWER_UNITS_DIR`, `RUN`) |
| `make check-sram-clocks`, `make check-gate-levels` | SRAM clock edges against accesses in every bench run; clock gate levels on every clock path of both netlists |
| `make check-insertion check-flat-timing check-cells check-power check-scan check-xprop check-gates` | the project's own checks |
| `make signoff` | both levels from the sources to GDS, the sign-off of the lane and the top, every project check and the framing mutants; fails at the end if any step failed |
| `signoff run signoff/chest_lane.toml`, `signoff run signoff/chest.toml` | sign-off of the lane and the top alone |
| `python3 model/gen_cases.py` | regenerate the test cases from the reference model |
