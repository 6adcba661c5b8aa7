# Gavial-FEC

Gavial-FEC is the upstream FEC decoder of a 32-port 10G-EPON OLT line card.
It takes each port's received bits from the PHY adapters as 64-bit words on
the core clock, finds each burst's delimiter, locks to its 66-bit blocks,
corrects every RS(255,223) codeword for errors and erasures, and hands the
corrected blocks with an MPCP time stamp per burst to the MAC on four streams.
It is built in ASAP7 for 1.35 GHz at SS, 0.63 V, 100 C, in three levels: the
top `gavial_fec`, the staging partition `fec_staging` and the slice
partition `fec_slice`, which is hardened once and placed four times.

![Routed top level: four slices above the staging strip](doc/images/gavial_fec.png)

**Status: not signed off.** The RTL is frozen at a2428ee. Every level has
been taken to GDS at full size with scan, clock trees and routing (run 07,
commit c18750f), and the testbench passes all twelve runs. The whole sign-off
run does not pass at any level yet; every item that fails is listed in
`signoff/pending` with its figure and cause.

## Targets and results

Figures come from the runs named in the last column (see `runs/`). Run 07 is
the final pass at c18750f on the RTL frozen at a2428ee.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 740.7 ps | sign-off slack: slice met, staging -5.4 ps (one endpoint), top not judged before this landing (router +5.8 ps) | run 07 |
| Hold at FF and SS | 0 after 8 ps uncertainty | slice met, staging -4.2 ps at SS (one endpoint) | run 07 |
| Flat timing, chip | no negative slack | -66.6 ps setup (slice to the top's counters), -27.1 ps hold (MAC stage to `mac_*`); open | run 07 |
| Cells at synthesis, slice / staging / top | 72,000 / 30,000 / 20,000 planned | 134,988 / 49,478 / 6,470 | run 07 |
| `DECODE_ENGINES` | 1 to 2 | 1 | run 01 |
| Utilization, slice / staging | 56% / 54% | 54.7% / 53.1% (routed) | run 07 |
| SLVT share | at most 35% | 11.9% / 7.7% / 4.0% of cells (routed) | run 07 |
| Routing | no overflow, no marker | 0 markers at every level; DRC and LVS pass on slice and staging | run 07 |
| Latency, last word in to first block out | at most 81 cycles | 80 cycles (seed 1); 91 with another seed, behind a slow codeword of the same port (open) | runs 05 and 07 |
| Slot gap | at most 1 cycle | 6 cycles: a slot whose credit arrives in the last six cycles of the slot before it (open) | run 07 |
| Line rate | 100% | 100% | run 07 |
| Idle standard-cell power | at most 15% of full load | 0.75% (pass A netlists, before the intake clock gates were removed) | run 06 |
| Static IR drop | 1% per partition, 2% top | slice and staging pass | run 07 |
| Equivalence, final netlist against RTL | proved | proved at every level | run 07 |
| Testbench | all runs pass | 12 of 12; coverage passes at slice and staging | run 07 |
| Mutants | 85% of 30, 70% of 20 in control | 73.3% and 50% at the top (open) | run 07 |

Whole sign-off runs of run 07, as far as they had gone at this landing:

* `fec_slice`: every check that finished passed (lock, size, structure,
  design, crossings, placement, LVS, equivalence, coverage, grid, power, IR,
  bench, rtl, parasitics, slack, corners, macros, routing, gatesim, DRC,
  exceptions, constrained, clocks, sdc) but electrical (`port_buffers`, one
  input). The mutant check had not finished.
* `fec_staging`: electrical (`port_buffers`, 27 inputs) and slack (one setup
  and one hold endpoint) fail; lock to DRC pass otherwise. The mutant and
  timing audit checks had not finished.
* `gavial_fec`: crossings fail (one stale entry, corrected since); lock,
  size, structure, design, equivalence, rtl and coverage pass. The run had
  not reached its layout, timing, goal or level checks.

The runs were not finished, so `runs/signoff.csv` is not written yet.

## Using the repository

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
the team's synthesis, layout, simulation and equivalence tools (their versions
and the step each one runs are in `tools/README.rst`), and the `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as
signed off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench` and `coverage`
checks at every level and its `mutants` check at the top, synthesis and the
layout flow at full size through detailed routing, equivalence of the routed
netlist against the RTL, the early sign-off check on each routed DEF, the
layout check `scripts/check_floorplan` and the slack check
`scripts/check_slack`. A failing step passes only where `signoff/pending`
lists it.

Other targets: `make synth-LEVEL`, `make place-LEVEL` (and the later
stages `cts`, `groute`, `route`, `finish`), `make layout` (every level to
GDS), `make bench TEST=NAME`, `make xprop` (the unknown-state run),
`make scan-LEVEL` (the scan shift run), `make flat-timing`,
`make clock-report`, `make idle-ratio`, `make signoff-early`, and
`make signoff` (the whole sign-off, outside CI).
`build/` may be a link to a cache folder; it starts empty.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | RTL by level (`top`, `staging`, `slice`), wrappers (`common`), SRAM models (`macros`) |
| `tb/` | top-level testbench and reference model; unit testbenches under `tb/unit/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the derivation of the partition budgets |
| `flow/` | layout flow library: setup, floorplan, clock and ECO files per level, stage scripts |
| `tools/` | everything that names the team's tools |
| `signoff/`, `designs/` | sign-off configuration per level, locked limits, open items |
| `scripts/` | layout pictures and the project's own checks |
| `doc/` | specification (`plan.rst`), interface, design review, verification plan, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
