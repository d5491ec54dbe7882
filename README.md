# Hodonin-CHEST

Hodonin-CHEST is an uplink channel estimator for high-mobility PUSCH on one
100 MHz, 30 kHz carrier (273 RBs, four receive antennas, two DMRS ports). It
despreads the DMRS, classifies the Doppler spread of each port, solves a
regularized least-squares fit of a four-term basis expansion for every RB and
port, and emits the channel of every antenna and port at all 14 symbols of the
slot. It is a hard macro on ASAP7 with 20 SRAMs and three hardened fit lanes
(`chest_lane`). As release 3.0 the block now targets 1.6 GHz (625.0 ps at SS),
and it is not yet closed there.

![routed top of release 3.0](runs/chest_3.0_layout.png)

The routed top with the SRAMs in blue, the three lanes in green and the
signal wires on M2 and M3 in red, M4 and M5 in amber and M6 and M7 in cyan.
The background is lighter where the standard cells are denser, in five steps
from below 10% to above 70%. The supply straps and rails are not drawn
(`flow/readme_picture.py`).

## Status

<!-- status -->
The main line is release 3.0 at commit `5b29fbf`: the 2.2 function, with
pipeline cuts in the solve, ingest, dispatch and output, a reset
synchronizer beside each pin edge, laid out again in the 2.1 outline, pins
and floorplan. A fresh clone's `make signoff SIGNOFF_FLAGS=--release`
rebuilt both levels (routed DEFs equal to the development build's) and met
every timing, clock, layout, power and IR target of sign-off at 625.0 ps,
but it is **not signed off**: sign-off's gate-level runs fail at both
levels from random starts, at the second clk edge, before the locked bench
first asserts `rst_n`, which no design can pass (design review DR41), and
the standard-cell power, 36.06 mW against 31.7, stays open. Both stand in
`tb/pending`; the figures and what was not run are in
`runs/release-3.0.rst`, the endpoint table that ranked the RTL changes in
`runs/endpoints-3.0.rst`.

Closed at `5b29fbf`: setup and hold at both levels in both modes at SS, TT
and FF, port budgets, port registers (29.6 ps of 31.25), insertion, gate
levels, SRAM clocks, slot figure, block power, idle and quarter load, gated
flops, SLVT, IR drop, the 2.1 outline and die area, hold buffers, spares,
scan, RTL bench, mutants and coverage bars, equivalence, hand-off. Open, each
in `tb/pending` with its figure: sign-off's gate-level runs at both levels
(locked bench, DR41); the standard-cell power (36.06 mW against 31.7) and
its energy a cycle by unit (+0.98 pJ over 2.1, 0.24 of it in units that
grew); the tree stage's port-register balancing (not done, port registers
judged on the routed layout); three surviving top mutants; two bench gaps
from 2.2 (`SLOT_ERROR.DESC` after a legal descriptor, an `n_scid = 1` slot
over 273 RBs). Every SRAM figure rests on the kit's single typical view.
<!-- /status -->

The last signed-off release is 2.2, commit `38a5e48`, with its record in
`runs/release-2.2.rst`. `make release-build-2.2` rebuilds it from that
commit. Every release is described in `doc/releases.rst`.

## Targets of release 3.0

Release 3.0 keeps the targets of 2.2 but for the period and what follows
from it: the port budgets, the port register bound, the power limits and the
slot figure. Sign-off figures come from the fresh-clone release run at
`5b29fbf`; the project checks' figures are the same in that run and in the
development build, whose routed DEFs it repeats byte for byte (top
e023f5672985, lane 8f3514531430).

