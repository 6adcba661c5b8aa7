# Gavial-FEC

Gavial-FEC is the upstream FEC decoder of a 32-port 10G-EPON OLT line card.
It takes each port's received bits from the PHY adapters as 64-bit words on
the core clock, finds each burst's delimiter, locks to its 66-bit blocks,
corrects every RS(255,223) codeword for errors and erasures, and hands the
corrected blocks with an MPCP time stamp per burst to the MAC on four streams.
It is built in ASAP7 for 1.35 GHz at SS, 0.63 V, 100 C, in three levels: the
top `gavial_fec`, the staging partition `fec_staging` and the slice
partition `fec_slice`, which is hardened once and placed four times.
Revision B is revision A with two functional ECOs on the slice's routed
database: late codewords leave with error headers, and a ring setting makes
the decoder ignore erasure hints (specification, section Revision B).

![Routed top level: four slices above the staging strip](doc/images/gavial_fec.png)

**Status.** Release 1.0 (tag `release-1.0`) is signed off on the layouts
of commit fa545c0, as run 15 recorded (`runs/15_clean_signoff.rst`): both
partitions of revision A and revision B's slice read SIGNOFF PASS, and each
top reads SIGNOFF OPEN only on two rows of `signoff/pending` that start with
`tool:`, whose stand-ins pass. Since then the RTL of both partitions and of
the top has been mended for faults under legal input at tail ends, slot
boundaries, shortened codewords, the start order, overload, buffer slots
below the backlog limit, the error counters' event rate, ring resets, grants
that reopen inside their tails, correctable codewords sent past free
engines and stamps across one or more MPCP time loads, each with a directed testbench
run, and every level has been laid out again from it (`runs/17_mended_rtl.rst`
to `runs/23_era_steps.rst`). The next section gives what has been
measured on the mended design. The tables after it are release 1.0's.

## The mended design

Run 23 laid out the RTL of ed34e34 at every level, and revision B's two ECOs
on its slice (`runs/23_era_steps.rst`). The slice's RTL is run 22's, and its
layout came out as run 22's. The outlines are release 1.0's.

| Target | Limit | Mended design | Run |
|---|---|---|---|
| Core clock at SS, setup | 740.7 ps | flow: slice +1.8 ps, staging +12.3 ps, top +35.5 ps | 23 |
| Hold at FF and SS | 0 after 8 ps uncertainty | flow: slice +12.3 ps, staging +8.7 ps, top +34.4 ps | 23 |
| Flat timing, chip | no negative slack | +6.6 ps setup (inside a slice), +5.1 ps hold, both modes (`make flat-timing`) | 23 |
| Die area, slice / staging / top | 47,100 / 31,500 / 312,000 um2 | 46,945 / 30,502 / 311,809 um2, release 1.0's outlines | 23 |
| Utilization, slice / staging | 56% / 54%, 0.5 over to 2 under | 65.7% / 73.7% (routed); both are over their bounds (below) | 23 |
| Cells at synthesis, slice / staging / top | 72,000 / 30,000 / 20,000 planned | 165,792 / 82,321 / 10,462 | 23 |
| SLVT share | at most 35% | 10.5% / 9.7% / 0.6% of cells (routed, `make vt-share`) | 23 |
| Routing | no overflow, no marker | 0 router markers at every level, the staging's after a second detailed-route call | 23 |
| Clock skew, port registers | within 30 ps of the mean | the chip's port registers of `clk_core` within 21.8 ps of the chip's mean at SS, 22.5 ps at TT and 26.4 ps at FF (`make clock-report`) | 23 |
| Latency, last word in to first block out | at most 81 cycles | 79 cycles (seed 1, `sustained`); the case behind an errored codeword of the same port stays open (below) | 23 |
| Slot gap | at most 1 cycle | 1 cycle | 23 |
| Line rate | 100% | 100% in `sustained`; `short_overload`, `mixed_overload`, `follow_slots` and `follow_corrected` lose no codeword, and `follow_slots` and `follow_corrected` send none past the engine | 23 |
| Testbench | all runs pass | the 45 runs of `make bench` pass (seed 1), `load_pairs` on seeds 1 to 5; the listed miss `latency_order` fails (below) | 23 |
| Idle standard-cell power, SS | at most 15% of full load | 2.31% at SS (28.49 mW idle against 1,178.60 mW in `sustained`, `make idle-ratio`) | 23 |
| ECO cells, revision B | at most 1% of the slice's routed cells (1,850) | 0 added or moved (the spare flop renamed), the new flop on a clock leaf and in chain 2 (`make eco-cells-eco_b`); the flow reads +1.8 ps setup and +12.3 ps hold after both ECOs | 23 |
| Placement, top | legal, taps within 30 um | 2,750,049 instances placed and legal, 13.07 um from a tap at worst (`make placement-top`) | 23 |
| Scan shift, final netlists | every chain | 80 chains through the top's pins, 2,004 flops in the longest, 20,480 bits shifted (`make scan-chip`) | 23 |
| Equivalence | proved | the top's ECO-stage netlist against the RTL (`make equiv-gavial_fec`), both ECO netlists against their patched RTL (`make equiv-slice-eco_a`, `-eco_b`); each partition's final netlist in its sign-off run | 23 |
| ECO tests | pass with both ECOs, fail without | `late_codewords`, `ignore_hints` and the 45 bench runs pass on the revision B RTL (`make eco-bench ECO_TEST=all`), and revision A fails `late_codewords` (956 mismatches) and `ignore_hints` (1,084, `make eco-bench ECO_RTL=A`) | 23 |

