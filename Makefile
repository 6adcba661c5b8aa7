include tools/tools.mk
include tools/layout.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: FORCE all bench eco-bench signoff-early ci signoff clean handoff

LEVELS = fec_slice fec_staging gavial_fec
PARTITIONS = fec_slice fec_staging

# Level rules are static pattern rules over these targets, and their stem
# is the level's name.
BUILD_ROOT ?= build
BUILD = $(BUILD_ROOT)/$*
per_level = $(foreach level,$(LEVELS),$(BUILD_ROOT)/$(level)/$(1))

# THREADS
# The slice is the largest level and the only one with 8 threads.
THREADS_fec_slice = 8
THREADS_fec_staging = 4
THREADS_gavial_fec = 4
THREADS = $(THREADS_$*)

# Checks that run beside the layout of other levels take 4 threads each.
CHECK_THREADS = 4

# RTL
INCLUDE_FILES = $(sort $(wildcard rtl/include/*.vh))
COMMON_RTL = $(sort $(wildcard rtl/common/*.v))
MACRO_MODELS = $(sort $(wildcard rtl/macros/*.v))
RTL_fec_slice = $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.v))
RTL_fec_staging = $(COMMON_RTL) $(sort $(wildcard rtl/staging/*.v))
RTL_gavial_fec = $(COMMON_RTL) $(sort $(wildcard rtl/top/*.v)) rtl/staging/fec_staging.v rtl/slice/fec_slice.v
ALL_RTL = $(COMMON_RTL) $(sort $(wildcard rtl/top/*.v rtl/staging/*.v rtl/slice/*.v))

# The top is built with the partitions as black boxes.
BLACKBOXES_gavial_fec = fec_staging fec_slice

RESETS_fec_slice = rst_core_n rst_ring_n
RESETS_fec_staging = rst_core_n rst_ring_n
RESETS_gavial_fec = rst_core_n rst_ring_n rst_ref_n

CLOCKS_fec_slice = clk_core clk_ring
CLOCKS_fec_staging = clk_core clk_ring
CLOCKS_gavial_fec = clk_core clk_ring clk_ref

# CONTENT STAMPS
# A step is redone when the sum of its inputs and its command changes. The
# stamp is rewritten only then, so its date follows content, not file dates.
define stamp
	@mkdir -p $(@D); new=$@.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

all: $(addprefix place-,$(LEVELS))

# SYNTHESIS
SYNTH_ENV = LEVEL=$* BUILD=$(BUILD) THREADS=$(THREADS) SYNTH_FILES="$(RTL_$*)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_RESETS="$(RESETS_$*)"

$(call per_level,synth.sum): $(BUILD_ROOT)/%/synth.sum: FORCE
	$(call stamp,$(RTL_$*) $(INCLUDE_FILES) constraints/$*.func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_ENV) $(SYNTH_RUN))

$(call per_level,synth/netlist.v): $(BUILD_ROOT)/%/synth/netlist.v: $(BUILD_ROOT)/%/synth.sum
	@echo "synthesis of $*"
	@mkdir -p $(@D)
	$(SYNTH_ENV) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cp constraints/$*.func.sdc $(@D)/func.sdc
	@cat $(@D)/cell_count.txt

synth-%: $(BUILD_ROOT)/%/synth/netlist.v
	@true

# LAYOUT
# Each stage script reads the previous stage's database and writes its own. A stage
# that keeps the previous database copies it with its date, so the new one is touched.
STAGES = floorplan place cts groute route eco finish
FLOW_STAGES = $(foreach stage,$(STAGES),$(if $(wildcard flow/scripts/$(stage).tcl),$(stage)))

previous_floorplan = synth/netlist.v
previous_place = floorplan.odb
previous_cts = place.odb
previous_groute = cts.odb
previous_route = groute.odb
previous_eco = route.odb
previous_finish = eco.odb

FLOW_LIB = $(sort $(wildcard flow/lib/*))
flow_inputs = $(FLOW_LIB) $(LAYOUT_HOOKS) $(sort $(wildcard flow/$*/*)) flow/scripts/$(1).tcl constraints/$*.func.sdc constraints/$*.shift.sdc

# The top's layout starts from the partitions' abstract views, and the
# staging's outline and link pins follow the slice's floorplan.
abstracts_gavial_fec = $(foreach part,$(PARTITIONS),$(BUILD_ROOT)/$(part)/abstract/done)
abstract_views = $(foreach done,$(abstracts_$*),$(wildcard $(dir $(done))*.lef $(dir $(done))*.lib $(dir $(done))*.latency))
other_levels_floorplan_fec_staging = $(BUILD_ROOT)/fec_slice/floorplan.def

define layout_stage
$$(call per_level,$(1).sum): $(BUILD_ROOT)/%/$(1).sum: FORCE $(BUILD_ROOT)/%/$(previous_$(1)) $$$$(abstracts_$$$$*) $$$$(other_levels_$(1)_$$$$*)
	$$(call stamp,$$(BUILD)/$(previous_$(1)) $$(call flow_inputs,$(1)) $$(abstract_views) $$(other_levels_$(1)_$$*),$$(PNR_RUN))

$$(call per_level,$(1).odb): $(BUILD_ROOT)/%/$(1).odb: $(BUILD_ROOT)/%/$(1).sum
	@echo "$(1) of $$*"
	@mkdir -p $$(BUILD)/logs
	LEVEL=$$* BUILD=$$(BUILD) THREADS=$$(THREADS) $$(PNR_RUN) flow/scripts/$(1).tcl > $$(BUILD)/logs/$(1).log 2>&1 \
		|| { tail -20 $$(BUILD)/logs/$(1).log; exit 1; }
	@test -f $$@ || { echo "flow/scripts/$(1).tcl wrote no $$@"; exit 1; }
	@touch $$@

$$(call per_level,$(1).def): $(BUILD_ROOT)/%/$(1).def: $(BUILD_ROOT)/%/$(1).odb
	@test -f $$@ || { echo "flow/scripts/$(1).tcl wrote no $$@"; exit 1; }

$$(call per_level,$(1).v): $(BUILD_ROOT)/%/$(1).v: $(BUILD_ROOT)/%/$(1).odb
	DB=$$< NETLIST=$$@ $$(PNR_EXPORT) > $$(BUILD)/logs/$(1).export.log 2>&1 \
		|| { tail -20 $$(BUILD)/logs/$(1).export.log; exit 1; }

