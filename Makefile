# Shuffle engine builds and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

.PHONY: all synth lint bench mutants early prove signoff handoff ci ci-layout check-designs check-placed check-routed test-checks FORCE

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

# The layout also uses SLVT cells, so proofs read every flavour.
PROOF_LIBERTY := $(foreach vt,LVT RVT SLVT, \
	$(KIT_LIBERTY)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIBERTY)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(KIT_LIBERTY)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(KIT_LIBERTY)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) $(MACRO_LIBERTY)

MACRO_MODELS := tb/macros/fakeram_256x128.sv tb/macros/fakeram7_64x256.sv

# Sources, netlists and constraints by level
SYNTH_DIR := build/synth

$(foreach level,$(LEVELS),$(eval RTL_$(level) := $(shell python3 scripts/designs.py files designs/$(level).json)))
$(foreach level,$(LEVELS),$(eval NETLIST_$(level) := $(SYNTH_DIR)/$(level)/$(level).v))
$(foreach level,$(LEVELS),$(eval SDC_$(level)_func := constraints/$(level)_func.sdc))
# The functional constraints with the exceptions that they read from a file of their own
$(foreach level,$(LEVELS),$(eval SDC_FILES_$(level)_func := $(SDC_$(level)_func) \
	$(wildcard constraints/$(level)_multicycle.sdc)))
$(foreach level,$(LEVELS),$(eval SDC_$(level)_shift := constraints/$(level)_shift.sdc))

BLACKBOXES_shuffle_engine := $(PARTITIONS)
RESETS_compute_tile := rst_n
RESETS_stream_unit := rst_n
RESETS_shuffle_engine := core_rst_n cfg_rst_n

# The last netlist of a level's flow: the routed one where the level is routed
last_netlist = $(if $(filter $(1),$(ROUTED_LEVELS)),build/$(1)/final.v,$(NETLIST_$(1)))

# Synthesis
define synthesis_rules
$(SYNTH_DIR)/$(1)/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@scripts/stamp $$@ '$(SYNTHESIS_VERSION) $(SYNTH_LIBERTY) $(BLACKBOXES_$(1))' \
		$(RTL_$(1)) $(SDC_FILES_$(1)_func) /opt/signoff/sdc.tcl tools/synth.tcl tools/synth_summary.py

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

prove-%: $$(NETLIST_$$*) $$(call last_netlist,$$*)
	$(call prove_netlist,$*,$(SYNTH_DIR)/$*,$(RTL_$*),$(BLACKBOXES_$*),$(PROOF_LIBERTY),$(RESETS_$*),$(call last_netlist,$*))

# Whole sign-off, partitions before the top, then the project's own checks across the hierarchy
# on the sign-off command's netlists and parasitics. RECORD=1 renews runs/signoff.csv.
# RELEASE=1 judges every level at the release bars, where no item may stand open, against the
# figures recorded there, so the two are not given together.
signoff: $(addprefix signoff-,$(LEVELS))
	$(MAKE) --no-print-directory check-hierarchy FINAL_FROM=signoff
	$(MAKE) --no-print-directory check-scan check-exchange check-xprop check-four-state \
		check-floorplan check-placed check-routed check-mutant-proofs

# The top's sign-off reads the partitions' views of every corner, the typical one too, which the
# top's layout does not need.
signoff-shuffle_engine: $(addprefix signoff-,$(PARTITIONS)) views

# Each level is judged on its routed layout and its GDS. The top's GDS has a rule of its own, after
# its routing, so it is named here. The top's levels check reads the partitions' reports.
signoff-%: build/%/final.odb build/%/final.gds
	$(SIGNOFF) run signoff/$*.toml -j $(TOOL_THREADS) --out build/signoff-$* $(if $(RECORD),--record) \
		$(if $(RELEASE),--release)

include scripts/handoff.mk

# Placed slack and electrical limits, against the pending list
check-placed: $(foreach level,$(LEVELS),build/$(level)/3_place.odb)
	python3 scripts/check_placed.py $(foreach level,$(LEVELS),$(level)=build/$(level)/3_place.rpt)

# Routed slack, router faults and electrical limits, against the pending list
check-routed: $$(foreach level,$$(ROUTED_LEVELS),build/$$(level)/final.odb)
	python3 scripts/check_routed.py $(foreach level,$(ROUTED_LEVELS),$(level)=build/$(level)/$(call last_stage,$(level)).rpt)

# Own checks
OWN_DIR := build/own_checks
OWN_TIMEOUT := 600
NETLIST_DIR := $(OWN_DIR)/netlists
CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
PARTITION_LEFS := $(foreach part,$(PARTITIONS),build/$(part)/$(part).lef)
NETLIST_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef) $(PARTITION_LEFS)

.PHONY: check-xprop check-four-state check-scan check-exchange