Sign-off of the mended design (`runs/23_era_steps.rst`):

| Run | Verdict | Notes |
|---|---|---|
| `fec_slice` (A) | SIGNOFF FAIL | 27 checks passed; `mutants` failed: 24 of 30 sampled mutants caught (80%, bar 85%), control logic 75% at its bar; sign-off slack +2.7 ps setup, +9.6 ps hold, 40.5 mW |
| `fec_staging` (A, B) | not finished | stopped at the session's end, 2 h 22 min in; lock, size, placement, structure, design, equiv, crossings, lvs, grid, rtl, electrical, parasitics, slack, corners, macros, power, ir and bench had passed, and coverage, gatesim, drc, the SDC checks, routing and mutants had not run |
| `gavial_fec`, `fec_slice-eco`, `gavial_fec-eco` | not run | |

Open items of the mended design, each with its cause in the specification,
the verification plan or `signoff/pending`:

* Sign-off: no level of run 23 is signed off. The slice's run fails only
  `mutants` (six survivors of 30, listed in the verification plan), and
  no better test for them has landed yet. The staging's run was stopped
  before its last checks (above), and the tops and revision B's slice were
  not run. The last
  layout signed off at every level of both revisions is release 1.0's
  (fa545c0, run 15). The top's drop (`make ir-top`, which reads the top's
  sign-off power) was not measured, and the top's two `tool:` rows were not
  tried on run 23's layouts (they failed as before on run 19's).
* Latency: a short or cut codeword that ends less than 25 cycles after an
  errored codeword of its own port cannot leave within 81 cycles, since a
  port's blocks leave in order one a cycle (up to `108 + w`, specification,
  section Latency). The customer must accept this or change the requirement.
* Buffer slots: the slice keeps 24 codeword records over 36 half slots,
  sheds load at the backlog limit and, below it, sends ahead a codeword
  without its verdict only while the buffer has room for at most one new
  codeword and two decided codewords of its port wait behind it. The
  overload of one-block bursts on every port is shown to leave room at
  every codeword start, and `follow_slots` and `follow_corrected` lose no
  codeword and send none past the engine (seed 1), but no bound covers
  every traffic: decided codewords that wait only for the stream, decided
  followers behind an undecided codeword while the buffer has room, and
  the rebuild's backlog have no common bound (specification, sections
  Buffer slots and the backlog limit and Status of the figures).
