# SYNTHESIS
# Runs tools/synth.tcl with LEVEL, BUILD, THREADS, SYNTH_FILES,
# SYNTH_BLACKBOXES and SYNTH_RESETS in the environment.
SYNTH = gatesyn
SYNTH_LEAK_PRICE = 0.2
SYNTH_RUN = SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) $(SYNTH) --run-record $(BUILD)/synth/run.json tools/synth.tcl

# LAYOUT
# A stage script takes LEVEL, BUILD and THREADS from the environment.
PNR = laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
PNR_EXPORT = $(PNR) -exit -no_splash -threads 4 tools/write_netlist.tcl

# SIMULATION
SIM = poppy
SIM_THREADS = 4
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS) --top $(BENCH_TOP) --seed 1 \
	$(addprefix -I ,$(BENCH_INCLUDE)) $(addprefix -v ,$(BENCH_CELLS))
# Netlist runs shift at zero delay, and activity dumps take the arrays too.
SIM_GATE_OPTIONS = -nospecify
SIM_ACTIVITY_OPTIONS = +vcd_arrays

# EQUIVALENCE
# tools/equiv.sh writes the reference and the job, then proves the netlist.
EQUIV = eqcheck
EQUIV_RUN = SYNTH=$(SYNTH) EQUIV=$(EQUIV) bash tools/equiv.sh
EQUIV_WALL_S = 1800
