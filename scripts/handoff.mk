# Hand-off views of every level, with the budget tables and the flat clock report

.PHONY: handoff test-handoff

HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoffwork
HANDOFF_STAGE := $(HANDOFF_WORK)/views
HANDOFF_LEVELS := compute_tile stream_unit shuffle_engine
HANDOFF_COMMIT := $(shell git describe --always --dirty 2>/dev/null)
HANDOFF_RUN ?= the build of commit $(HANDOFF_COMMIT)
HANDOFF_FLAT = $(HIERARCHY_DIR)/flat/shuffle_engine
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The flow and the sign-off command both extract with the kit's one set of RC rules, so each level
# has one SPEF, which every corner reads.
HANDOFF_SPEF_CORNER := one extraction with the single RC rule set of the kit (rcx_patterns.rules), read at SS, TT and FF

# Sources of a level's views, each as SOURCE>NAME
handoff_gds = build/$(1)/final.gds
handoff_lef = build/$(1)/$(1).lef
handoff_spef = build/$(1)/final.spef
handoff_views = $(call handoff_gds,$(1))>$(1).gds $(call handoff_lef,$(1))>$(1).lef \
	$(foreach corner,slow typical fast,build/$(1)/$(1)_$(corner).lib>$(1)_$(corner).lib) \
	build/$(1)/final.v>$(1).v $(call handoff_spef,$(1))>$(1).spef \
	$(foreach file,$(SDC_FILES_$(1)_func) $(SDC_$(1)_shift),$(file)>$(notdir $(file)))
handoff_sources = $(foreach view,$(call handoff_views,$(1)),$(firstword $(subst >, ,$(view))))

# Reading of one level's handed-off constraints from a folder of views
# $(call check_handoff_sdc,LEVEL,MODE,FOLDER,LOG)
check_handoff_sdc = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_FOLDER=$(abspath $(3)) PLATFORM_DIR=$(PLATFORM_DIR) \
	HANDOFF_PARTITIONS='$(if $(filter shuffle_engine,$(1)),$(PARTITIONS))' \
	sta -no_splash -exit scripts/check_handoff_sdc.tcl > $(4) 2>&1 || { cat $(4) >&2; false; }

# Flat runs that the tables and the clock report read
HANDOFF_FLAT_RUNS = $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF_FLAT)/$(mode)_$(corner)))
HANDOFF_FLAT_FILES = $(foreach run,$(HANDOFF_FLAT_RUNS),$(run)/clocks.txt $(run)/ports.txt)
HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_sources,$(level))) \
	build/shuffle_engine/final.def $(HANDOFF_FLAT_FILES)

handoff: $$(HANDOFF_INPUTS) scripts/pin_order.py scripts/budget_tables.py scripts/clock_report.py \
		scripts/check_handoff_gds.py scripts/check_handoff_sdc.tcl scripts/handoff_manifest.py
	@faults=0; \
	for file in $(HANDOFF_INPUTS); do \
		[[ -s $$file ]] || { echo "handoff: the view $$file is missing or empty" >&2; faults=1; }; \
	done; \
	$(foreach level,$(HANDOFF_LEVELS),for file in $(filter build/$(level)/%,$(call handoff_sources,$(level))); do \
		if [[ -e $$file && $$file -ot build/$(level)/final.odb ]]; then \
			echo "handoff: the view $$file is older than build/$(level)/final.odb" >&2; faults=1; \
		fi; \
	done;) \
	exit $$faults
	rm -rf $(HANDOFF_DIR) $(HANDOFF_STAGE)
	mkdir -p $(addprefix $(HANDOFF_STAGE)/,$(HANDOFF_LEVELS))

# Views by level
	$(foreach level,$(HANDOFF_LEVELS),$(foreach view,$(call handoff_views,$(level)),\
		cp $(firstword $(subst >, ,$(view))) $(HANDOFF_STAGE)/$(level)/$(lastword $(subst >, ,$(view))) &&)) true
	$(foreach level,$(HANDOFF_LEVELS),python3 scripts/pin_order.py $(HANDOFF_STAGE)/$(level)/$(level).lef \
		> $(HANDOFF_STAGE)/$(level)/$(level).pins &&) true

# Constraints, read from the hand-off folder
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,\
		$(call check_handoff_sdc,$(level),$(mode),$(HANDOFF_STAGE)/$(level),$(HANDOFF_WORK)/sdc_$(level)_$(mode).log) &&)) true

# Top GDS
	$(HANDOFF_PYTHON) scripts/check_handoff_gds.py $(HANDOFF_STAGE)/shuffle_engine/shuffle_engine.gds \
		--def build/shuffle_engine/final.def --top shuffle_engine \
		--partition compute_tile=4 --partition stream_unit=1 \
		--orientations compute_tile=R0,MY,MX,R180 --orientations stream_unit=R0 \
		--sram fakeram_256x128=24 --sram fakeram7_64x256=12 > $(HANDOFF_STAGE)/gds_check.txt