* Stamps after time loads: the staging keeps four eras, and each slot its
  first word's era step and the positions of two more, so a burst is
  stamped in the era of its delimiter word's capture while at most three
  loads fall between the port's word before a slot and the slot's last read
  (about 600 core cycles at line rate), two of them while the slot fills.
  A further load in that span, or two loads between two consecutive words
  of a port (possible only across a gap in a grant's words or the wait of a
  tail), gives the slot's later stamps a wrong time (interface, section
  Time reference). Words at the pins in a load's crossing carry the old
  time, as the interface allows.
* Slice utilization: 65.7% against 56% (0.5 over). The mends added about
  25,000 cells since release 1.0, 11,800 of them for the 24 records, and
  the die is held at 185.76 x 252.72 um by its own ceiling and by the
  top's, which four slice pitches must fit. It routes with no marker (row
  `check-fec_slice` of `signoff/pending`).
* Staging utilization: 73.7% against 54% (0.5 over). Every slot position
  keeps a tail flag and a tail-end flag, so a port's words find room at line
  rate under every grant pattern (`reopen_twice`), and with them, the era
  steps and the four eras' times the staging holds 82,321 cells at
  synthesis against 52,856. The die stays at 784.512 x 38.880 um, since one
  more row on its grid would exceed its ceiling of 31,500 um2 and the top is
  at its own (specification, section Slot release). It routes with no
  marker after a second detailed-route call, at +12.3 ps setup and +8.7 ps
  hold in the flow (row `check-fec_staging` of `signoff/pending`).
* Staging unit testbench: every time and rebase check passes on seeds 1 to
  5 in both simulators, but the four-state run of seed 1 fails the check of
  three announced slots without a first word, which counts an announcement
  before the first word of the same cycle, and Verilator's seed 4 misses
  one slot case that the stimulus does not reach (verification plan).
* Top mutants: the top's check (`make bench-gavial_fec`, run 21: 17 of 17
  runs, lines 99.8%, branches 99.7%) catches 26 of 30 over all modules and
  16 of 20 in control logic, each at or over its bar, but its equivalence
  proof for the survivors did not finish, so none was set aside.
* `grants` fails on bench seed 6 (99 mismatches): its error profile lets
  six of eight ports in step carry errors, and three codewords go past the
  engines by the backlog rule, which the run does not allow. The fault is
  the run's (verification plan, Not covered); seeds 1 to 5 pass.
* The further latency cases and the points that are measured but not
  derived, listed in the specification, section Status of the figures.

## Targets and results

These are release 1.0's figures. Revision B's are measured on run 12's slice
after both ECOs, in the top of run 13 (run 14); revision A's stand beside
them where they differ.
Layouts: the slice of run 12 (RTL d1b3a45), kept byte for byte in run 13;
the staging and the top of run 13 (constraints of 3515db4, outline of
4de09e0). Sign-off runs: revision A's partitions at ef6bbc9 (run 13), its
top at 50a9a0b and revision B at 6cb2403 (run 14). Where the sign-off has
not judged a figure, it is the project's own check's or the router's, and
says so. Run 15 (the clean `make signoff` of fa545c0) measured every figure
of the tables again, with the same values. The idle ratio is run 16's, at the
slow corner on the same layouts rebuilt.