| target | limit | release 3.0 |
| --- | --- | --- |
| Setup, both modes at SS, TT and FF | slack >= 0 with `clk` at 625.0 ps, `reg_clk` at 10 ns and scan shift at 5 ns | top +10.9 ps, lane +21.8 ps at SS (top TT +101.7, FF +137.5); shift met |
| Hold, both modes at SS and FF | slack >= 0 with 8 ps uncertainty | top +3.0 ps at FF, +14.4 ps at SS; lane +3.7 ps; flat +3.1 ps |
| Port budgets | DMRS 281 ps, estimates 313 ps, descriptor 249 ps, registers 5 ns, in the SDC and met | in the SDC; sign-off sdc, clocks and slack pass |
| Port registers against the mean clock arrival | every `dmrs_`, `slot_` and `est_` register within 31.25 ps at SS, TT and FF | 29.6 ps at SS, 24.8 TT, 22.9 FF (`u_west_reset_sync` farthest at SS) |
| Clock insertion delay | <= 380 ps flat, 240 ps to the lane pins, 120 ps inside a lane | 359.4 ps, 230.2 ps, 102.8 ps |
| Clock gate levels | at most 2 on any clock path | 2 |
| SRAM clock edges | only in read and write cycles | every bench run: no edge without an access, no access without an edge |
| Slot figure, full slot at three lanes | <= 29,700 cycles (sign-off goal 32,450) | 29,350 cycles |
| Block power at full load, TT (sign-off `power_mw`) | <= 65 mW | 56.1 mW (SRAMs estimated) |
| Standard-cell power at full load, TT | <= 31.7 mW | **36.06 mW, missed** (22.54 pJ a cycle; 2.1 21.56 pJ, which is 34.49 mW at 1.6 GHz); open in `tb/pending` |
| Idle and quarter load against full load | <= 15% and <= 40% | 6.2% and 19.3% |
| Flops behind clock gates | >= 85% | 98.1% |
| SLVT share | <= 28% of cells | 18.5% |
| Static IR drop | top 2.0%, lane 1.0% | top 0.99% (VDD), 0.81% (VSS); lane 0.27% |
| Floorplan and die area | 2:1 at 62%, <= 68,300 um2 | 2.1's outline, 362.88 x 181.44 um core, die 68,211 um2, 62.7% at the floorplan |
| Hold buffers at the top | <= 1,500 | 1,354 |
| Spare cells | as 2.1, a group in every tile of standard-cell area and two a lane | 59 groups of 20 at the top, 2 in each lane, on the placed and final databases |
| Full scan | 16 chains, clk chains within 5% of their mean | 16 chains flushed at the top (1,447 to 1,449 flops), 2 per lane (406, 407) |
| Output bit for bit against the model | every bench run on the RTL and at gate level | every run on the RTL; **gate level fails** from random starts at the second clk edge, before the locked bench's first reset (pending list); passes from the first seed |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30, 19 of 20; lane 30 of 30, 20 of 20; framing 13 of 13 |
| Coverage | >= 90% lines and branches | top 99.85% and 99.37%, lane 100% |
| Equivalence, last netlist against RTL | proved at both levels | both levels' routed netlists proved equal to the RTL |
| Sign-off, lane | SIGNOFF PASS | **SIGNOFF FAIL**, 25 passed, gatesim failed (pending list, DR41) |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF FAIL**, 27 passed, gatesim failed and levels, which follows the lane's verdict |

## Documents

| document | content |
| --- | --- |
| `doc/spec.rst` | specification: arithmetic, memories, units, schedule, clocking, floorplan, sizing |
| `doc/interface.rst` | ports, descriptor, streams, register map, resets, collisions |
| `doc/design_review.rst` | review findings and what covers each |
| `doc/verification.rst` | testbench runs, what each checks, mutants that no test reaches |
| `doc/checks.rst` | the project's own checks beside sign-off |
| `doc/integration.rst` | views, clocks, budgets, power and test for chip integration |
| `doc/releases.rst` | releases 1.0 to 2.2: commits, changes, sign-off, open items and the targets of 2.1 and 2.2 |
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
| `make release-build-2.2`, `make release-build-2.1`, `make release-build-2.0`, `make release-build-1.1`, `make release-build-1.0` | an earlier release's commit checked out under `build/release-N/tree`, its own `make signoff` run there, and `make release-check-N`, which holds its routed DEFs to the release record's checksums and its failed steps to the record's list (2.2: check-power and metal-checks, 2.1 and 2.0: check-power) |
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
