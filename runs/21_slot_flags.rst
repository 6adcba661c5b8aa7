Run 21: per-position slot flags laid out
========================================

A grant that reopened inside its tail a second time within 32 words sealed a
staging slot while the port's other slot still waited for the stream, and
the port's next words were dropped (``reopen_twice``: 1,874 mismatches on
seed 1 with the RTL of c68518f). The mend that covers every grant pattern
keeps two flags for each position of each slot, and was left out of run 20's
layout because it did not close in the staging's outline. This run lays it
out at every level, and revision B's ECOs on the new slice.

RTL (7bdc970). Each of the 64 positions of a port keeps a tail flag and a
tail-end flag, 4,096 flags in all. A new grant's first word takes the
position of its line-rate word time, counted from the slot's first word, and
each position skipped ends a tail. A slot seals early only when the other
slot is free or when a position would land past its end, which takes 32 word
times, so at line rate the other slot has been taken by then. The link
carries a tail flag with every word, and its close, open and open-time
fields are gone. ``reopen_twice`` joins ``make bench`` and passes, with the
other 37 runs (seed 1), and revision B's bench passes its 40 runs.

============================= =========== ============
Staging                       run 20      run 21
============================= =========== ============
cells at synthesis            52,984      73,768
routed utilization            54.1%       66.7%
setup at global route         -33.6 ps    -7.3 ps
setup after the ECO stage     +12.9 ps    +12.3 ps
hold after the ECO stage      +20.0 ps    +19.5 ps
============================= =========== ============

Root clock gates. The first layout of the flags reached -127.6 ps at global
route (TNS -6.0 ns), every failing endpoint a group's root clock gate::

  g_group[0].u_group.g_port[6].u_port.frozen[1] -> g_group[0].u_group.u_root_gate.u_cell
    clock network delay (propagated)   502.7 (launch)    71.7 (gate)
    data arrival 881.5, required 753.9, slack -127.6

The flow held the four gates in a box at the clock pin, in the middle of the
784 um strip, so a far group's enable ran the strip back to its gate through
a dozen repeaters, and the gate had the period less about 430 ps of gated
tree below it. The placer now puts each gate beside its group
(``flow/fec_staging/clock.tcl``). The gates' clock arrives 178 ps into the
tree instead of 67 ps, and the same netlist reached -7.3 ps at global route.
The ungated trunk to the four gates runs while the staging idles.

ECO stage. The hold repair after the staging's detailed route left one loop
on a scan-enable net, which the finish stage refused. The ECO stage now
routes nets with wiring faults again after its repair as well, up to three
rounds (``flow/scripts/eco.tcl``); one round cleared it.

The ECO stage's late captures then put a delay buffer ahead of the clock
pins of 14 PHY intake registers of group 1, whose setup lay under the 12 ps
margin (4.5 to 9.7 ps). ``make clock-report`` failed on it::

  clocks chip func slow: FAIL, clk_core port registers up to 38.8 ps from the mean of 537.9 ps (window 30 ps)
  farthest port register u_staging/g_group[1].u_group.g_port[5].u_port.intake_data[24]$_DFF_P_/CLK at 576.7

Registers on port paths now keep their clocks and are left to the routed
repair, which the ECO stage also runs when it has no edit but the routed
database misses a margin (the slice, which no longer delays its
``core_reset_n`` register, would otherwise have kept -0.1 ps on
``stg_rd_port[0]``). The chip's port registers then lie within 26.7 ps of
the mean at SS, 24.2 ps at TT and 24.3 ps at FF.

Revision B. ECO (b) found use_hints reaching the dispatch only as its
flop's QN, and gave it a spare inverter 35 um away ahead of the NAND2 gate:
-7.4 ps at finish, from ``u_settings.captured[0]`` to
``u_dispatch.load_erasure_next[2]``. Those readers now take QN OR
ignore_hints from a spare OR2, and the inverter sits on the new flag's side
beside its flop, so use_hints passes one gate. The flags' worst setup through
the new gates is +37.2 ps, and the slice reads +3.6 ps after both ECOs. The
input-margin step now picks the weakest link input of the layout at hand
(``stg_rd_data[19]``, +2.0 ps, taken to +19.4 ps by two hold buffers in the
faster flavour), since the open-time input that it named is gone.

================= ============== ============== ============ ============
Level             setup (flow)   hold (flow)    utilization  cells (syn)
================= ============== ============== ============ ============
fec_slice         +2.0 ps        +11.4 ps       60.3%        152,324
fec_staging       +12.3 ps       +19.5 ps       66.7%        73,768
gavial_fec        +22.8 ps       +27.2 ps                    10,519
fec_slice, rev B  +3.6 ps        +11.4 ps       60.3%
================= ============== ============== ============ ============

Every level routes with 0 router markers and 0 wiring faults. The staging's
utilization is over its bound (``check-fec_staging`` in ``signoff/pending``):
the next row of the die on its grid would exceed its ceiling.

Sign-off
--------

``make signoff-run-fec_staging SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record``
(7,843 s) read SIGNOFF FAIL with 23 checks passed::

  FAIL  mutants      1 of 2 items passed, 5719 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  ERROR sdc          0 of 1 items passed, 7843 s
          error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
  (exceptions, constrained and clocks: the same run)
  figures: ... setup_slack_ns=0.006034 hold_slack_ns=0.012912 power_mw=70.917

The checks that passed give +6.0 ps setup and +12.9 ps hold, 100% of lines
and 99.4% of branches, 17 of 20 control mutants, 0.38% of drop, 70.9 mW, and
DRC, LVS and equivalence clean. The survivors of the draw over all modules
are 0 (a skipped-word count at a zero count, port 10), 2 (a bank's
arbitration pointer, group 0), 11 (the table's accept term, port 26), 24
(position 24's flag write taken at position 26, port 28) and 29 (slot 1's
opened flag, port 7): the new slot logic gives the draw targets that the
bench did not reach, and one more must be caught. Two directed runs now
catch 24 and 29 on the mutated netlist (``reused_slot``: 31 mismatches on
mutant 24; ``second_open``: the codeword's exit held to 223 to 231 cycles
against 140 on mutant 29) and pass on the RTL; the staging's whole run has
not been made again with them. The constraint audit
of the bigger netlist ran past its hour while the machine also ran the own
checks; the staging's configuration now has a patience of 3. The run's
figures were not kept in ``runs/signoff.csv``.

The slice's whole run (``SIGNOFF_JOBS=12``) was stopped after 12 minutes,
with 6 checks passed and 44 GB in use, to give the machine to the top's
bench, coverage and mutant check (``make bench-gavial_fec``), which the new
staging RTL changes and which CI runs. The slice, the tops and revision B
have no sign-off run on these layouts.
