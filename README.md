# Hodonin-CHEST

Hodonin-CHEST is an uplink channel estimator for high-mobility PUSCH on one
100 MHz, 30 kHz carrier (273 RBs, four receive antennas, two DMRS ports). It
despreads the DMRS, classifies the Doppler spread of each port, solves a
regularized least-squares fit of a four-term basis expansion for every RB and
port, and emits the channel of every antenna and port at all 14 symbols of the
slot. It is a hard macro on ASAP7 with 20 SRAMs and three hardened fit lanes
(`chest_lane`). As release 3.0 the block runs at 1.6 GHz (625.0 ps at SS).

![routed top of release 3.0](runs/chest_3.0_layout.png)

The routed top with the SRAMs in blue, the three lanes in green and the
signal wires on M2 and M3 in red, M4 and M5 in amber and M6 and M7 in cyan.
The background is lighter where the standard cells are denser, in five steps
from below 10% to above 70%. The supply straps and rails are not drawn
(`flow/readme_picture.py`).

## Status

<!-- status -->
Release 3.0 is commit `1d37670` of the main line: the 2.2 function,
with pipeline cuts in the solve, ingest, dispatch and output and a reset
synchronizer beside each pin edge, laid out in the 2.1 outline, pins and
floorplan, with the basis staging register cleared by `reg_rst_n`, an
estimate FIFO deep enough for seven and eight lanes, shift mode timed in
CI and the lane's ECO repairing hold to 10 ps. A fresh clone's
`make signoff SIGNOFF_FLAGS=--release` gave **SIGNOFF PASS** for `chest_lane`
and `chest`, and every project check passed but the standard-cell power
(35.62 mW against 31.7), so the design is **not signed off in full**. The
figures and what was not run are in `runs/repairs-3.0.rst`.

Closed at `1d37670`: setup and hold at both levels in both modes at SS,
TT and FF, port budgets, port registers (27.0 ps of 31.25), insertion, gate
levels, SRAM clocks, slot figure, block power, idle and quarter load, gated
flops, SLVT, IR drop, the 2.1 outline and die area, hold buffers, spares,
scan, RTL bench and gate-level runs from every start, directed runs at three
to eight lanes, mutants and coverage bars, equivalence, hand-off. Open, each
in `tb/pending` with its figure: the standard-cell power (35.62 mW against
31.7) and its energy a cycle by unit; the lane's hold margin as sign-off
reads it (+9.27 ps at FF on the `rst_n` port paths against the
specification's 10 ps; a layout with the ECO at 11 ps read +10.60 ps but
took 1,509 hold buffers against 1,500 and was not taken); the tree stage's port-register balancing (not done,
port registers judged on the routed layout and pulled in by the routed
ECO); three surviving top mutants; two bench gaps from 2.2
(`SLOT_ERROR.DESC` after a legal descriptor, an `n_scid = 1` slot over 273
RBs). Every SRAM figure rests on the kit's single typical view.
<!-- /status -->

The release before it is 2.2 at 1.475 GHz, commit `38a5e48`, with its
record in `runs/release-2.2.rst`. `make release-build-3.0` and `make
release-build-2.2` rebuild each from its commit. Every release is described
in `doc/releases.rst`.

## Targets of release 3.0

Release 3.0 keeps the targets of 2.2 but for the period and what follows
from it: the port budgets, the port register bound, the power limits and the
slot figure. Sign-off figures come from the fresh-clone release run at
`1d37670`; the project checks' figures come from the development build at
`a8f2839`, whose routed DEFs the release run repeats byte for byte (top
80a42323b490, lane dd69632abf58).

