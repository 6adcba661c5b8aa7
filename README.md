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
been taken to GDS at full size with scan, clock trees and routing (run 08:
partitions at 6a4a633, top at 58a7da2), and the testbench passes all twelve
sign-off runs. No level passes its whole sign-off run yet; every item that
fails is listed in `signoff/pending` with its figure and cause.

## Targets and results

Figures come from the runs named in the last column (see `runs/`). Run 08
changed only the flow after run 07, so the RTL, the cell counts and the
outlines are those of run 07.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 740.7 ps | sign-off slack: slice +3.5 ps, staging +11.4 ps, top -7.5 ps (open) | run 08 |
| Hold at FF and SS | 0 after 8 ps uncertainty | sign-off: slice +10.1 ps, staging +1.7 ps, top -1.5 ps (open) | run 08 |
| Flat timing, chip | no negative slack | -12.6 ps setup on 31 PHY inputs into the staging (open), +7.2 ps hold | run 08 |
| Cells at synthesis, slice / staging / top | 72,000 / 30,000 / 20,000 planned | 134,988 / 49,478 / 6,470 | run 07 |
| `DECODE_ENGINES` | 1 to 2 | 1 | run 01 |
| Utilization, slice / staging | 56% / 54% | 54.7% / 55.5% (routed) | run 08 |
| SLVT share | at most 35% | 11.9% / 6.8% / 1.5% of cells (routed) | run 08 |
| Routing | no overflow, no marker | 0 markers at every level; DRC and LVS pass on slice and staging | run 08 |
| Latency, last word in to first block out | at most 81 cycles | 80 cycles (seed 1); 91 with another seed, behind a slow codeword of the same port (open) | runs 05 and 08 |
| Slot gap | at most 1 cycle | 6 cycles: a slot whose credit arrives in the last six cycles of the slot before it (open) | run 08 |
| Line rate | 100% | 100% | run 08 |
| Idle standard-cell power | at most 15% of full load | 0.95% | run 08 |
| Static IR drop | 1% per partition, 2% top | slice and staging pass; top 5.87% (open) | run 08 |
| Equivalence, final netlist against RTL | proved | proved at every level | run 08 |
| Testbench | all runs pass | 12 of 12; coverage passes at every level | run 08 |
| Mutants | 26 of 30, and 14 of 20 in control | slice 26 of 30 and 17 of 20, top 26 of 30 and 13 of 20 (open), with the bench of f8e275c; staging passes | run 08 |

Whole sign-off runs of run 08 (`runs/signoff.csv` holds their figures):

* `fec_slice`: 25 checks pass. Electrical failed only on a pending row that
  no longer matched anything, since removed. Mutants failed with the bench
  at the run's start (22 of 30) and pass with the bench of f8e275c in a run
  of that check alone (26 of 30, 17 of 20 in control).
* `fec_staging`: 25 checks pass. Electrical stays open (`port_buffers`,
  8 inputs), and slack failed only on three pending rows that no longer
  matched anything. A run of `slack` and `electrical` alone with those rows
  removed reads slack passed and electrical open.
* `gavial_fec` (with two jobs, not finished at this landing): lock, size,
  structure, design, equivalence, rtl, bench, grid, placement, crossings,
  coverage, gatesim, LVS, power, macros, parasitics, corners, clocks,
  constrained, exceptions, sdc and routing pass. Electrical fails on
  `scan_en` slew into the staging (876 ps), slack on three PHY inputs into
  the staging (-7.5 ps setup, -1.5 ps hold), and IR in the staging's middle
  (5.87%). DRC, mutants and record had not finished. A run of the mutant
  check alone with the bench of f8e275c reads 26 of 30 (passes) and 13 of 20
  in control (open).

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