# Reset from an unknown start, with the resets released together or 5 cycles apart
XPROP_DIR := $(OWN_DIR)/xprop
XPROP_RELEASES := together core_first cfg_first
XPROP_BENCH := $(MACRO_MODELS) tb/macros/ICGx1_ASAP7_75t_R.sv tb/xprop_tb.sv

# $(call run_xprop,SOURCES,PLUSARGS,LOG)
run_xprop = timeout $(OWN_TIMEOUT) $(call simulate_four_state,xprop_tb,1,$(1) $(XPROP_BENCH),$(2)) > $(3) 2>&1

check-xprop:
	@mkdir -p $(XPROP_DIR)
	@faults=0; \
	for release in $(XPROP_RELEASES); do \
		for ready in "" +ready_low; do \
			log=$(XPROP_DIR)/$$release$$ready.log; \
			if $(call run_xprop,$(RTL_shuffle_engine),+release=$$release $$ready,$$log); then \
				grep -h '^xprop .*: pass' $$log || { echo "xprop $$release: no verdict in $$log" >&2; faults=1; }; \
			else \
				grep -h '^xprop' $$log >&2 || tail -n 5 $$log >&2; \
				faults=1; \
			fi; \
		done; \
	done; \
	exit $$faults

# The bench in four states, every register starting unknown
FOUR_STATE_DIR := $(OWN_DIR)/four_state
BENCH_FILES := $(shell python3 scripts/designs.py files --bench designs/shuffle_engine.json)
BENCH_RUNS := $(shell python3 scripts/designs.py runs designs/shuffle_engine.json)
FOUR_STATE_SOURCES := $(RTL_shuffle_engine) $(MACRO_MODELS) tb/macros/ICGx1_ASAP7_75t_R.sv

# $(call run_four_state,BENCH_FILES,PLUSARGS,LOG)
run_four_state = timeout $(OWN_TIMEOUT) $(call simulate_four_state,shuffle_engine_tb,1,$(FOUR_STATE_SOURCES) $(1),$(2)) > $(3) 2>&1