| target | limit | release 3.0 |
| --- | --- | --- |
| Setup, both modes at SS, TT and FF | slack >= 0 with `clk` at 625.0 ps, `reg_clk` at 10 ns and scan shift at 5 ns | top +9.6 ps, lane +21.7 ps at SS (top TT +92.6, FF +135.6); shift met |
| Hold, both modes at SS and FF | slack >= 0 with 8 ps uncertainty | top +3.1 ps at FF, +11.5 ps at SS; lane +9.3 ps; flat +2.5 ps |
| Lane hold margin | 10 ps at every stage | the ECO repairs to 10 ps (layout gate +10.31 ps func, +10.32 shift); **sign-off reads +9.27 ps** at FF on the `rst_n` port paths; open in `tb/pending` (an 11 ps ECO read +10.60 ps, but its top took 1,509 hold buffers and was not taken) |
| Port budgets | DMRS 281 ps, estimates 313 ps, descriptor 249 ps, registers 5 ns, in the SDC and met | in the SDC; sign-off sdc, clocks and slack pass |
| Port registers against the mean clock arrival | every register on a `clk` port path within 31.25 ps at SS, TT and FF | 27.0 ps at SS, 22.5 TT, 21.1 FF |
| Clock insertion delay | <= 380 ps flat, 240 ps to the lane pins, 120 ps inside a lane | 378.4 ps, 236.4 ps, 102.8 ps |
| Clock gate levels | at most 2 on any clock path | 2 |
| SRAM clock edges | only in read and write cycles | every bench run: no edge without an access, no access without an edge |
| Slot figure, full slot at three lanes | <= 29,700 cycles (sign-off goal 32,450) | 29,350 cycles |
| Evaluation rate at three to eight lanes | `LANES/2` operations a cycle, full slot about 8,736 + 61,152/`LANES` cycles | directed runs within tolerance at every lane count (eight lanes: 2,800 beats in 2,799 cycles, full slot 16,603) |
| Block power at full load, TT (sign-off `power_mw`) | <= 65 mW | 55.8 mW (SRAMs estimated) |
| Standard-cell power at full load, TT | <= 31.7 mW | **35.62 mW, missed** (22.26 pJ a cycle; 2.1 21.56 pJ, which is 34.49 mW at 1.6 GHz); open in `tb/pending` |
| Idle and quarter load against full load | <= 15% and <= 40% | 6.4% and 19.7% |
| Flops behind clock gates | >= 85% | 97.9% |
| SLVT share | <= 28% of cells | 24.1% |
| Static IR drop | top 2.0%, lane 1.0% | top 1.43% (VDD), 1.29% (VSS); lane 0.27% |
| Floorplan and die area | 2:1 at 62%, <= 68,300 um2 | 2.1's outline, 362.88 x 181.44 um core, die 68,211 um2 |
| Hold buffers at the top | <= 1,500 | 669 |
| Spare cells | as 2.1, a group in every tile of standard-cell area and two a lane | 59 groups of 20 at the top, 2 in each lane, on the placed and final databases |
| Full scan | 16 chains, clk chains within 5% of their mean | 16 chains flushed at the top (1,447 to 1,449 flops), 2 per lane (406, 407) |
| Output bit for bit against the model | every bench run on the RTL and at gate level | every run on the RTL, and sign-off's gate-level runs at both levels from every start |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30, 19 of 20; lane 30 of 30, 20 of 20; framing 13 of 13 |
| Coverage | >= 90% lines and branches | top 99.85% and 99.37%, lane 100% |
| Equivalence, last netlist against RTL | proved at both levels | both levels' routed netlists proved equal to the RTL |
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 26 passed |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 passed |

## Documents