$(1)-%: $(BUILD_ROOT)/%/$(1).odb
	@true
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# GDS
# The DEF is streamed out with the cells' and the partitions' own layouts. The
# SRAM models have no layout and stay as their LEF views.
PYTHON ?= python3
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_VTS = R L SL
SRAMS = fakeram7_128x64 fakeram7_64x256 fakeram_256x64
GDS_INPUTS = --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(KIT_VTS),--lef $(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --gds $(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(foreach sram,$(SRAMS),--lef $(KIT_DIR)/lef/$(sram).lef) --allow-empty 'fakeram*'
gds_blocks_gavial_fec = $(foreach part,$(PARTITIONS),$(BUILD_ROOT)/$(part)/finish.gds)
gds_block_inputs = $(foreach part,$(if $(gds_blocks_$*),$(PARTITIONS)),--lef $(BUILD_ROOT)/$(part)/abstract/$(part).lef --gds $(BUILD_ROOT)/$(part)/finish.gds)

$(call per_level,finish.gds): $(BUILD_ROOT)/%/finish.gds: $(BUILD_ROOT)/%/finish.def scripts/merge_gds.py $$(gds_blocks_$$*)
	$(PYTHON) scripts/merge_gds.py $(GDS_INPUTS) $(gds_block_inputs) $< $@ > $(BUILD)/logs/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/gds.log; exit 1; }

gds-%: $(BUILD_ROOT)/%/finish.gds
	@true

# CI FLOW
# CI runs every stage whose script exists, up to detailed routing.
# Before any stage exists, the later steps take the synthesized netlist.
CI_STAGES = $(filter-out finish,$(FLOW_STAGES))
CI_STAGE = $(lastword $(CI_STAGES))
CI_LAST = $(or $(CI_STAGE),synth)
CI_NETLIST = $(if $(CI_STAGE),$(BUILD_ROOT)/$*/$(CI_STAGE).v,$(BUILD_ROOT)/$*/synth/netlist.v)
CI_EARLY = $(if $(CI_STAGE),$(BUILD_ROOT)/$*/$(CI_STAGE).def,$(BUILD_ROOT)/$*/synth/netlist.v)

# ABSTRACT VIEWS
# A partition's views come from its last database of the CI flow, or of the
# whole flow where ABSTRACT_STAGE names finish.
ABSTRACT_STAGE ?= $(CI_STAGE)
$(call per_level,abstract.sum): $(BUILD_ROOT)/%/abstract.sum: FORCE $(BUILD_ROOT)/%/$$(ABSTRACT_STAGE).odb
	$(call stamp,$(BUILD)/$(ABSTRACT_STAGE).odb $(FLOW_LIB) $(sort $(wildcard flow/$*/*)) flow/scripts/abstract.tcl,$(PNR_RUN) $(ABSTRACT_STAGE))

$(call per_level,abstract/done): $(BUILD_ROOT)/%/abstract/done: $(BUILD_ROOT)/%/abstract.sum
	@echo "abstract views of $*"
	@mkdir -p $(BUILD)/logs $(@D)
	LEVEL=$* BUILD=$(BUILD) THREADS=$(THREADS) ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(PNR_RUN) flow/scripts/abstract.tcl > $(BUILD)/logs/abstract.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/abstract.log; exit 1; }
	touch $@

abstract-%: $(BUILD_ROOT)/%/abstract/done
	@true

# EQUIVALENCE
# The last netlist of the CI flow is proved against the RTL with scan_en low.
equiv-%: $$(CI_NETLIST) $(BUILD_ROOT)/%/synth/netlist.v
	@mkdir -p $(BUILD)/logs
	EQUIV_FILES="$(RTL_$*)" EQUIV_BLACKBOXES="$(BLACKBOXES_$*)" EQUIV_CLOCKS="$(CLOCKS_$*)" \
	EQUIV_STAGES=$(BUILD)/synth/stages EQUIV_WALL_S=$(EQUIV_WALL_S) THREADS=$(CHECK_THREADS) \
	$(EQUIV_RUN) $* $< $(BUILD)/equiv > $(BUILD)/logs/equiv.log 2>&1 || { tail -20 $(BUILD)/logs/equiv.log; exit 1; }
	@tail -1 $(BUILD)/logs/equiv.log

# LAYOUT CHECK
# The layout's own script holds the CI flow's last design to the floorplan and
# scan targets, its utilization to the routed bounds.
LAYOUT_CHECK = scripts/check_floorplan

check-%: $$(if $$(filter place,$$(CI_STAGES)),$(BUILD_ROOT)/%/$$(CI_LAST).def)
	@test -n "$(filter place,$(CI_STAGES))" || { echo "no placed design of $*"; exit 1; }
	LEVEL=$* BUILD=$(BUILD) STAGE=$(CI_LAST) $(LAYOUT_CHECK)

# SLACK CHECK
# Negative setup or hold slack at the CI flow's last stage fails unless it is listed.
SLACK_CHECK = scripts/check_slack

slack-%: $$(if $$(CI_LAST),$(BUILD_ROOT)/%/$$(CI_LAST).def)
	LEVEL=$* $(SLACK_CHECK) $(BUILD)/reports/$(CI_LAST).timing

# BENCH
BENCH_TOP = gavial_fec_tb
# Packages go first, ahead of the files that import them.
BENCH_MODELS = $(sort $(wildcard tb/*_pkg.sv)) $(filter-out tb/$(BENCH_TOP).sv %_pkg.sv,$(sort $(wildcard tb/*.sv)))
BENCH_FILES = $(ALL_RTL) $(MACRO_MODELS) $(BENCH_MODELS) tb/$(BENCH_TOP).sv
BENCH_INCLUDE = rtl/include
# The clock gate wrapper instantiates a kit cell, which takes the kit's model.
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TESTS = sustained idle delimiters shortened_eob extremes miscorrect grants ring_counters mpcp resets reset_crossing random_start \
	short_grants in_step_gap opening_alike backlog other_port_hold \
	grant_reopen tail_delimiter one_word_slot cut_stamp tail_cycle_299 timeout_write timeout_end cut_order rebuild_load ring_mask_reset \
	ring_flags_reset reopen_late_tail start_order_hold short_overload mixed_overload follow_slots counter_rate silent_end queued_end cut_order_wide reopen_twice reused_slot second_open \
	errored_leader follow_corrected load_in_slot load_in_tail load_pairs
TEST ?= $(TESTS)
BENCH_DIR ?= build/bench

bench: $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(TEST)))
	@for test in $(TEST); do echo "$$test: $$(tail -1 $(BENCH_DIR)/$$test.log)"; done

.PRECIOUS: $(BENCH_DIR)/%.log
$(BENCH_DIR)/%.log: FORCE
	@mkdir -p $(@D)
	$(SIM_RUN) $(BENCH_FILES) +test=$* > $@ 2>&1 || { tail -20 $@; exit 1; }
	@tail -1 $@ | grep -qx 'BENCH PASS' || { tail -20 $@; exit 1; }

# REVISION B BENCH
# The bench of the revision B copy (make rtl-eco_b), which models both ECOs,
# with the bench's own patches of eco/ on top, runs on the RTL that ECO_RTL
# names: eco_b, eco_a or A. On A, the frozen RTL, the revision B runs must
# fail. ECO_TEST=all adds the sign-off runs.
ECO_TB_PATCHES = eco/a_tb.patch eco/b_tb.patch
ECO_TESTS = late_codewords ignore_hints
ECO_TEST ?= $(ECO_TESTS)
ECO_RTL ?= eco_b
ECO_BENCH_DIR ?= $(BUILD_ROOT)/eco_bench/$(ECO_RTL)
eco_rtl_copy = $(if $(filter A,$(ECO_RTL)),rtl,$(BUILD_ROOT)/rtl-$(ECO_RTL)/rtl)
eco_tests = $(if $(filter all,$(ECO_TEST)),$(ECO_TESTS) $(TESTS),$(ECO_TEST))

eco-bench: $$(addprefix $(ECO_BENCH_DIR)/,$$(addsuffix .log,$$(eco_tests)))
	@for test in $(eco_tests); do echo "$$test: $$(tail -1 $(ECO_BENCH_DIR)/$$test.log)"; done

$(ECO_BENCH_DIR)/tree/done: $(BUILD_ROOT)/rtl-eco_b/done $(if $(filter A,$(ECO_RTL)),$(ALL_RTL),$(BUILD_ROOT)/rtl-$(ECO_RTL)/done) \
		$(wildcard tb/eco/*) $(ECO_TB_PATCHES) FORCE
	@test -n "$(filter A eco_a eco_b,$(ECO_RTL))" || { echo "ECO_RTL is A, eco_a or eco_b"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(eco_rtl_copy) $(BUILD_ROOT)/rtl-eco_b/tb $(@D)/
	rm -rf $(@D)/tb/eco && cp -r tb/eco $(@D)/tb/
	for patch in $(ECO_TB_PATCHES); do patch -d $(@D) -s -p1 < $$patch || exit 1; done
	touch $@

.PRECIOUS: $(ECO_BENCH_DIR)/%.log
$(ECO_BENCH_DIR)/%.log: BENCH_INCLUDE = rtl/include tb
$(ECO_BENCH_DIR)/%.log: $(ECO_BENCH_DIR)/tree/done
	cd $(ECO_BENCH_DIR)/tree && $(SIM_RUN) $(BENCH_FILES) +test=$* > ../$*.log 2>&1 || { tail -20 ../$*.log; exit 1; }
	@tail -1 $@ | grep -qx 'BENCH PASS' || { tail -20 $@; exit 1; }

# UNKNOWN CHECK
# A four-state run from an unknown state through the three resets at their
# minimum lengths, in which no control output may be unknown. For a netlist,
# XPROP_FILES names it, the macro models and the probe of its instance names,
# and XPROP_CELLS='$(SCAN_CELLS)' gives the cell models of every flavour.
XPROP_FILES ?= $(ALL_RTL) $(MACRO_MODELS) tb/xprop/gavial_fec_xprop_probe.sv
XPROP_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XPROP_DIR ?= build/xprop

xprop: BENCH_TOP = gavial_fec_xprop_tb
xprop: BENCH_CELLS = $(XPROP_CELLS)
xprop: $$(filter $(SCAN_DIR)/cells/%,$$(XPROP_CELLS)) FORCE
	@mkdir -p $(XPROP_DIR)
	$(SIM_RUN) $(XPROP_FILES) tb/xprop/gavial_fec_xprop_tb.sv > $(XPROP_DIR)/xprop.log 2>&1 || { tail -20 $(XPROP_DIR)/xprop.log; exit 1; }
	@tail -1 $(XPROP_DIR)/xprop.log | grep -qx 'XPROP PASS' || { tail -20 $(XPROP_DIR)/xprop.log; exit 1; }
	@tail -3 $(XPROP_DIR)/xprop.log

# SCAN SHIFT
# Each chain of a level's placed netlist is shifted from scan_in to scan_out
# with scan_en at 1, and the pattern must come out after as many cycles as the
# chain list gives flops, inverted when it gives an odd count. The top's
# netlist takes empty partitions unless SCAN_PARTS names their netlists, and
# then SCAN_PART_CHAINS can add their chain lists, each as FILE@PIN with the
# top's scan pin of the partition's chain 0.
SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(BUILD_ROOT)/$*/place.v
SCAN_CHAINS ?= $(BUILD_ROOT)/$*/scan_chains.txt
SCAN_PARTS ?= tb/scan/partition_stubs.sv
SCAN_PART_CHAINS ?=
scan_parts_gavial_fec = $(SCAN_PARTS)
scan_lists_gavial_fec = $(SCAN_PART_CHAINS)
comma = ,
scan_lists = $(subst $() ,$(comma),$(strip $(SCAN_CHAINS) $(scan_lists_$*)))

# The kit gives cell models of the RVT flavour only. The LVT and SLVT models
# are made from them under SCAN_DIR by the cell names' suffix.
SCAN_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_CELLS = $(sort $(wildcard $(SCAN_KIT)/asap7sc7p5t_*_RVT_*.v))
SCAN_FLAVOUR_CELLS = $(foreach flavour,L SL,$(patsubst $(SCAN_KIT)/%.v,$(SCAN_DIR)/cells/%_$(flavour).v,$(SCAN_KIT_CELLS)))
SCAN_CELLS = $(SCAN_KIT_CELLS) $(SCAN_KIT)/empty.v $(SCAN_FLAVOUR_CELLS)

$(SCAN_DIR)/cells/%_L.v: $(SCAN_KIT)/%.v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SCAN_DIR)/cells/%_SL.v: $(SCAN_KIT)/%.v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

scan-%: BENCH_TOP = scan_shift_tb
scan-%: BENCH_CELLS = $(SCAN_CELLS)
scan-%: $$(SCAN_FLAVOUR_CELLS) FORCE
	@test -f $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST), see make $(BUILD_ROOT)/$*/place.v"; exit 1; }
	@test ! $(SCAN_CHAINS) -nt $(SCAN_NETLIST) || { echo "$(SCAN_CHAINS) is newer than $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	$(SIM_RUN) $(SIM_GATE_OPTIONS) $(SCAN_NETLIST) $(scan_parts_$*) $(MACRO_MODELS) tb/scan/$*_scan_level.sv \
		tb/scan/scan_shift_tb.sv +chains=$(scan_lists) > $(SCAN_DIR)/$*.log 2>&1 || { tail -20 $(SCAN_DIR)/$*.log; exit 1; }
	@tail -1 $(SCAN_DIR)/$*.log | grep -qx 'SCAN PASS' || { tail -20 $(SCAN_DIR)/$*.log; exit 1; }
	@tail -2 $(SCAN_DIR)/$*.log

# SIGN-OFF
design-%: FORCE
	signoff run signoff/$*.toml --only lock,design --out build/signoff_$*_design -j $(CHECK_THREADS)

# From the RTL freeze on, the bench's coverage is judged at every level, and
# the mutants, which range over all modules, once at the top.
BENCH_CHECKS = lock,design,bench,coverage
BENCH_CHECKS_gavial_fec = $(BENCH_CHECKS),mutants

bench-%: FORCE
	signoff run signoff/$*.toml --only $(or $(BENCH_CHECKS_$*),$(BENCH_CHECKS)) --out build/signoff_$*_bench -j $(CHECK_THREADS)

# The early check judges constraints and taps on the CI flow's last DEF.
early-%: $$(CI_EARLY)
	signoff run signoff/$*.toml --early $< -j $(CHECK_THREADS)

signoff-early: $(addprefix early-,$(LEVELS))

# WHOLE FLOW
# Every level to GDS, the top from the partitions' finished views.
layout: FORCE
	$(MAKE) --no-print-directory ABSTRACT_STAGE=finish $(foreach level,$(LEVELS),$(BUILD_ROOT)/$(level)/finish.gds)

# Every level of both revisions to GDS, then each sign-off configuration whole, one at
# a time and the partitions before their top (the slice's run takes 4 jobs to stay
# within memory), then the project's own checks of both revisions. Each step leaves
# its log and STEP.pass, STEP.open (sign-off with only listed rows open) or STEP.fail
# in SIGNOFF_STEPS_DIR, and a run that was cut short goes on at the first step without
# a result. Every step runs, and the target fails at the end if any step failed.
# SIGNOFF_FLAGS=--release judges the release bars.
SIGNOFF_JOBS = 4
SIGNOFF_STEPS_DIR = $(BUILD_ROOT)/signoff_steps
OWN_CHECKS_A = flat-timing clock-report idle-ratio scan-chip placement-top ir-top vt-share
OWN_CHECKS_B = flat-timing idle-ratio scan-chip ir-top eco-cells-eco_b equiv-slice-eco_a equiv-slice-eco_b scan-slice-eco_b eco-bench
SIGNOFF_STEPS = $(addprefix signoff-run-,$(LEVELS)) signoff-slice-eco signoff-top-eco $(OWN_CHECKS_A) $(addsuffix @B,$(OWN_CHECKS_B))

signoff-run-%: FORCE
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff: layout
	@mkdir -p $(SIGNOFF_STEPS_DIR); failed=; cd $(SIGNOFF_STEPS_DIR); \
	for step in $(SIGNOFF_STEPS); do \
		if [ ! -e $$step.pass ] && [ ! -e $$step.open ] && [ ! -e $$step.fail ]; then \
			target=$${step%@B}; revision=A; [ "$$target" = "$$step" ] || revision=B; \
			$(MAKE) --no-print-directory -C $(CURDIR) CHECK_REVISION=$$revision $$target > $$step.log 2>&1; status=$$?; \
			if grep -q '^SIGNOFF OPEN' $$step.log; then result=open; elif [ $$status = 0 ]; then result=pass; else result=fail; fi; \
			touch $$step.$$result; fi; \
		result=$$(ls $$step.pass $$step.open $$step.fail 2> /dev/null | sed 's/.*\.//'); echo "$$result $$step"; \
		[ "$$result" != fail ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; echo "every sign-off run and own check passed or is listed"

# CI
# Each step leaves NAME.pass or NAME.fail beside its log. A step whose
# prerequisite failed fails too, so nothing that can't run is skipped.
CI_DIR = build/ci

define ci_step
CI_STEPS += $(1)
$(CI_DIR)/$(1).done: $(addprefix $(CI_DIR)/,$(addsuffix .done,$(2)))
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/$(1).*; start=$$$$(date +%s); result=pass; \
	for step in $(2); do if [ -f $(CI_DIR)/$$$$step.fail ]; then echo "not run: $$$$step failed" >> $(CI_DIR)/$(1).log; result=fail; fi; done; \
	if [ $$$$result = pass ]; then $$(MAKE) --no-print-directory $(1) > $(CI_DIR)/$(1).log 2>&1 || result=fail; fi; \
	touch $(CI_DIR)/$(1).$$$$result $$@; echo "$$$$result $(1) ($$$$(( $$$$(date +%s) - start )) s)"
endef

ci_previous = $(if $(filter floorplan,$(1)),synth-$(2) $(ci_floorplan_needs_$(2)),$(ci_stage_before_$(1))-$(2))
ci_floorplan_needs_fec_staging = floorplan-fec_slice
ci_floorplan_needs_gavial_fec = $(addprefix abstract-,$(PARTITIONS))
ci_stage_before_place = floorplan
ci_stage_before_cts = place
ci_stage_before_groute = cts
ci_stage_before_route = groute
ci_stage_before_eco = route

CI_STEPS =
$(foreach level,$(LEVELS),$(eval $(call ci_step,bench-$(level))))
$(eval $(call ci_step,bench))
$(foreach level,$(LEVELS),$(eval $(call ci_step,synth-$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(CI_STAGES),$(eval $(call ci_step,$(stage)-$(level),$(call ci_previous,$(stage),$(level))))))
$(if $(CI_STAGE),$(foreach part,$(PARTITIONS),$(eval $(call ci_step,abstract-$(part),$(CI_STAGE)-$(part)))))
$(foreach level,$(LEVELS),$(eval $(call ci_step,equiv-$(level),$(CI_LAST)-$(level))))
$(foreach level,$(LEVELS),$(eval $(call ci_step,early-$(level),$(CI_LAST)-$(level))))
$(foreach level,$(LEVELS),$(eval $(call ci_step,check-$(level),$(CI_LAST)-$(level))))
$(foreach level,$(LEVELS),$(eval $(call ci_step,slack-$(level),$(CI_LAST)-$(level))))

ci:
	@rm -rf $(CI_DIR)
	@echo "CI flow: $(CI_STAGES) at every level"
	@$(MAKE) --no-print-directory -j3 $(addprefix $(CI_DIR)/,$(addsuffix .done,$(CI_STEPS)))
	@cd $(CI_DIR); for step in $$(ls | sed -n 's/\.fail$$//p'); do echo "--- $$step"; tail -15 $$step.log; \
	if grep -q "^$$step[[:space:]]" $(CURDIR)/signoff/pending; then mv $$step.fail $$step.listed; echo "listed in signoff/pending"; fi; done; \
	passed=$$(ls | grep -c '\.pass$$'); listed=$$(ls | grep -c '\.listed$$'); failed=$$(ls | grep -c '\.fail$$'); \
	echo "listed misses: $$listed"; echo "$$passed passed, $$failed failed" | tee summary.txt; [ $$failed -eq 0 ]

clean:
	rm -rf build/*

# CHECKS OF THE FINAL LAYOUT
# Every level's parasitics are extracted again from its final database. These
# targets check the files' dates themselves, and never ask for a new layout.
# CHECK_REVISION=B judges revision B, the top with the slice after both ECOs, in a
# folder of its own.
CHECK_REVISION ?= A
CHECKS_DIR ?= $(BUILD_ROOT)/checks$(if $(filter B,$(CHECK_REVISION)),-B)
check_layout = $(or $(layout_$(CHECK_REVISION)_$(1)),$(error CHECK_REVISION is A or B))
CHECK_MODES = func shift
CHECK_CORNERS = slow fast
CHECK_SDC_DIR ?= constraints
$(CHECKS_DIR)/%: THREADS = $(CHECK_THREADS)

$(CHECKS_DIR)/spef/%.spef: FORCE
	@test -f $(call check_layout,$*)/finish.odb || { echo "no $(call check_layout,$*)/finish.odb"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/logs
	@if [ ! $@ -nt $(call check_layout,$*)/finish.odb ] || [ ! $@ -nt scripts/extract_spef.tcl ]; then \
		echo "extraction of $*"; \
		LEVEL=$* BUILD=$(call check_layout,$*) SPEF=$@ THREADS=$(CHECK_THREADS) $(PNR_RUN) scripts/extract_spef.tcl \
			> $(CHECKS_DIR)/logs/spef_$*.log 2>&1 || { tail -20 $(CHECKS_DIR)/logs/spef_$*.log; rm -f $@; exit 1; }; fi

# Fillers and taps connect nothing. Left out, they spare the timer 3.4 million
# instances.
$(CHECKS_DIR)/netlist/%.v: FORCE
	@test -f $(call check_layout,$*)/finish.v || { echo "no $(call check_layout,$*)/finish.v"; exit 1; }
	@mkdir -p $(@D)
	@if [ ! $@ -nt $(call check_layout,$*)/finish.v ]; then \
		grep -vE '^ [A-Za-z0-9_]+ [^ ]+ \(\);$$' $(call check_layout,$*)/finish.v > $@ || { rm -f $@; exit 1; }; fi

FLAT_INPUTS = $(foreach level,$(LEVELS),$(CHECKS_DIR)/spef/$(level).spef $(CHECKS_DIR)/netlist/$(level).v)

# Every chain of the chip through the top's pins, on the final netlists of the
# revision's levels: each slice's chain 0 at the top's scan pins 0, 16, 32 and 48,
# the staging's at 64.
scan-chip: $(foreach level,$(LEVELS),$(CHECKS_DIR)/netlist/$(level).v)
	$(MAKE) --no-print-directory scan-gavial_fec SCAN_NETLIST=$(CHECKS_DIR)/netlist/gavial_fec.v \
		SCAN_PARTS="$(foreach part,$(PARTITIONS),$(CHECKS_DIR)/netlist/$(part).v)" \
		SCAN_CHAINS=$(call check_layout,gavial_fec)/scan_chains.txt SCAN_DIR=$(CHECKS_DIR)/scan \
		SCAN_PART_CHAINS="$(foreach pin,0 16 32 48,$(call check_layout,fec_slice)/scan_chains.txt@$(pin)) $(call check_layout,fec_staging)/scan_chains.txt@64"

# All four sessions run before the verdict, so that every figure is printed.
flat-timing: THREADS = $(CHECK_THREADS)
flat-timing: $(FLAT_INPUTS)
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		MODE=$$mode CORNER=$$corner SDC=$(CHECK_SDC_DIR)/gavial_fec.$$mode.sdc NETLISTS=$(CHECKS_DIR)/netlist \
		SPEFS=$(CHECKS_DIR)/spef REPORT=$(CHECKS_DIR)/flat_$${mode}_$$corner.rpt THREADS=$(CHECK_THREADS) \
		$(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS_DIR)/logs/flat_$${mode}_$$corner.log 2>&1 || failed=1; \
		grep -E '^(flat |  *-?[0-9.]+  (inside|port|crossing) )' $(CHECKS_DIR)/logs/flat_$${mode}_$$corner.log; \
	done; done; exit $$failed

# Each level's clocks at every corner, and the chip's with the partitions'
# own netlists. Only the chip is held to the port window and the clock slew.
clock-report: THREADS = $(CHECK_THREADS)
clock-report: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS_DIR)/clocks
	@failed=0; for level in $(LEVELS) chip; do for mode in $(CHECK_MODES); do for corner in slow typical fast; do \
		LEVEL=$$level CORNER=$$corner MODE=$$mode BUILD_ROOT=$(BUILD_ROOT) NETLISTS=$(CHECKS_DIR)/netlist SPEFS=$(CHECKS_DIR)/spef \
		REPORT=$(CHECKS_DIR)/clocks/$${level}_$${mode}_$$corner.rpt THREADS=$(CHECK_THREADS) $(PNR_RUN) scripts/report_clocks.tcl \
		> $(CHECKS_DIR)/logs/clocks_$${level}_$${mode}_$$corner.log 2>&1 || failed=1; \
		cat $(CHECKS_DIR)/clocks/$${level}_$${mode}_$$corner.rpt; grep '^clocks .*FAIL' $(CHECKS_DIR)/logs/clocks_$${level}_$${mode}_$$corner.log; \
	done; done; done; exit $$failed

# TOP IR DROP
# The top's whole grid from the chip grid's feed points through its M7, M6 and M5
# straps and the stacked cuts to the M1 and M2 rails. The top's cells and SRAM draw
# their current at their places (the sign-off's power per instance, with the SRAM's
# added macro power of the limits), and each partition its own run's power spread
# along its pins. The partitions' own runs judge the drop inside them. The sparse
# solver comes from SciPy, installed as .ci/run installs it.
SCIPY = scipy==1.17.1
IR_SOURCES ?= signoff/gavial_fec.sources.toml
IR_TOP_LIMIT = 2.0
# With CHECK_REVISION=B the power comes from revision B's runs.
signoff_run_A_fec_slice = fec_slice
signoff_run_B_fec_slice = fec_slice-eco
signoff_run_B_gavial_fec = gavial_fec-eco
signoff_report = $(SIGNOFF_DIR)/$(or $(signoff_run_$(CHECK_REVISION)_$(1)),$(1))

ir-top:
	$(PYTHON) -m pip install --quiet --disable-pip-version-check $(SCIPY)
	$(PYTHON) scripts/check_ir_top.py $(BUILD_ROOT)/gavial_fec/finish.def --sources $(IR_SOURCES) \
		$(foreach part,$(PARTITIONS),--partition $(part)=$(BUILD_ROOT)/$(part)/abstract/$(part).lef:$(call signoff_report,$(part))/report.json) \
		--top-report $(call signoff_report,gavial_fec)/report.json --instances $(call signoff_report,gavial_fec)/power/instances.tsv \
		--limits signoff/gavial_fec.limits.toml $(foreach vt,$(KIT_VTS),--lef $(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach sram,$(SRAMS),--lef $(KIT_DIR)/lef/$(sram).lef) --band-below u_staging \
		--rc $(KIT_DIR)/setRC.tcl --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --limit $(IR_TOP_LIMIT)

# SLVT SHARE
# Counted over every cell but fillers in the layout flow's cell report of each level.
VT_STAGE ?= finish
SLVT_LIMIT_PCT = 35
vt-share:
	$(PYTHON) scripts/check_vt_share.py --limit-pct $(SLVT_LIMIT_PCT) $(foreach level,$(LEVELS),$(BUILD_ROOT)/$(level)/reports/$(VT_STAGE).cells)

# TOP DROP TO THE PARTITIONS' PINS
# The chip grid's feed points, the top's M7 straps, the cuts onto the partitions' M6
# pins and the pins themselves, with each partition's current spread along its pins
# and the top's own current along the straps.
SIGNOFF_DIR ?= $(BUILD_ROOT)/signoff
ir-pins:
	$(PYTHON) scripts/check_ir_pins.py $(BUILD_ROOT)/gavial_fec/finish.def --sources signoff/gavial_fec.sources.toml \
		$(foreach part,$(PARTITIONS),--partition $(part)=$(BUILD_ROOT)/$(part)/abstract/$(part).lef:$(SIGNOFF_DIR)/$(part)/report.json) \
		--top-report $(SIGNOFF_DIR)/gavial_fec/report.json --limit $(IR_TOP_LIMIT) \
		--rc $(KIT_DIR)/setRC.tcl --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

# TOP FEED POINTS
# The chip grid is modelled as straps of each net every 20 um crossing the top's M7
# straps, one feed point at each crossing. The list is committed and is written
# again whenever the top's grid moves.
power-sources:
	$(PYTHON) scripts/power_sources.py $(BUILD_ROOT)/gavial_fec/finish.def signoff/gavial_fec.sources.toml

# TOP PLACEMENT
# The sign-off's legality check stops on the top's rows (see signoff/pending), so the
# layout tool's own legality check of the finished top stands in, with our own count
# of unplaced instances and the tap distance along each well. PLACEMENT_DB may also
# name a DEF.
PLACEMENT_DB ?= $(BUILD_ROOT)/gavial_fec/finish.odb
placement-top: THREADS = $(CHECK_THREADS)
placement-top:
	DB=$(PLACEMENT_DB) BLOCK_LEFS="$(foreach part,$(PARTITIONS),$(BUILD_ROOT)/$(part)/abstract/$(part).lef)" \
		$(PNR_RUN) scripts/check_placement.tcl

# IDLE POWER RATIO
# Standard-cell power of the idle bench run over that of the sustained run,
# from the RTL activity of the same window of core cycles in each, put on the
# registers, clock gates, SRAM outputs and ports of the final netlists. A
# failing bench still gives its activity. SIM_ACTIVITY_OPTIONS must have the
# simulator dump arrays, which hold half of the registers.
ACTIVITY_FROM = 3000
ACTIVITY_CYCLES = 2000
IDLE_RATIO_LIMIT_PCT = 15
# The limit stands at the slow corner (SS, 0.63 V, 100 C). The SRAMs have a
# typical view only, so their power in the reports is an estimate.
IDLE_CORNER = slow

# Revision B's activity comes from its own RTL copy (make rtl-eco_b).
activity_files = $(if $(filter B,$(CHECK_REVISION)),$(patsubst rtl/%,$(BUILD_ROOT)/rtl-eco_b/rtl/%,$(patsubst tb/%,$(BUILD_ROOT)/rtl-eco_b/tb/%,$(BENCH_FILES))),$(BENCH_FILES))

$(CHECKS_DIR)/activity/%.vcd: FORCE $(if $(filter B,$(CHECK_REVISION)),$(BUILD_ROOT)/rtl-eco_b/done)
	@mkdir -p $(@D)
	-$(SIM_RUN) $(SIM_ACTIVITY_OPTIONS) $(activity_files) scripts/activity_window.sv +test=$* \
		+activity_from=$(ACTIVITY_FROM) +activity_cycles=$(ACTIVITY_CYCLES) +activity_file=$@ > $(@D)/$*.log 2>&1
	@grep -q '^ACTIVITY to cycle' $(@D)/$*.log || { tail -20 $(@D)/$*.log; rm -f $@; exit 1; }
	@tail -1 $(@D)/$*.log

$(CHECKS_DIR)/activity/%.txt: $(CHECKS_DIR)/activity/%.vcd scripts/vcd_activity.py
	$(PYTHON) scripts/vcd_activity.py $< $@

$(CHECKS_DIR)/power/%.rpt: $(CHECKS_DIR)/activity/%.txt scripts/workload_power.tcl $(FLAT_INPUTS)
	@mkdir -p $(@D) $(CHECKS_DIR)/logs
	CORNER=$(IDLE_CORNER) NETLISTS=$(CHECKS_DIR)/netlist SPEFS=$(CHECKS_DIR)/spef SDC=constraints/gavial_fec.func.sdc \
		ACTIVITY=$< REPORT=$@ THREADS=$(CHECK_THREADS) $(PNR_RUN) scripts/workload_power.tcl \
		> $(CHECKS_DIR)/logs/power_$*.log 2>&1 || { tail -20 $(CHECKS_DIR)/logs/power_$*.log; rm -f $@; exit 1; }

idle-ratio: THREADS = $(CHECK_THREADS)
idle-ratio: $(CHECKS_DIR)/power/idle.rpt $(CHECKS_DIR)/power/sustained.rpt
	$(PYTHON) scripts/idle_ratio.py --corner $(IDLE_CORNER) --limit-pct $(IDLE_RATIO_LIMIT_PCT) $^

# REVISION B
# The slice's two ECOs on its frozen layout. The RTL of each is a copy of rtl/ and tb/
# under build/ with the patches of eco/ applied, (a) alone or (a) and then (b).
ECOS = eco_a eco_b
ECO_PATCHES_eco_a = eco/a.patch
ECO_PATCHES_eco_b = eco/a.patch eco/b.patch
eco_rtl = $(patsubst rtl/%,$(BUILD_ROOT)/rtl-$(1)/rtl/%,$(RTL_fec_slice))

$(BUILD_ROOT)/rtl-%/done: $$(ECO_PATCHES_$$*) $(ALL_RTL) $(INCLUDE_FILES) $(sort $(wildcard tb/*.sv))
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	for patch in $(ECO_PATCHES_$*); do patch -d $(@D) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(addprefix rtl-,$(ECOS)): rtl-%: $(BUILD_ROOT)/rtl-%/done
	@true

# Synthesis of RTL B, which the sign-off's equivalence check takes as its reference netlist
$(BUILD_ROOT)/fec_slice-%/synth/netlist.v: BUILD = $(BUILD_ROOT)/fec_slice-$*
$(foreach eco,$(ECOS),$(BUILD_ROOT)/fec_slice-$(eco)/synth/netlist.v): $(BUILD_ROOT)/fec_slice-%/synth/netlist.v: \
		$(BUILD_ROOT)/rtl-%/done constraints/fec_slice.func.sdc tools/synth.tcl tools/tools.mk
	@echo "synthesis of fec_slice, $*"
	@mkdir -p $(@D)
	LEVEL=fec_slice BUILD=$(BUILD) THREADS=$(THREADS) SYNTH_FILES="$(call eco_rtl,$*)" SYNTH_BLACKBOXES= \
		SYNTH_RESETS="$(RESETS_fec_slice)" $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cell_count.txt

# Each ECO starts from the finished slice before it: ECO (a) from revision A's (or
# ECO_START's), ECO (b) from ECO (a)'s.
ECO_START ?= $(BUILD_ROOT)/fec_slice
eco_before_eco_a = $(ECO_START)
eco_before_eco_b = $(BUILD_ROOT)/fec_slice-eco_a
ECO_FLOW = flow/scripts/revision_b.tcl $(FLOW_LIB) $(LAYOUT_HOOKS) constraints/fec_slice.func.sdc
$(BUILD_ROOT)/fec_slice-%: THREADS = $(THREADS_fec_slice)

$(foreach eco,$(ECOS),$(BUILD_ROOT)/fec_slice-$(eco)/finish.odb): $(BUILD_ROOT)/fec_slice-%/finish.odb: \
		$$(eco_before_$$*)/finish.odb flow/scripts/%.tcl $(ECO_FLOW)
	@echo "$* of fec_slice from $(eco_before_$*)"
	@mkdir -p $(@D)/logs
	cp $(eco_before_$*)/finish.odb $(@D)/start.odb
	cp $(eco_before_$*)/scan_chains.txt $(@D)/scan_chains.txt
	LEVEL=fec_slice BUILD=$(@D) THREADS=$(THREADS) $(PNR_RUN) flow/scripts/$*.tcl > $(@D)/logs/$*.log 2>&1 \
		|| { tail -20 $(@D)/logs/$*.log; exit 1; }
	@grep -E '^(revision B|eco_[ab]|timing finish)' $(@D)/logs/$*.log

$(foreach eco,$(ECOS),$(BUILD_ROOT)/fec_slice-$(eco)/finish.def $(BUILD_ROOT)/fec_slice-$(eco)/finish.v): \
		$(BUILD_ROOT)/fec_slice-%: $(BUILD_ROOT)/fec_slice-$$(firstword $$(subst /, ,$$*))/finish.odb
	@test -f $@ || { echo "the ECO wrote no $@"; exit 1; }

$(foreach eco,$(ECOS),$(BUILD_ROOT)/fec_slice-$(eco)/finish.gds): $(BUILD_ROOT)/fec_slice-%/finish.gds: \
		$(BUILD_ROOT)/fec_slice-%/finish.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py $(GDS_INPUTS) $< $@ > $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }

$(addprefix slice-,$(ECOS)): slice-%: $(BUILD_ROOT)/fec_slice-%/finish.gds
	@true

# Each ECO's routed netlist against its own RTL. The hints are those of RTL B's own
# synthesis, and fillers and taps of every flavour are left out of the netlist.
$(addprefix equiv-slice-,$(ECOS)): equiv-slice-%: $(BUILD_ROOT)/fec_slice-%/finish.v $(BUILD_ROOT)/fec_slice-%/synth/netlist.v
	@mkdir -p $(BUILD_ROOT)/fec_slice-$*/logs
	grep -vE '^ [A-Za-z0-9_]+ [^ ]+ \(\);$$' $< > $(BUILD_ROOT)/fec_slice-$*/equiv.v
	EQUIV_FILES="$(call eco_rtl,$*)" EQUIV_BLACKBOXES= EQUIV_CLOCKS="$(CLOCKS_fec_slice)" \
	EQUIV_STAGES=$(BUILD_ROOT)/fec_slice-$*/synth/stages EQUIV_WALL_S=$(EQUIV_WALL_S) THREADS=$(CHECK_THREADS) \
	$(EQUIV_RUN) fec_slice $(BUILD_ROOT)/fec_slice-$*/equiv.v $(BUILD_ROOT)/fec_slice-$*/equiv \
		> $(BUILD_ROOT)/fec_slice-$*/logs/equiv.log 2>&1 || { tail -20 $(BUILD_ROOT)/fec_slice-$*/logs/equiv.log; exit 1; }
	@tail -1 $(BUILD_ROOT)/fec_slice-$*/logs/equiv.log

# Scan shift of an ECO's netlist with its own chain list, fillers and taps left out
$(addprefix scan-slice-,$(ECOS)): scan-slice-%: $(BUILD_ROOT)/fec_slice-%/finish.v
	grep -vE '^ [A-Za-z0-9_]+ [^ ]+ \(\);$$' $< > $(BUILD_ROOT)/fec_slice-$*/scan.v
	$(MAKE) --no-print-directory scan-fec_slice SCAN_NETLIST=$(BUILD_ROOT)/fec_slice-$*/scan.v \
		SCAN_CHAINS=$(BUILD_ROOT)/fec_slice-$*/scan_chains.txt SCAN_DIR=$(BUILD_ROOT)/fec_slice-$*/scan

# Added and moved cells of both ECOs together against 1% of revision A's routed cells,
# and every newly clocked flop on an existing clock leaf and scan chain
ECO_CELL_LIMIT_PCT = 1
$(addprefix eco-cells-,$(ECOS)): eco-cells-%: $(BUILD_ROOT)/fec_slice-%/finish.def
	$(PYTHON) scripts/check_eco_cells.py --limit-pct $(ECO_CELL_LIMIT_PCT) --chains $(ECO_START)/scan_chains.txt \
		$(ECO_START)/finish.def $<

# Revision B's sign-off: the slice after both ECOs, then the top around it, each whole
# into build/signoff like revision A's levels (the top's levels check reads the slice's
# run there). With SIGNOFF_ECO_CHECKS a partial run writes to a folder of its own. Both
# configurations take the ECOs' directed runs from the bench tree of make eco-bench.
SIGNOFF_ECO_CHECKS ?=
signoff_eco_only = $(if $(SIGNOFF_ECO_CHECKS),--only $(SIGNOFF_ECO_CHECKS) --out $(BUILD_ROOT)/signoff_$(1)_partial)
ECO_SIGNOFF_BENCH = $(BUILD_ROOT)/eco_bench/eco_b/tree/done

signoff-slice-eco: $(BUILD_ROOT)/fec_slice-eco_b/finish.gds $(BUILD_ROOT)/fec_slice-eco_b/synth/netlist.v
	$(MAKE) --no-print-directory ECO_RTL=eco_b $(ECO_SIGNOFF_BENCH)
	signoff run signoff/fec_slice-eco.toml -D start=$(ECO_START) $(call signoff_eco_only,slice_eco) \
		-j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-eco: $$(HANDOFF_LAYOUTS)/B/gavial_fec/finish.gds $$(HANDOFF_LAYOUTS)/B/fec_slice/abstract/done \
		$(BUILD_ROOT)/rtl-eco_b/done
	$(MAKE) --no-print-directory ECO_RTL=eco_b $(ECO_SIGNOFF_BENCH)
	signoff run signoff/gavial_fec-eco.toml $(call signoff_eco_only,top_eco) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# HAND-OFF VIEWS
# The delivered views of every level of revision A, and of revision B's slice and
# top once ECO (b) has finished. The views are built in a tree of links to each
# revision's final layouts, so these rules read the layouts by date and never ask
# for a new one. Revision B's top is revision A's layout with the new slice in it.
HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
HANDOFF_LAYOUTS ?= $(BUILD_ROOT)/handoff_layouts
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_REVISIONS ?= A $(if $(wildcard $(BUILD_ROOT)/fec_slice-eco_b/finish.odb),B)
$(HANDOFF_DIR)/% $(HANDOFF_LAYOUTS)/%: THREADS = $(CHECK_THREADS)

handoff_levels_A = $(LEVELS)
handoff_levels_B = fec_slice gavial_fec
layout_A_fec_slice = $(BUILD_ROOT)/fec_slice
layout_A_fec_staging = $(BUILD_ROOT)/fec_staging
layout_A_gavial_fec = $(BUILD_ROOT)/gavial_fec
layout_B_fec_slice = $(BUILD_ROOT)/fec_slice-eco_b
layout_B_fec_staging = $(BUILD_ROOT)/fec_staging
layout_B_gavial_fec = $(BUILD_ROOT)/gavial_fec
handoff_links_B_gavial_fec = finish.odb finish.def finish.v

handoff_views = $(1).lef $(1).v.gz $(1).gds.gz $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef.gz) \
	$(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)
handoff_files = $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(handoff_levels_$(revision)), \
	$(addprefix $(HANDOFF_DIR)/$(revision)/$(level)/,$(call handoff_views,$(level)))))

# LINKS TO THE LAYOUTS
define handoff_link
$(HANDOFF_LAYOUTS)/$(1)/$(2)/$(3):
	@test -f $(layout_$(1)_$(2))/$(3) || { echo "no $(layout_$(1)_$(2))/$(3)"; exit 1; }
	@mkdir -p $$(@D)
	ln -sfn $(abspath $(layout_$(1)_$(2)))/$(3) $$@
endef
$(foreach revision,A B,$(foreach level,$(LEVELS),$(foreach file,$(or $(handoff_links_$(revision)_$(level)),finish.odb finish.def finish.v finish.gds), \
	$(eval $(call handoff_link,$(revision),$(level),$(file))))))

# Revision B's top is streamed out again around the new slice. Its sign-off reads that
# GDS, and the hand-off compresses it.
handoff_b = $(HANDOFF_LAYOUTS)/B
$(handoff_b)/gavial_fec/finish.gds: $(handoff_b)/gavial_fec/finish.def scripts/merge_gds.py \
		$(foreach part,$(PARTITIONS),$(handoff_b)/$(part)/finish.gds $(handoff_b)/$(part)/abstract/done)
	@mkdir -p $(@D)/logs
	$(PYTHON) scripts/merge_gds.py $(GDS_INPUTS) \
		$(foreach part,$(PARTITIONS),--lef $(handoff_b)/$(part)/abstract/$(part).lef --gds $(handoff_b)/$(part)/finish.gds) \
		$< $@ > $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }

# VIEWS OF ONE LEVEL
# The LEF and Liberty views come from the abstract step on the final database, each
# corner in a session of its own. The top's views take its partitions' views of the
# same revision. The kit's extraction rules hold one process corner, so the SPEF of
# every corner is the same extraction, and its files are links to one.
define handoff_level
handoff_blocks_$(1)_$(2) = $(if $(filter gavial_fec,$(2)),$(foreach part,$(PARTITIONS),$(HANDOFF_LAYOUTS)/$(1)/$(part)/abstract/done))

$(HANDOFF_LAYOUTS)/$(1)/$(2)/abstract/done: $(HANDOFF_LAYOUTS)/$(1)/$(2)/finish.odb flow/scripts/abstract.tcl $(FLOW_LIB) \
		$(sort $(wildcard flow/$(2)/*)) constraints/$(2).func.sdc $$(handoff_blocks_$(1)_$(2))
	@echo "abstract views of $(2), revision $(1)"
	@mkdir -p $$(@D) $(HANDOFF_LAYOUTS)/$(1)/$(2)/logs
	LEVEL=$(2) BUILD=$(HANDOFF_LAYOUTS)/$(1)/$(2) THREADS=$$(THREADS) ABSTRACT_STAGE=finish $$(PNR_RUN) flow/scripts/abstract.tcl \
		> $(HANDOFF_LAYOUTS)/$(1)/$(2)/logs/abstract.log 2>&1 || { tail -20 $(HANDOFF_LAYOUTS)/$(1)/$(2)/logs/abstract.log; exit 1; }
	touch $$@

$(HANDOFF_LAYOUTS)/$(1)/$(2)/finish.spef.gz: $(HANDOFF_LAYOUTS)/$(1)/$(2)/finish.odb scripts/extract_spef.tcl
	@echo "extraction of $(2), revision $(1)"
	@mkdir -p $(HANDOFF_LAYOUTS)/$(1)/$(2)/logs
	LEVEL=$(2) BUILD=$(HANDOFF_LAYOUTS)/$(1)/$(2) SPEF=$$(basename $$@) THREADS=$$(THREADS) $$(PNR_RUN) scripts/extract_spef.tcl \
		> $(HANDOFF_LAYOUTS)/$(1)/$(2)/logs/spef.log 2>&1 || { tail -20 $(HANDOFF_LAYOUTS)/$(1)/$(2)/logs/spef.log; exit 1; }
	gzip -n -f $$(basename $$@)

$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds.gz: $(HANDOFF_LAYOUTS)/$(1)/$(2)/finish.gds
	@mkdir -p $$(@D)
	gzip -n -c $$< > $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).v.gz: $(HANDOFF_LAYOUTS)/$(1)/$(2)/finish.v
	@mkdir -p $$(@D)
	gzip -n -c $$< > $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.spef.gz: $(HANDOFF_LAYOUTS)/$(1)/$(2)/finish.spef.gz
	@mkdir -p $$(@D)
	ln -f $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef: $(HANDOFF_LAYOUTS)/$(1)/$(2)/abstract/done
	@mkdir -p $$(@D)
	cp $(HANDOFF_LAYOUTS)/$(1)/$(2)/abstract/$(2).lef $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.lib: $(HANDOFF_LAYOUTS)/$(1)/$(2)/abstract/done
	@mkdir -p $$(@D)
	cp $(HANDOFF_LAYOUTS)/$(1)/$(2)/abstract/$(2)_$$*.lib $$@

# Each mode's SDC is written with the port budgets as numbers, then read back alone
# in a new session, which must find the working SDC's slacks.
$(HANDOFF_DIR)/$(1)/$(2)/$(2).%.sdc: $(HANDOFF_LAYOUTS)/$(1)/$(2)/finish.odb $(HANDOFF_LAYOUTS)/$(1)/$(2)/finish.spef.gz \
		constraints/$(2).%.sdc scripts/handoff_sdc.tcl $$(handoff_blocks_$(1)_$(2))
	@echo "$$* SDC of $(2), revision $(1)"
	@mkdir -p $$(@D) $(HANDOFF_LAYOUTS)/$(1)/$(2)/logs
	for step in write check; do \
		STEP=$$$$step LEVEL=$(2) BUILD=$(HANDOFF_LAYOUTS)/$(1)/$(2) MODE=$$* OUT=$$@ SLACKS=$(HANDOFF_LAYOUTS)/$(1)/$(2)/$$*.slacks \
		THREADS=$$(THREADS) $$(PNR_RUN) scripts/handoff_sdc.tcl > $(HANDOFF_LAYOUTS)/$(1)/$(2)/logs/sdc_$$*_$$$$step.log 2>&1 \
		|| { tail -20 $(HANDOFF_LAYOUTS)/$(1)/$(2)/logs/sdc_$$*_$$$$step.log; exit 1; }; done
	@grep '^handoff: ' $(HANDOFF_LAYOUTS)/$(1)/$(2)/logs/sdc_$$*_check.log | tail -1
endef
$(foreach revision,A B,$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))

handoff: $(handoff_files)
	@$(if $(filter B,$(HANDOFF_REVISIONS)),true,echo "revision B: no $(BUILD_ROOT)/fec_slice-eco_b/finish.odb, so revision A only")
	@for revision in $(HANDOFF_REVISIONS); do (cd $(HANDOFF_DIR)/$$revision && sha256sum */* > SHA256SUMS); done
	@cd $(HANDOFF_DIR) && ls -l $(patsubst $(HANDOFF_DIR)/%,%,$(handoff_files)) | awk '{printf "%12d  %s\n", $$5, $$9}'
