# Shuffle engine builds and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

.PHONY: all synth lint bench mutants early prove signoff ci check-designs check-placed test-checks FORCE

all: synth

include tools/tools.mk

SIGNOFF ?= signoff
LEVELS := compute_tile stream_unit shuffle_engine
PARTITIONS := compute_tile stream_unit

# Kit views at the slow corner
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIBERTY := $(PLATFORM_DIR)/lib/NLDM
SYNTH_VT ?= LVT RVT
CELL_LIBERTY := $(foreach vt,$(SYNTH_VT), \
	$(KIT_LIBERTY)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIBERTY)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(KIT_LIBERTY)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(KIT_LIBERTY)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBERTY := $(KIT_LIBERTY)/fakeram_256x128.lib $(KIT_LIBERTY)/fakeram7_64x256.lib

# The macros' views go last, because the first file sets the time unit (ps) and the fakerams are in ns.
SYNTH_LIBERTY := $(CELL_LIBERTY) $(MACRO_LIBERTY)

MACRO_MODELS := tb/macros/fakeram_256x128.sv tb/macros/fakeram7_64x256.sv

# Sources, netlists and constraints by level
SYNTH_DIR := build/synth

$(foreach level,$(LEVELS),$(eval RTL_$(level) := $(shell python3 scripts/designs.py files designs/$(level).json)))
$(foreach level,$(LEVELS),$(eval NETLIST_$(level) := $(SYNTH_DIR)/$(level)/$(level).v))
$(foreach level,$(LEVELS),$(eval SDC_$(level)_func := constraints/$(level)_func.sdc))
$(foreach level,$(LEVELS),$(eval SDC_$(level)_shift := constraints/$(level)_shift.sdc))

BLACKBOXES_shuffle_engine := $(PARTITIONS)
RESETS_compute_tile := rst_n
RESETS_stream_unit := rst_n
RESETS_shuffle_engine := core_rst_n cfg_rst_n

# The flow may point these at its latest netlist of a level
$(foreach level,$(LEVELS),$(eval LAST_NETLIST_$(level) ?= $(NETLIST_$(level))))

# Synthesis
define synthesis_rules
$(SYNTH_DIR)/$(1)/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@scripts/stamp $$@ '$(SYNTHESIS_VERSION) $(SYNTH_LIBERTY) $(BLACKBOXES_$(1))' \
		$(RTL_$(1)) $(SDC_$(1)_func) /opt/signoff/sdc.tcl tools/synth.tcl tools/synth_summary.py

$(NETLIST_$(1)): $(SYNTH_DIR)/$(1)/inputs.sha256
	rm -rf $$(@D)/stages $$(@D)/run.json
	$(call synthesize,$(1),$$(@D),$(SDC_$(1)_func),$(RTL_$(1)),$(BLACKBOXES_$(1)),$(SYNTH_LIBERTY)) \
		> $$(@D)/synth.log 2>&1 || { tail -n 30 $$(@D)/synth.log; exit 1; }
	$(call summarize_synthesis,$(1),$$(@D)/synth.log) > $$(@D)/summary.csv

.PHONY: synth-$(1)
synth-$(1): $(NETLIST_$(1))
	python3 scripts/check_synthesis.py $(SYNTH_DIR)/$(1)/summary.csv
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

synth: $(foreach level,$(LEVELS),$(NETLIST_$(level)))
	python3 scripts/check_synthesis.py $(foreach level,$(LEVELS),$(SYNTH_DIR)/$(level)/summary.csv)

FORCE:

# RTL checks
lint: check-designs
	$(call lint_rtl,shuffle_engine,$(RTL_shuffle_engine),$(MACRO_MODELS) tests/fixtures/clock_gate_cell.sv)

check-designs:
	python3 scripts/designs.py check designs/shuffle_engine.json $(foreach part,$(PARTITIONS),designs/$(part).json)

# Bench and mutants through sign-off
# A pending row turns a failure into an open item with exit 0, so each target reads the report too.
bench:
	$(SIGNOFF) run signoff/shuffle_engine.toml --only lock,design,bench -j $(TOOL_THREADS) --out build/signoff-bench
	python3 scripts/require_pass.py build/signoff-bench/report.json lock design bench