| document | content |
| --- | --- |
| `doc/spec.rst` | specification: arithmetic, memories, units, schedule, clocking, floorplan, sizing |
| `doc/interface.rst` | ports, descriptor, streams, register map, resets, collisions |
| `doc/design_review.rst` | review findings and what covers each |
| `doc/verification.rst` | testbench runs, what each checks, mutants that no test reaches |
| `doc/checks.rst` | the project's own checks beside sign-off |
| `doc/integration.rst` | views, clocks, budgets, power and test for chip integration |
| `doc/releases.rst` | releases 1.0 to 3.0: commits, changes, sign-off, open items and the targets of 2.1 and 2.2 |
| `runs/` | run table, run records (each release's record is named in `doc/releases.rst`), layout pictures, sign-off excerpts and power reports |
| `tools/README.rst` | the tools, their versions and which one runs each step |

## Building and testing

The repository needs the machine's installed tools (see `tools/README.rst`),
the ASAP7 platform under `$FLOW_HOME`, Python 3 and the sign-off command
`signoff`, which is the project's sign-off and is not part of the repository.
`build/` holds every generated file.

The test command, which CI runs from a clean clone, is:

    make ci

It checks the locked limits, the reference model and its cases, the design
description and testbench with coverage and mutants at both levels, the unit
and SRAM clock gates in the bench runs, the directed runs at three to eight
lanes, the layout flow at full size through detailed routing at both levels
with a gate on its routed reports in both modes, the early sign-off checks
of constraints and taps, the floorplan and scan checks, equivalence of each
level's last netlist with its RTL, and the bench against its deliberate
faults.

Other targets:

| target | what it does |
| --- | --- |
| `make chest_lane-gds`, `make chest-gds` | a level from synthesis to GDS; the top builds the lane through its views first (`-final` and `-eco` stop at the final and the routed ECO stage) |
| `make chest_lane-views`, `make chest-views` | each level's LEF and Liberty, one corner a session |
| `make handoff` | the main line's views for chip integration in `build/handoff-3.0/`, with their checksums, the spare-cell lists and the power reports (integration notes, Views) |
| `make mean-arrival` | the mean clock arrival inside the top at SS, TT and FF, one corner a session, from which the port budgets count |
| `make handoff-read` | the top's LEF and SS Liberty read alone under a wrapper |
| `make release-build-3.0`, `make release-build-2.2`, `make release-build-2.1`, `make release-build-2.0`, `make release-build-1.1`, `make release-build-1.0` | an earlier release's commit checked out under `build/release-N/tree`, its own `make signoff` run there, and `make release-check-N`, which holds its routed DEFs to the release record's checksums and its failed steps to the record's list (3.0, 2.1 and 2.0: check-power, 2.2: check-power and metal-checks) |
| `make endpoint-signoff-chest`, `make endpoint-signoff-chest_lane` | sign-off's timing and clock checks on the routed layouts that `make release-build-2.2` rebuilds, signed at the current limits and constraints with no new layout, for the endpoint table (`ENDPOINT_REF`) |
| `make bench-faults` | the bench against each deliberate fault of the RTL in `tests/faults/*.patch`, where it must fail at the slot that shows the fault |
| `make eco-bench` | every bench run on a copy of the sources patched by `eco/*.patch`, for a change made by patches; the main line holds none |
| `make metal`, `make metal-gds` | a metal-only change of the routed top, with the gate-level patch that `METAL_PATCH` names applied to a copy of the final top in `build/metal/`, and its GDS; the main line holds no patch, and release 2.2's patch runs at commit `38a5e48` |
| `make metal-compare`, `make metal-masks`, `make metal-equiv`, `make metal-checks`, `make metal-picture` | the change's nets and spares against the start, the masks to make again, equivalence with the patched RTL, every project check on the changed top, and a picture of the changed wires and used spares |
| `make metal-handoff` | the changed top's views, mask list and used spares in `build/handoff-R/`, for the release R that `METAL_RELEASE` names |
| `make spare-trial` | the metal-only trial on a copy of the final top in `build/trial/`, judged by `signoff run signoff/chest_trial.toml` (`runs/spare-trial-2.1.rst`) |
| `make chest-spare-picture`, `make chest_lane-spare-picture` | the final floorplan with every spare cell marked |
| `make power-estimate` | the top's power from a placed or tree-stage database, before routing (`ESTIMATE_DB`) |
| `make framing-mutants` | the 13 mutants of the framing check against the bench |
| `make power-units` | one bench run's power by unit, clock subtree, SRAM and register group (`POWER_UNITS_DIR`, `RUN`) |
| `make check-sram-clocks`, `make check-gate-levels` | SRAM clock edges against accesses in every bench run; clock gate levels on every clock path of both netlists |
| `make check-insertion check-flat-timing check-cells check-power check-scan check-xprop check-gates` | the project's own checks |
| `make signoff` | both levels from the sources to GDS, the sign-off of the lane and the top, every project check, equivalence at both levels, the framing mutants and the bench faults; fails at the end if any step failed |
| `signoff run signoff/chest_lane.toml`, `signoff run signoff/chest.toml` | sign-off of the lane and the top alone |
| `python3 model/gen_cases.py` | regenerate the test cases from the reference model |
