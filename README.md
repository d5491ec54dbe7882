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
The main line is release 3.0 work in progress. The 2.2 function (`n_scid`)
is folded into the sources, and the constraints run `clk` at 625.0 ps.
Sign-off does not pass yet, and the open items stand in `tb/pending`.
<!-- /status -->

The last signed-off release is 2.2, commit `38a5e48`, with its record in
`runs/release-2.2.rst`. `make release-build-2.2` rebuilds it from that
commit. Every release is described in `doc/releases.rst`.

## Targets of release 3.0

Release 3.0 keeps the targets of 2.2 but for the period and what follows
from it: the port budgets, the port register bound, the power limits and the
slot figure.

| target | limit | release 3.0 |
| --- | --- | --- |
| Setup, both modes at SS, TT and FF | slack >= 0 with `clk` at 625.0 ps, `reg_clk` at 10 ns and scan shift at 5 ns | not yet measured |
| Hold, both modes at SS and FF | slack >= 0 with 8 ps uncertainty | not yet measured |
| Port budgets | DMRS 281 ps, estimates 313 ps, descriptor 249 ps, registers 5 ns, in the SDC and met | not yet measured |
| Port registers against the mean clock arrival | every `dmrs_`, `slot_` and `est_` register within 31.25 ps at SS, TT and FF | not yet measured |
| Clock insertion delay | <= 380 ps flat, 240 ps to the lane pins, 120 ps inside a lane | not yet measured |
| Clock gate levels | at most 2 on any clock path | not yet measured |
| SRAM clock edges | only in read and write cycles | not yet measured |
| Slot figure, full slot at three lanes | <= 29,700 cycles (sign-off goal 32,450) | not yet measured |
| Block power at full load, TT (sign-off `power_mw`) | <= 65 mW | not yet measured |
| Standard-cell power at full load, TT | <= 31.7 mW | not yet measured |
| Idle and quarter load against full load | <= 15% and <= 40% | not yet measured |
| Flops behind clock gates | >= 85% | not yet measured |
| SLVT share | <= 28% of cells | not yet measured |
| Static IR drop | top 2.0%, lane 1.0% | not yet measured |
| Floorplan and die area | 2:1 at 62%, <= 68,300 um2 | not yet measured |
| Hold buffers at the top | <= 1,500 | not yet measured |
| Spare cells | as 2.1, a group in every tile of standard-cell area and two a lane | not yet measured |
| Full scan | 16 chains, clk chains within 5% of their mean | not yet measured |
| Output bit for bit against the model | every bench run on the RTL and at gate level | not yet measured |
| Mutants | 26 of 30, 14 of 20 in control | not yet measured |
| Coverage | >= 90% lines and branches | not yet measured |
| Equivalence, last netlist against RTL | proved at both levels | not yet measured |
| Sign-off, lane | SIGNOFF PASS | not yet measured |
| Sign-off, top | SIGNOFF PASS | not yet measured |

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
description and testbench with coverage and mutants at both levels, the
unit and SRAM clock gates in the bench runs, the layout flow at full size
through detailed routing at both levels with a gate on its routed reports,
the early sign-off checks of constraints and taps, the floorplan and scan
checks, equivalence of each level's last netlist with its RTL, and the bench
against its deliberate faults.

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
| `make metal`, `make metal-gds` | a metal-only change of the routed top, with the gate-level patch that `METAL_PATCH` names applied to a copy of the final top in `build/metal/`, and its GDS; the main line holds no patch, and release 2.2's lives at its commit |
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