| Target | Limit | Revision B | Revision A, where it differs | Run |
|---|---|---|---|---|
| Core clock at SS, setup | 740.7 ps | sign-off slack: slice +0.3 ps (the `stg_rd_data[33]` input), staging +1.6 ps, top +24.7 ps | slice +0.3 ps (the `stg_rd_open_time[16]` input) | 13, 14, 15 |
| Hold at FF and SS | 0 after 8 ps uncertainty | sign-off: slice +10.2 ps, staging +6.3 ps, top +9.4 ps | slice +10.3 ps | 13, 14, 15 |
| Flat timing, chip | no negative slack | +7.8 ps setup (inside a slice), +10.0 ps hold, both modes; crossings between levels +83.3 ps setup and +48.3 ps hold (`make flat-timing`) | crossings +83.4 ps setup | 13, 14, 15 |
| Die area, slice / staging / top | 47,100 / 31,500 / 312,000 um2 | 46,945 / 30,502 / 311,809 um2 (185.760 x 252.720, 784.512 x 38.880 and 788.832 x 395.280 um) | | 12, 13, 15 |
| Utilization, slice / staging | 56% / 54%, 0.5 over to 2 under | 56.2% / 53.3% (routed) | | 12, 13, 15 |
| Cells at synthesis, slice / staging / top | 72,000 / 30,000 / 20,000 planned | 141,356 / 48,883 / 6,457 | slice 140,640 | 12, 13, 14, 15 |
| ECO cells added or moved | at most 1% of the slice's routed cells (1,567) | 0 added or moved, 12 reconnected, five spares; the new flop on an existing clock leaf and chain (`make eco-cells-eco_b`) | | 12, 15 |
| `DECODE_ENGINES` | 1 to 2 | 1 | | 01 |
| SLVT share | at most 35% | 12.3% / 6.3% / 0.7% of cells (routed) | | 12, 13, 15 |
| Routing | no overflow, no marker | 0 router markers at every level; DRC and LVS pass at every level of both revisions in sign-off | | 13, 14, 15 |
| Clock skew, port registers | within 30 ps of the mean | sign-off: within 11.3 ps at the top (SS); chip port registers within 20.9 ps (SS), 17.6 ps (TT) and 20.1 ps (FF) of the chip's mean in func and shift mode (`make clock-report`, revision A) | | 13, 14, 15 |
| Latency, last word in to first block out | at most 81 cycles | 79 cycles (seed 1, checked in `sustained`); seeds 2 to 4 read 80, 80 and 79; seed 5 reads 91, a clean codeword behind an errored one of its own port, which no output order can bring within 81 (open, with the customer; `latency_order` is a listed miss) | | 12, 13, 15 |
| Slot gap | at most 1 cycle | 1 cycle | | 13, 14, 15 |
| Line rate | 100% | 100%; no word or codeword lost in `short_grants`, `opening_alike` and `backlog` | | 13, 14, 15 |
| Idle standard-cell power, SS | at most 15% of full load | 2.00% at the slow corner (standard cells: idle 21.69 mW, sustained 1,084.77 mW; `make idle-ratio`); the SRAMs' 4.25 and 126.23 mW come from typical-only models, an estimate, and stay out of the ratio | idle 21.68 mW | 16 |
| Power, sustained traffic | | sign-off: slice 38.2 mW, staging 68.1 mW, top 226.6 mW with its partitions | | 13, 14, 15 |
| Static IR drop | 1% per partition, 2% top | slice 0.37%, staging 0.46% (sign-off); top: sign-off open (`tool:`), `make ir-top` 1.02% VDD and 1.13% VSS at the SRAM's cuts, 0.42% in the PHY band, 0.47% at the partitions' pins | the same | 13, 14, 15 |
| Equivalence, final netlist against RTL | proved | every level proved in sign-off; both ECO netlists proved against their patched RTL (`make equiv-slice-eco_a`, `-eco_b`) | | 12, 13, 14, 15 |
| Testbench | all runs pass | 16 of 16 and the ECOs' `late_codewords` and `ignore_hints`; coverage: slice 99.53% lines and 99.29% branches, top 99.66% and 99.50% | staging 100% and 100%; slice the same in run 15 | 13, 14, 15 |
| Mutants | 26 of 30, and 14 of 20 in control | slice 26 of 30 by its own runs alone and 16 of 20; top 27 of 30 and 16 of 20 (90% and 80% by its own runs) | staging 28 of 30 and 19 of 20; slice (run 15, 25 by its own runs in run 13) and top the same | 13, 14, 15 |
| Scan shift, final netlists | every chain | 80 chains through the top's pins, 20,480 bits, with the ECO's flop in chain 10 of each slice (`make scan-chip`) | | 13, 14, 15 |

Whole sign-off runs (`runs/signoff.csv` holds their figures):

| Configuration | Verdict | Checks | Open | Run |
|---|---|---|---|---|
| `fec_slice` (A) | SIGNOFF PASS | 28 passed | | 13, 15 |
| `fec_staging` (A, B) | SIGNOFF PASS | 28 passed | | 13, 15 |
| `gavial_fec` (A) | SIGNOFF OPEN | 27 passed | placement, ir (`tool:`) | 14, 15 |
| `fec_slice-eco` (B) | SIGNOFF PASS | 29 passed | | 14, 15 |
| `gavial_fec-eco` (B) | SIGNOFF OPEN | 27 passed | placement, ir (`tool:`) | 14, 15 |

