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

**Status: both partitions are signed off; the top is not.**
The RTL is frozen at a2428ee. Every level has been taken to GDS at full size
with scan, clock trees, routing and an ECO stage on the routed database
(run 09, all levels at 13e9d2d), and the testbench passes all twelve
sign-off runs. `fec_slice` and `fec_staging` each pass their whole sign-off run (SIGNOFF
PASS, run 09). The top's whole run after theirs (run 10) reads SIGNOFF OPEN:
26 checks pass, DRC, LVS, slack and levels among them, and three items are
open, each listed in `signoff/pending` with its figure and cause. They are
the slot-gap goal, a known RTL miss, and two checks that the sign-off
command cannot judge on this design (IR drop and placement legality).
The staging-slice link has since changed (commit fc6a68a, for the slot gap
and a word loss): the testbench passes on it and run 11 took both
partitions through layout to the ECO stage, but it has not been through
sign-off.

## Targets and results

Figures come from the runs named in the last column (see `runs/`). Runs 08
and 09 changed only the flow after run 07, so the RTL, the cell counts and
the outlines are those of run 07.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 740.7 ps | sign-off slack: slice +3.5 ps, staging +12.3 ps, top +5.4 ps | run 09 |
| Hold at FF and SS | 0 after 8 ps uncertainty | sign-off: slice +10.1 ps, staging +2.9 ps, top +1.8 ps | run 09 |
| Flat timing, chip | no negative slack | +1.3 ps setup (inside a slice; worst PHY input +1.8 ps), +11.0 ps hold, both modes | run 09 |
| Cells at synthesis, slice / staging / top | 72,000 / 30,000 / 20,000 planned | 134,988 / 49,478 / 6,470 | run 07 |
| `DECODE_ENGINES` | 1 to 2 | 1 | run 01 |
| Utilization, slice / staging | 56% / 54% | 54.7% / 56.1% (routed) | run 09 |
| SLVT share | at most 35% | 11.9% / 6.9% / 0.7% of cells (routed) | run 09 |
| Routing | no overflow, no marker | 0 markers at every level; DRC and LVS pass at every level | run 09 |
| Clock skew, port registers | within 30 ps of the mean | chip port registers within 21.5 ps (SS) and 18.6 ps (FF) of the chip's mean | run 09 |
| Latency, last word in to first block out | at most 81 cycles | 80 cycles (seed 1); 91 with another seed, behind a slow codeword of the same port (open) | runs 05 and 08 |
| Slot gap | at most 1 cycle | 1 cycle with the staging-chosen slot stream (testbench of fc6a68a, not yet through sign-off); 6 cycles on the frozen RTL | run 08, fc6a68a |
| Line rate | 100% | 100% | run 09 |
| Idle standard-cell power | at most 15% of full load | 0.93% | run 09 |
| Static IR drop | 1% per partition, 2% top | staging 0.46%, slice 0.37% (run 09); top to the partitions' pins 0.55% by `make ir-pins`, the top's own cells up to 0.85% away from the staging's centre (the sign-off's own top figure is open, see below) | run 10 |
| Equivalence, final netlist against RTL | proved | proved at every level | run 09 |
| Testbench | all runs pass | 12 of 12; coverage passes at every level (slice 99.5% lines and 99.3% branches, staging 96.5% and 97.5%, top 99.1% and 99.1%) | run 09 |
| Mutants | 26 of 30, and 14 of 20 in control | top 26 of 30 and 14 of 20, staging 26 of 30 and 15 of 20, slice 26 of 30 and 17 of 20 | run 09 |
| Scan shift, final netlists | every chain | 80 chains through the top's pins, 20,480 bits | run 09 |

Whole sign-off runs (`runs/signoff.csv` holds their figures):

* `fec_staging`: SIGNOFF PASS, 27 checks (run 09).
* `fec_slice`: SIGNOFF PASS, 27 checks (run 09; its layout is the same as in run 08).
* `gavial_fec`: SIGNOFF OPEN (run 10, on run 09's layouts after the
  partitions' runs). 26 checks pass, DRC, LVS, slack (+5.4 ps setup, +1.8 ps
  hold), electrical, clocks, mutants and levels among them. Open: the goal
  `bench_slot_gap_cycles` (6 against 1, the RTL's slot-gap miss), and `ir`
  and `placement` with `tool:` reasons (below).

Open items that the sign-off command cannot judge on this design stand in
`signoff/pending` with a reason that starts with `tool:`, each with the
project's own check that stands in for it:

* Static IR drop at the top. The drop check puts each partition's whole
  current on one node at the partition's centre, which in run 10, fed at the
  chip grid's points every 20 um, gave the staging's centre 8.98% (VDD) and
  7.79% (VSS). `make ir-pins` solves the drop from those feed points over the
  top's M7 straps and their cuts to the partitions' M6 pins, with each
  partition's current spread along its pins: at most 0.55% (run 10). `make
  ir-top` reads the top's own cells and SRAM from the sign-off's node
  voltages: at most 0.85% further than 40 um from the staging's centre, and
  up to 3.79% in the PHY band under it, where the single node raises it.
  The top's own drop there is listed as not known.
* Placement legality at the top. The check's grid counts rows instead of
  spanning them, and stops with no verdict since the staging spans the whole
  core above the PHY band's rows. `make placement-top` runs the layout
  tool's own `check_placement` on the finished top.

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
stages `cts`, `groute`, `route`, `eco`, `finish`), `make layout` (every level to
GDS), `make bench TEST=NAME`, `make xprop` (the unknown-state run),
`make scan-LEVEL` (the scan shift run), `make flat-timing`,
`make clock-report`, `make idle-ratio`, `make vt-share`, `make ir-pins`, `make ir-top` and
`make placement-top` (the stand-ins for the two `tool:` rows), `make
power-sources` (the top's feed points for the drop check), `make signoff-early`, and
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
