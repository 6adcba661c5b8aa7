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

**Status: both partitions are signed off on the changed RTL; the top is not yet.**
The RTL was frozen at a2428ee and then changed at the causes of the listed
misses: the staging picks each next slot (slot gap 1 cycle), no word or
codeword is lost in `short_grants`, `opening_alike` and `backlog`, the slice
has eighteen buffer slots and a deadline-first output order, and the PHY pins
are registered before any logic (RTL of d1b3a45, `runs/12_closure_rtl.rst`).
Run 13 kept that RTL, gave the staging's outputs a slew limit that the top's
sign-off called for, and added the bench stimulus that catches the mutant
survivors (`runs/13_staging_outputs.rst`). In run 13 `fec_staging` reads
SIGNOFF PASS, and so does `fec_slice` (26 of 30 mutants, the bar). The top passes every check but `levels`, which needs both
partitions' runs on the same build first, and two open rows (placement
legality, a `tool:` row, and the mutant check with the bench of run 12).

## Targets and results

Figures come from the runs named in the last column (see `runs/`). Run 13
holds the layouts of the staging and the top on the RTL of d1b3a45 and the
slice of run 12, which it did not change. Where the sign-off has not judged a
figure, the figure is the router's or the project's own check's, and says so.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 740.7 ps | sign-off slack: slice +0.3 ps (the `stg_rd_open_time[16]` input), staging +1.6 ps, top +24.7 ps | run 13 |
| Hold at FF and SS | 0 after 8 ps uncertainty | sign-off: slice +10.3 ps, staging +6.3 ps, top +9.4 ps | run 13 |
| Flat timing, chip | no negative slack | +7.8 ps setup (inside a slice), +10.0 ps hold, both modes; crossings between levels +83.4 ps setup and +48.3 ps hold (`make flat-timing`) | run 13 |
| Die area, slice / staging / top | 47,100 / 31,500 / 312,000 um2 | 46,945 / 30,502 / 311,809 um2 (185.760 x 252.720, 784.512 x 38.880 and 788.832 x 395.280 um) | runs 12, 13 |
| Utilization, slice / staging | 56% / 54%, 0.5 over to 2 under | 56.2% / 53.3% (routed) | runs 12, 13 |
| Cells at synthesis, slice / staging / top | 72,000 / 30,000 / 20,000 planned | 140,640 / 48,883 / 6,457 | runs 12, 13 |
| `DECODE_ENGINES` | 1 to 2 | 1 | run 01 |
| SLVT share | at most 35% | 12.3% / 6.3% / 0.7% of cells (routed) | runs 12, 13 |
| Routing | no overflow, no marker | 0 router markers at every level; DRC and LVS pass at every level in sign-off | run 13 |
| Clock skew, port registers | within 30 ps of the mean | chip port registers within 20.9 ps (SS), 17.6 ps (TT) and 20.1 ps (FF) of the chip's mean, in func and shift mode (`make clock-report`) | run 13 |
| Latency, last word in to first block out | at most 81 cycles | 79 cycles (seed 1, now checked in `sustained`); seeds 2 to 4 read 80, 80 and 79; seed 5 reads 91, a clean codeword behind an errored one of its own port, which no output order can bring within 81 (open, with the customer; `latency_order` is a listed miss) | runs 12, 13 |
| Slot gap | at most 1 cycle | 1 cycle | run 13 |
| Line rate | 100% | 100%; no word or codeword lost in `short_grants`, `opening_alike` and `backlog` | run 13 |
| Idle standard-cell power | at most 15% of full load | 1.10% (`make idle-ratio`) | run 13 |
| Static IR drop | 1% per partition, 2% top | slice 0.37% (run 12, same layout), staging passes (run 13); top open: `make ir-top` read 1.50% at worst on run 10's layouts; run 13's top run drew no partition current, so its 0.78% does not count | run 13 |
| Equivalence, final netlist against RTL | proved | every level proved in sign-off | run 13 |
| Testbench | all runs pass | 16 of 16; coverage: slice 99.5% lines and 99.3% branches, staging 100% and 100% | run 13 |
| Mutants | 26 of 30, and 14 of 20 in control | slice 26 of 30 (25 by the design's own bench, which binds at a release) and 16 of 20, staging 28 of 30 and 19 of 20, top 27 of 30 and 16 of 20 (run of the mutant check alone with the bench of run 13) | run 13 |
| Scan shift, final netlists | every chain | 80 chains through the top's pins, 20,480 bits | run 13 |

Whole sign-off runs (`runs/signoff.csv` holds their figures):

* `fec_staging`: SIGNOFF PASS on run 13 (28 checks), slack +1.6 ps setup
  and +6.3 ps hold, mutants 28 of 30 and 19 of 20, coverage 100%.
* `fec_slice`: SIGNOFF PASS on run 13 (28 checks), +0.3 ps setup and +10.3
  ps hold, mutants 26 of 30 and 16 of 20. Its first run on the same layout
  failed only because the row of its run 12 miss was still in
  `signoff/pending`, and a listed row under which nothing fails is a
  failure.
* `gavial_fec`: SIGNOFF FAIL on run 13, on `levels` alone, since the top ran
  before its partitions' runs on the same build. Every other check passes
  but the two open rows: placement legality (`tool:`, below) and `mutants`,
  which ran with the bench of run 12. The mutant check alone with the bench
  of run 13 passes: 27 of 30 and 16 of 20.
* On the frozen RTL (run 09) both partitions read SIGNOFF PASS.

Open items that the sign-off command cannot judge on this design stand in
`signoff/pending` with a reason that starts with `tool:`, each with the
project's own check that stands in for it:

* Static IR drop at the top. The drop check puts each partition's whole
  current on one node at the partition's centre. In run 10, fed at the chip
  grid's points every 20 um, that gave the staging's centre 8.98% (VDD) and
  7.79% (VSS), and a retry with sign-off 1.6d on the run 10 layouts read the
  same. Run 13's top run passed the check (0.78%), but with no partition run
  on its build the partitions drew no current, so the row stays until a run
  with them. `make ir-top` stands in. It solves the top's whole grid from the same
  feed points through the M7, M6 and M5 straps and the stacked cuts down to
  the M1 and M2 rails. The top's cells and SRAM draw the sign-off's power per
  instance at their places, and each partition draws its own run's power
  spread along its M6 pins. `make ir-pins` solves only the M7 straps and the
  cuts onto the partitions' pins, and reads the same drop at those pins.
* Placement legality at the top. The check's grid counts rows instead of
  spanning them, and stops with no verdict since the staging spans the whole
  core above the PHY band's rows. The retries on the run 10 and run 12
  layouts stopped the same way (rows 1,401 of 1,290 and 1,427 of 1,298), and
  run 13's as well, while the check's other items passed. On run 13's top
  `make placement-top` finds 2,776,218 instances placed and legal, 13.61 um
  from a tap at worst.
  `make placement-top` covers what the check covers: `check_placement`, a
  count of unplaced instances, and the distance from every standard cell to
  a tap along each of its wells, which it shares with the row on that side.

`make ir-top` on the run 10 layouts, with run 10's power (224.5 mW, 320.8 mA
a rail):