check-four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@faults=0; \
	for run in $(BENCH_RUNS); do \
		log=$(FOUR_STATE_DIR)/$${run#+test=}.log; \
		if $(call run_four_state,$(BENCH_FILES),$$run,$$log) && grep -q '^BENCH PASS' $$log; then \
			echo "four-state $$run: pass"; \
		else \
			echo "four-state $$run: $$(grep -h -m 1 '^BENCH FAIL' $$log || tail -n 1 $$log)" >&2; \
			faults=1; \
		fi; \
	done; \
	exit $$faults

# Netlists of the placed levels, for the exchange check
.PRECIOUS: $(NETLIST_DIR)/%.v
$(NETLIST_DIR)/%.v: build/%/3_place.odb scripts/scan_netlist.tcl
	@mkdir -p $(@D)
	PLACED_DB=$< NETLIST=$@ $(call run_layout,scripts/scan_netlist.tcl,$(NETLIST_DIR)/$*.log)

# Scan shift through every chain of each level's final routed netlist. At the top the partitions'
# final netlists are in place, and each chain is held to the order that the scan stitch stage of
# every level it passes wrote in its placement log.
SCAN_DIR := $(OWN_DIR)/scan
SCAN_PORTS_compute_tile := 2
SCAN_PORTS_stream_unit := 2
SCAN_PORTS_shuffle_engine := 12
SCAN_CHAINS_compute_tile := 0 1
SCAN_CHAINS_stream_unit := 0 1
SCAN_CHAINS_shuffle_engine := 0 1 2 3 4 5 6 7 8 9 10 11
SCAN_PARTITIONS_shuffle_engine := $(foreach part,$(PARTITIONS),build/$(part)/final.v)
SCAN_STITCH_LOGS := $(foreach level,$(LEVELS),$(level)=build/$(level)/3_place.log)

# The bench's clock gate model comes after the kit's models and replaces the kit's.
SCAN_MODELS := $(CELL_MODELS) tb/macros/ICGx1_ASAP7_75t_R.sv $(MACRO_MODELS)

# $(call scan_shift,NETLIST,TOP,CHAINS,PARTITION_NETLISTS,OUT)
scan_shift = { mkdir -p $(dir $(5)) \
	&& cycles=$$(python3 scripts/scan_chains.py prepare $(1) --top $(2) --chains $(3) $(if $(4),--partitions $(4)) \
		--stitch-logs $(SCAN_STITCH_LOGS) --lef $(NETLIST_LEFS) --out $(5).sim.v --trace $(5).chains.json) \
	&& status=0 \
	&& { timeout $(OWN_TIMEOUT) $(call simulate_netlist,scan_shift_tb,1,$(SCAN_MODELS) $(5).sim.v tb/scan_shift_tb.sv, \
		-D SCAN_TOP=$(2) -D SCAN_CHAINS=$(SCAN_PORTS_$(2)) +cycles=$$cycles) > $(5).sim.log 2>&1 || status=$$?; } \
	&& python3 scripts/scan_chains.py judge $(5).chains.json $(5).sim.log --status $$status; }

check-scan: $(addprefix scan-,$(LEVELS))

scan-%: build/%/final.v $$(SCAN_PARTITIONS_$$*) $(PARTITION_LEFS) FORCE
	@$(call scan_shift,$<,$*,$(SCAN_CHAINS_$*),$(SCAN_PARTITIONS_$*),$(SCAN_DIR)/$*)

# The scan bad inputs in test-checks start from the routed netlists.
test-checks: $(foreach level,$(LEVELS),build/$(level)/final.v)

# Exchange latency of the 16 tile pairs
check-exchange: $(NETLIST_DIR)/compute_tile.v $(NETLIST_DIR)/shuffle_engine.v $(PARTITION_LEFS)
	python3 scripts/exchange_latency.py $(NETLIST_DIR)/compute_tile.v $(NETLIST_DIR)/shuffle_engine.v \
		--lef $(NETLIST_LEFS)

# The project's own checks must fail on these inputs
test-checks: $(NETLIST_DIR)/compute_tile.v $(NETLIST_DIR)/shuffle_engine.v $(PARTITION_LEFS)
	! python3 scripts/check_placed.py --pending /dev/null compute_tile=tests/cases/placed/negative_slack.rpt 2> $(SYNTH_DIR)/test-checks.err
	grep -q "signoff/pending has no placed_setup_compute_tile" $(SYNTH_DIR)/test-checks.err
	! python3 scripts/check_routed.py --pending /dev/null compute_tile=tests/cases/routed/router_faults.rpt 2> $(SYNTH_DIR)/test-checks.err
	grep -q "3 router violations, and signoff/pending has no routed_drc_compute_tile" $(SYNTH_DIR)/test-checks.err
	grep -q "hold WNS at FF -16.5 ps, and signoff/pending has no routed_hold_compute_tile" $(SYNTH_DIR)/test-checks.err
	! python3 scripts/proof_netlist.py tests/cases/proof_netlist/no_scan_out.v $(SYNTH_DIR)/no_scan_out.v compute_tile \
		2> $(SYNTH_DIR)/test-checks.err
	grep -q "compute_tile has no scan_out port" $(SYNTH_DIR)/test-checks.err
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
	rm -rf $(OWN_DIR)/tests && mkdir -p $(OWN_DIR)/tests && cp -r rtl $(OWN_DIR)/tests/
	patch -s -d $(OWN_DIR)/tests -p1 < tests/cases/check_xprop/bresp_without_reset.patch
	! $(call run_xprop,$(addprefix $(OWN_DIR)/tests/,$(RTL_shuffle_engine)),+release=together,$(OWN_DIR)/tests/xprop.log)
	grep -q "xprop together: s_axil_bresp is unknown" $(OWN_DIR)/tests/xprop.log
	mkdir -p $(OWN_DIR)/tests/tb && cp $(BENCH_FILES) $(OWN_DIR)/tests/tb/
	patch -s -d $(OWN_DIR)/tests -p1 < tests/cases/check_four_state/reset_from_time_zero.patch
	! $(call run_four_state,$(addprefix $(OWN_DIR)/tests/,$(BENCH_FILES)),+test=registers,$(OWN_DIR)/tests/four_state.log)
	grep -q "BENCH FAIL port rule: s_axis_tready is not low in core reset" $(OWN_DIR)/tests/four_state.log
	python3 tests/cases/check_scan/cut_connection.py build/compute_tile/final.v $(OWN_DIR)/tests/cut_connection.v
	! $(call scan_shift,$(OWN_DIR)/tests/cut_connection.v,compute_tile,0 1,,$(OWN_DIR)/tests/cut_connection) \
		2> $(OWN_DIR)/tests/scan.err
	grep -q "chain [01]: breaks after" $(OWN_DIR)/tests/scan.err
	grep -q "does not repeat scan_in" $(OWN_DIR)/tests/scan.err
	python3 tests/cases/check_scan/swapped_inputs.py build/compute_tile/final.v $(OWN_DIR)/tests/swapped_inputs.v \
		compute_tile $(NETLIST_LEFS)
	! $(call scan_shift,$(OWN_DIR)/tests/swapped_inputs.v,compute_tile,0 1,,$(OWN_DIR)/tests/swapped_inputs) \
		2> $(OWN_DIR)/tests/scan.err
	grep -q "100 scan flops are on no chain" $(OWN_DIR)/tests/scan.err
	grep -q "chain 0: [0-9]* flops of compute_tile in its netlist, where the stitch stage wrote" $(OWN_DIR)/tests/scan.err
	! python3 scripts/scan_chains.py prepare build/compute_tile/final.v --top compute_tile --chains 0 1 \
		--stitch-logs compute_tile=tests/cases/check_scan/unread_stitch.txt --lef $(NETLIST_LEFS) \
		--out $(OWN_DIR)/tests/unread_stitch.sim.v --trace $(OWN_DIR)/tests/unread_stitch.chains.json 2> $(OWN_DIR)/tests/scan.err
	grep -q "unread_stitch.txt:1: cannot read 'Scan chain" $(OWN_DIR)/tests/scan.err
	python3 scripts/scan_chains.py prepare build/shuffle_engine/final.v --top shuffle_engine \
		--chains $(SCAN_CHAINS_shuffle_engine) --partitions $(SCAN_PARTITIONS_shuffle_engine) \
		--stitch-logs $(SCAN_STITCH_LOGS) stream_unit=tests/cases/check_scan/short_stitch.txt --lef $(NETLIST_LEFS) \
		--out $(OWN_DIR)/tests/short_stitch.sim.v --trace $(OWN_DIR)/tests/short_stitch.chains.json > /dev/null
	! python3 scripts/scan_chains.py judge $(OWN_DIR)/tests/short_stitch.chains.json /dev/null 2> $(OWN_DIR)/tests/scan.err
	grep -q "chain 9: u_stream (stream_unit chain 1) has [0-9]* flops and 0 lockup latches in its netlist, where the stitch stage wrote 1 and 0" \
		$(OWN_DIR)/tests/scan.err
	python3 tests/cases/check_scan/cut_partition_chain.py build/stream_unit/final.v $(OWN_DIR)/tests/cut_stream_unit.v \
		stream_unit 1 2000 $(NETLIST_LEFS) > $(OWN_DIR)/tests/cut_stream_unit.flop
	! $(call scan_shift,build/shuffle_engine/final.v,shuffle_engine,$(SCAN_CHAINS_shuffle_engine), \
		build/compute_tile/final.v $(OWN_DIR)/tests/cut_stream_unit.v,$(OWN_DIR)/tests/cut_stream_unit) \
		2> $(OWN_DIR)/tests/scan.err
	grep -qF "chain 9: u_stream (stream_unit chain 1) breaks after $$(cat $(OWN_DIR)/tests/cut_stream_unit.flop)," \
		$(OWN_DIR)/tests/scan.err
	grep -qF "chain 9: scan_out[9] does not repeat scan_in[9]" $(OWN_DIR)/tests/scan.err
	! grep -v "^shuffle_engine: chain 9: " $(OWN_DIR)/tests/scan.err
	python3 tests/cases/check_exchange/extra_station.py $(NETLIST_DIR)/shuffle_engine.v $(OWN_DIR)/tests/extra_station.v
	! python3 scripts/exchange_latency.py $(NETLIST_DIR)/compute_tile.v $(OWN_DIR)/tests/extra_station.v \
		--lef $(NETLIST_LEFS) > $(OWN_DIR)/tests/extra_station.out 2> $(OWN_DIR)/tests/exchange.err
	grep -q "pair 3 to 2: 6 edges, where other pairs take 5" $(OWN_DIR)/tests/exchange.err
	python3 tests/cases/check_exchange/extra_station.py $(NETLIST_DIR)/shuffle_engine.v $(OWN_DIR)/tests/two_stations.v 2
	! python3 scripts/exchange_latency.py $(NETLIST_DIR)/compute_tile.v $(OWN_DIR)/tests/two_stations.v \
		--lef $(NETLIST_LEFS) > $(OWN_DIR)/tests/two_stations.out 2> $(OWN_DIR)/tests/exchange.err
	grep -q "pair 0 to 2: 7 edges, over the limit of 6" $(OWN_DIR)/tests/exchange.err

# Continuous integration
# Steps marked + run beside the steps after them: the mutants beside the layout, and the top's early
# sign-off checks and the proofs beside the project's own checks. The two partitions are laid out
# side by side, at 4 threads each, and their early sign-off checks run beside their routing, in the
# layout step.
CI_STEPS ?= designs=check-designs +function=mutants synthesis=synth layout=ci-layout \
	placed=check-placed routed=check-routed +early=early-shuffle_engine +equivalence=prove own-checks=test-checks \
	xprop=check-xprop four-state=check-four-state scan=check-scan exchange=check-exchange hierarchy=check-hierarchy \
	hierarchy-tests=test-hierarchy-checks floorplan=check-floorplan floorplan-test=test-check-floorplan \
	mutant-proofs=check-mutant-proofs

ci-layout:
	$(MAKE) --no-print-directory -j 3 layout $(addprefix early-,$(PARTITIONS))

ci:
	scripts/run_steps $(CI_STEPS)

-include flow/flow.mk
include scripts/checks.mk
include formal/formal.mk