# Budget tables and clock report
	python3 scripts/budget_tables.py --instances $(FLAT_INSTANCES) \
		--corners $(foreach corner,slow fast,$(corner)=$(HANDOFF_FLAT)/func_$(corner)) \
		--top-netlist build/shuffle_engine/final.v --lef $(NETLIST_LEFS) \
		--insertion core_clk=$(CORE_CLK_INSERTION_PS) --insertion cfg_clk=$(CFG_CLK_INSERTION_PS) \
		--skew core_clk=$(CORE_CLK_SKEW_PS) --run '$(HANDOFF_RUN)' --out $(HANDOFF_STAGE)/budgets.rst
	python3 scripts/clock_report.py --insertion core_clk=$(CORE_CLK_INSERTION_PS) \
		--insertion cfg_clk=$(CFG_CLK_INSERTION_PS) --skew core_clk=$(CORE_CLK_SKEW_PS) \
		--placement u_tile0=R0 --placement u_tile1=MY --placement u_tile2=MX --placement u_tile3=R180 \
		--placement u_stream=R0 --out $(HANDOFF_STAGE)/clock_insertion.txt \
		$(foreach run,$(HANDOFF_FLAT_RUNS),$(notdir $(run))=$(run)/clocks.txt)

	python3 scripts/handoff_manifest.py $(HANDOFF_STAGE) --run '$(HANDOFF_RUN)' --spef-corner '$(HANDOFF_SPEF_CORNER)'
	mv $(HANDOFF_STAGE) $(HANDOFF_DIR)

# The GDS check must fail on a top whose tile 1 is placed unmirrored, the constraints check on
# constraints that name their exceptions from the repository's root, the reports on flat runs that
# they cannot read whole, and the hand-off must stop, before it empties its folder, on a view that
# nothing makes and on an empty one.
HANDOFF_TESTS := $(HANDOFF_WORK)/tests

test-handoff: build/shuffle_engine/final.gds build/shuffle_engine/final.def build/shuffle_engine/final.v \
		build/stream_unit/final.v scripts/check_handoff_gds.py scripts/check_handoff_sdc.tcl scripts/clock_report.py \
		scripts/budget_tables.py
	rm -rf $(HANDOFF_TESTS)
	mkdir -p $(HANDOFF_TESTS)/root_path
	cp build/stream_unit/final.v $(HANDOFF_TESTS)/root_path/stream_unit.v
	cp constraints/stream_unit_multicycle.sdc $(HANDOFF_TESTS)/root_path/
	sed 's|^source .*stream_unit_multicycle.sdc.*$$|source constraints/stream_unit_multicycle.sdc|' \
		constraints/stream_unit_func.sdc > $(HANDOFF_TESTS)/root_path/stream_unit_func.sdc
	! $(call check_handoff_sdc,stream_unit,func,$(HANDOFF_TESTS)/root_path,$(HANDOFF_TESTS)/root_path.log) 2> /dev/null
	grep -q 'hand-off constraints: stream_unit func: .*constraints/stream_unit_multicycle.sdc' $(HANDOFF_TESTS)/root_path.log
	sed 's/^\( *- u_tile1 compute_tile + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/' build/shuffle_engine/final.def \
		> $(HANDOFF_TESTS)/tile1_unmirrored.def
	! $(HANDOFF_PYTHON) scripts/check_handoff_gds.py build/shuffle_engine/final.gds \
		--def $(HANDOFF_TESTS)/tile1_unmirrored.def --top shuffle_engine \
		--partition compute_tile=4 --partition stream_unit=1 \
		--orientations compute_tile=R0,MY,MX,R180 --orientations stream_unit=R0 \
		--sram fakeram_256x128=24 --sram fakeram7_64x256=12 > /dev/null 2> $(HANDOFF_TESTS)/gds.err
	grep -q "compute_tile: orientations MX, R0, R0, R180 in the DEF, not MX, MY, R0, R180" $(HANDOFF_TESTS)/gds.err
	grep -q "u_tile1: no compute_tile placement R0 at (276.648, 12.048) um in the GDS" $(HANDOFF_TESTS)/gds.err
	touch $(HANDOFF_TESTS)/kept
	! $(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_TESTS) 'handoff_gds=build/$$(1)/absent.gds' \
		2> $(HANDOFF_TESTS)/missing.err
	grep -q "No rule to make target 'build/compute_tile/absent.gds', needed by 'handoff'" $(HANDOFF_TESTS)/missing.err
	! python3 scripts/clock_report.py --insertion core_clk=$(CORE_CLK_INSERTION_PS) --skew core_clk=$(CORE_CLK_SKEW_PS) \
		--out $(HANDOFF_TESTS)/clocks.txt func_slow=tests/cases/check_clocks/late_sram.txt 2> $(HANDOFF_TESTS)/clocks.err
	grep -q "func_slow: 1 flop or SRAM clock pins get no clock" $(HANDOFF_TESTS)/clocks.err
	! python3 scripts/budget_tables.py --instances u_tile3=compute_tile \
		--corners slow=tests/cases/check_budgets fast=tests/cases/check_budgets \
		--top-netlist build/shuffle_engine/final.v --lef $(NETLIST_LEFS) \
		--insertion core_clk=$(CORE_CLK_INSERTION_PS) --insertion cfg_clk=$(CFG_CLK_INSERTION_PS) \
		--skew core_clk=$(CORE_CLK_SKEW_PS) --run test --out $(HANDOFF_TESTS)/budgets.rst 2> $(HANDOFF_TESTS)/budgets.err
	grep -q "slow: no arrival at u_tile3/exchange_in_valid, which has a budget" $(HANDOFF_TESTS)/budgets.err
	: > $(HANDOFF_TESTS)/empty.spef
	! $(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_TESTS) 'handoff_spef=$(HANDOFF_TESTS)/empty.spef' \
		2> $(HANDOFF_TESTS)/empty.err
	grep -q "handoff: the view $(HANDOFF_TESTS)/empty.spef is missing or empty" $(HANDOFF_TESTS)/empty.err
	test -f $(HANDOFF_TESTS)/kept