| Where | VDD | VSS |
|---|---|---|
| PHY band under the staging | 0.075% (`input1377`, 156.9 um) | 0.416% (`hold17843`, 772.1 um) |
| The rest of the top's grid | 1.497% at the SRAM's supply cuts | 1.445% at the SRAM's supply cuts |
| The top's cells outside the band | 0.445% (channel between slices 1 and 2) | 0.381% (just below the SRAM) |
| Partitions' pins | 0.357% (staging), 0.115% (slices) | 0.554% (staging), 0.104% (slices) |

The SRAM's current is shared evenly among the 84 V4 cut pairs that reach its
pins on each rail, and the short M5 straps above it carry that current to
the M6 straps. The PHY band's VSS is fed down the M7 straps from the feed
points at y = 20 um, past the staging's two lowest VSS pins, whose current
sets most of its drop. The check fails with the feed points every 200 um (up
to 11.5%) and with the staging's current ten times its own run's (3.75% in
the PHY band). `make placement-top` finds all 2,698,650 instances of the run 10
layouts placed and legal, the worst cell 13.23 um from a tap against 30 um.
It fails on a DEF copy with one instance unplaced and on one with the three
taps around the PHY buffers at x = 231 um removed (49.1 um).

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
power-sources` (the top's feed points for the drop check), `make signoff-early`, `make scan-chip`
(every chain through the top's pins on the final netlists), and `make signoff`
(outside CI: every level of both revisions to GDS, each sign-off configuration
whole, then the own checks of both revisions, each step's log and result in
`build/signoff_steps`, where a run that was cut short goes on; `CHECK_REVISION=B`
points `flat-timing`, `idle-ratio`, `scan-chip` and `ir-top` at revision B).
Revision B, the two functional ECOs of the slice, has targets of its own:
`make rtl-eco_a` and `rtl-eco_b` (patched copies of the RTL and bench from
`eco/`), `slice-eco_a` and `slice-eco_b` (the ECO scripts on the routed slice),
`equiv-slice-eco_a` and `-eco_b`, `eco-cells-eco_a` and `-eco_b` (added and
moved cells against 1%), `eco-bench` (the directed tests of both ECOs),
`signoff-slice-eco` and `signoff-top-eco` (revision B's whole sign-off runs,
`signoff/fec_slice-eco.toml` and `signoff/gavial_fec-eco.toml`;
`SIGNOFF_ECO_CHECKS` makes a partial run). On run 12's slice (revision B of 162a6f7) the two ECOs
take five spares, add or move no cell against a limit of 1,567, and keep the
flow's slack at +1.4 ps setup and +11.0 ps hold. ECO (b)'s script then swaps
one hold buffer on the `stg_rd_open_time[16]` input from RVT to LVT in place,
since revision A left that input with too little setup margin for the
sign-off. Both netlists are proved equal to their patched RTL, and the scan
shift passes with the new flop in chain 10. The directed tests
`late_codewords` and `ignore_hints` pass on RTL A + a + b with the sixteen
bench runs, and fail on RTL A (patches of 2b5b047). The sign-off's partial
run passes `design`, `frozen`, `equiv`, `slack` and `electrical`, with +0.3 ps
setup (the `stg_rd_data[33]` input) and +10.2 ps hold. The
`stg_rd_open_time[16]` input reads +10.5 ps there, up from -0.03 ps (see the
specification, section Revision B).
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