mutants:
	$(SIGNOFF) run signoff/shuffle_engine.toml --only lock,design,bench,coverage,mutants -j $(TOOL_THREADS) \
		--out build/signoff-mutants
	python3 scripts/require_pass.py build/signoff-mutants/report.json lock design bench coverage mutants

# Constraints on the synthesized netlists
early: $(addprefix early-,$(LEVELS))

# A partition view that lacks a corner stops the top's run, so the top reads the views only once
# all of them are written, and takes the partitions by their RTL ports before that.
PARTITION_VIEWS := $(foreach part,$(PARTITIONS),$(foreach corner,slow typical fast,build/$(part)/$(part)_$(corner).lib))
EARLY_VIEWS_shuffle_engine := $(if $(filter-out $(wildcard $(PARTITION_VIEWS)),$(PARTITION_VIEWS)),-D views=build/views-unwritten)

# Each level is judged on the DEF that its placement wrote.
early-%: build/%/3_place.odb
	$(SIGNOFF) run signoff/$*.toml --early build/$*/3_place.def $(EARLY_VIEWS_$*) -j $(TOOL_THREADS) \
		--out build/signoff-early/$*
	python3 scripts/require_pass.py build/signoff-early/$*/report.json lock sdc constrained exceptions

# Equivalence of each level's last netlist with its RTL
prove: $(addprefix prove-,$(LEVELS))

prove-%: $$(NETLIST_$$*)
	$(call prove_netlist,$*,$(SYNTH_DIR)/$*,$(RTL_$*),$(BLACKBOXES_$*),$(SYNTH_LIBERTY),$(RESETS_$*),$(LAST_NETLIST_$*))

# Whole sign-off, partitions before the top
signoff: $(addprefix signoff-,$(LEVELS))

signoff-shuffle_engine: $(addprefix signoff-,$(PARTITIONS))

signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(TOOL_THREADS) --out build/signoff-$*

# Placed slack and electrical limits, against the pending list
check-placed: $(foreach level,$(LEVELS),build/$(level)/3_place.odb)
	python3 scripts/check_placed.py $(foreach level,$(LEVELS),$(level)=build/$(level)/3_place.rpt)

# The project's own checks must fail on these inputs
test-checks:
	! python3 scripts/check_placed.py compute_tile=tests/cases/placed/negative_slack.rpt 2> $(SYNTH_DIR)/test-checks.err
	grep -q "signoff/pending has no placed_setup_compute_tile" $(SYNTH_DIR)/test-checks.err
	! python3 scripts/check_synthesis.py tests/cases/synthesis/slvt_over.csv 2> $(SYNTH_DIR)/test-checks.err
	grep -q "compute_tile: SLVT is 30.0% of cells" $(SYNTH_DIR)/test-checks.err
	! python3 scripts/check_synthesis.py tests/cases/synthesis/unread_figure.csv 2> $(SYNTH_DIR)/test-checks.err
	grep -q "no slvt_pct" $(SYNTH_DIR)/test-checks.err
	! python3 tools/synth_summary.py compute_tile tests/cases/synthesis/uneven_table.log 2> $(SYNTH_DIR)/test-checks.err
	grep -q "do not add up" $(SYNTH_DIR)/test-checks.err
	! python3 scripts/designs.py check tests/cases/designs/top_without_hub.json 2> $(SYNTH_DIR)/test-checks.err
	grep -q "exchange_hub.sv is not among the files" $(SYNTH_DIR)/test-checks.err
	! python3 scripts/require_pass.py tests/cases/reports/bench_open.json lock design bench 2> $(SYNTH_DIR)/test-checks.err
	grep -q "bench is open" $(SYNTH_DIR)/test-checks.err

# Continuous integration, one step after another
CI_STEPS ?= designs=check-designs own-checks=test-checks bench=bench mutants=mutants synthesis=synth early=early \
	layout=layout placed=check-placed floorplan=check-floorplan floorplan-test=test-check-floorplan equivalence=prove

ci:
	scripts/run_steps $(CI_STEPS)

-include flow/flow.mk