Items that the sign-off command cannot judge on this design stand in
`signoff/pending` with a reason that starts with `tool:`, each with the
project's own check that stands in for it:

* Static IR drop at the top. The drop check puts each partition's whole
  current on one node at the partition's centre, so the staging's current
  enters one point of one M6 pin. With both partitions' runs on its build,
  run 14 read 6.76% (VDD) and 8.72% (VSS) at that node. In the layout that
  current enters along 7 pins a rail through 504 V6 cut arrays. `make
  ir-top` stands in. It solves the top's whole grid from the same feed
  points through the M7, M6 and M5 straps and the stacked cuts down to the
  M1 and M2 rails. The top's cells and SRAM draw the sign-off's power per
  instance at their places, and each partition draws its own run's power
  spread along its M6 pins. `make ir-pins` solves only the M7 straps and the
  cuts onto the partitions' pins.
* Placement legality at the top. The check's grid counts rows instead of
  spanning them, and stops with no verdict since the staging spans the whole
  core above the PHY band's rows (row 1,442 of 1,298 in runs 14 and 15, as in runs
  10 and 12). `make placement-top` covers what the check covers:
  `check_placement`, a count of unplaced instances, and the distance from
  every standard cell to a tap along each of its wells. On run 13's top it
  finds 2,776,218 instances placed and legal, 13.61 um from a tap at worst.

`make ir-top` on run 13's layouts with revision A's power (226.6 mW):

| Where | VDD | VSS |
|---|---|---|
| PHY band under the staging | 0.061% (`hold14890`) | 0.418% (`hold12942`) |
| The rest of the top's grid | 1.021% at the SRAM's supply cuts | 1.129% at the SRAM's supply cuts |
| The top's cells outside the band | 0.387% | 0.308% |
| Partitions' pins | 0.280% (staging), 0.132% (slices) | 0.474% (staging), 0.145% (slices) |

The check was seen to fail with the feed points every 200 um and with the
staging's current ten times its own run's (run 10), and `make
placement-top` on a DEF copy with one instance unplaced and on one with
three taps removed.

## Using the repository

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
the team's synthesis, layout, simulation and equivalence tools (their versions
and the step each one runs are in `tools/README.rst`), and the `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as
signed off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench` and `coverage`
checks at every level and its `mutants` check at the top, `make bench` (the
seventeen testbench runs and the twenty-three directed runs in the simulator), synthesis
and the layout flow at full size through detailed routing, equivalence of the
routed netlist against the RTL, the early sign-off check on each routed DEF,
the layout check `scripts/check_floorplan` and the slack check
`scripts/check_slack` (setup and hold). A failing step passes only where
`signoff/pending` lists it.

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
`SIGNOFF_ECO_CHECKS` makes a partial run). On run 21's slice the two ECOs
take their spares and add or move one cell (the spare flop, counted as added
since it is renamed and given SLVT) against a limit of 1,686. Where use_hints
reaches the dispatch only as its flop's inverted output, ECO (b) gates those
readers with a spare OR2 of that output and the inverted new flag. Where the
flags' paths through the new gates miss the setup margin, the new cells take
SLVT in place (run 21: +37.2 ps afterwards), and where the link input with
the least setup slack reads less than 10 ps, its hold buffers are swapped to
faster cells (run 21: `stg_rd_data[19]`, from +2.0 to +19.4 ps with two
buffers). The flow's slack after both ECOs is +3.6 ps setup and +11.4 ps
hold. Both netlists are proved equal to their patched RTL. The directed
tests `late_codewords` and `ignore_hints` pass on the mended RTL with both
ECOs' patches and fail on it without them.
Revision B's whole sign-off runs are recorded in `runs/14_revision_b.rst`
for release 1.0; on run 21's layouts they have not been run.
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
