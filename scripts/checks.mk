# Checks across the hierarchy: flat timing, clock tree, partition budgets, cell shares

.PHONY: check-hierarchy check-flat-timing check-clocks check-budgets check-shares test-hierarchy-checks

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
HIERARCHY_DIR := build/own_checks/hierarchy

# Final results by level: the flow's own (flow), under FINAL_ROOT, or those of a whole sign-off
# run (signoff). The DEF is the flow's in both cases, since sign-off reads that one.
FINAL_FROM ?= flow
FINAL_ROOT ?= build
final_netlist = $(if $(filter signoff,$(FINAL_FROM)),build/signoff-$(1)/layout/final.v,$(FINAL_ROOT)/$(1)/final.v)
final_spef = $(if $(filter signoff,$(FINAL_FROM)),build/signoff-$(1)/parasitics/$(signoff_corner_$(2)).spef,$(FINAL_ROOT)/$(1)/final.spef)

# The sign-off run names its corners by process
signoff_corner_slow := SS
signoff_corner_fast := FF
final_def = $(FINAL_ROOT)/$(1)/final.def

# Level that is timed flat: the top with every partition, or one partition alone
FLAT_LEVEL ?= shuffle_engine
FLAT_DIR = $(HIERARCHY_DIR)/flat/$(FLAT_LEVEL)
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_INSTANCES := u_tile0=compute_tile u_tile1=compute_tile u_tile2=compute_tile u_tile3=compute_tile \
	u_stream=stream_unit

is_top = $(filter shuffle_engine,$(FLAT_LEVEL))
flat_partitions = $(if $(is_top),$(foreach item,$(FLAT_INSTANCES),$(firstword $(subst =, ,$(item)))))
flat_levels = $(if $(is_top),compute_tile stream_unit shuffle_engine,$(FLAT_LEVEL))
flat_block_spefs = $(foreach item,$(if $(is_top),$(FLAT_INSTANCES)),\
	$(firstword $(subst =, ,$(item)))=$(call final_spef,$(lastword $(subst =, ,$(item))),$(1)))
flat_groups = $(if $(is_top),$(addprefix inside_,$(flat_partitions)) top_internal,internal) ports
# The partitions' own exceptions, which the top's constraints leave out
flat_exceptions = $(if $(and $(is_top),$(filter func,$(1))),constraints/stream_unit_multicycle.sdc)

# A session runs again when the content of its inputs changes, whichever results they come from.
# $(call flat_session,MODE,CORNER)
define flat_session
$(FLAT_DIR)/$(1)_$(2)/inputs.sha256: FORCE
	@mkdir -p $(FLAT_DIR)/$(1)_$(2)
	@scripts/stamp $$@ '$(PLATFORM_DIR) $(flat_partitions)' scripts/flat_timing.tcl scripts/required.tcl constraints/$(FLAT_LEVEL)_$(1).sdc \
		$(call flat_exceptions,$(1)) /opt/signoff/sdc.tcl $(foreach level,$(flat_levels),$(call final_netlist,$(level)) $(call final_spef,$(level),$(2)))

$(FLAT_DIR)/$(1)_$(2)/timing.txt $(FLAT_DIR)/$(1)_$(2)/clocks.txt $(FLAT_DIR)/$(1)_$(2)/ports.txt &: \
		$(FLAT_DIR)/$(1)_$(2)/inputs.sha256
	FLAT_TOP=$(FLAT_LEVEL) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/$(FLAT_LEVEL)_$(1).sdc \
		FLAT_NETLISTS='$(foreach level,$(flat_levels),$(call final_netlist,$(level)))' \
		FLAT_TOP_SPEF=$(call final_spef,$(FLAT_LEVEL),$(2)) FLAT_BLOCK_SPEFS='$(call flat_block_spefs,$(2))' \
		FLAT_PARTITIONS='$(flat_partitions)' FLAT_EXCEPTIONS='$(call flat_exceptions,$(1))' FLAT_OUT=$(FLAT_DIR)/$(1)_$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(call run_layout,scripts/flat_timing.tcl,$(FLAT_DIR)/$(1)_$(2)/flat.log)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

check-hierarchy: check-flat-timing check-clocks check-budgets check-shares

# Setup and hold by path group, in both modes at SS and FF
check-flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner)/timing.txt))
	python3 scripts/check_flat_timing.py $(addprefix --group ,$(flat_groups)) \
		$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)=$(FLAT_DIR)/$(mode)_$(corner)/timing.txt))

# Insertion and skew in the functional mode at SS and FF
# The specification limits clock slew on the tree only where the SDC sets a limit on clock paths
# (set_max_transition -clock_path). Our SDCs set none, so no target checks clock slew.
CORE_CLK_INSERTION_PS := 650
CFG_CLK_INSERTION_PS := 765
CORE_CLK_SKEW_PS := 120

check-clocks: $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/func_$(corner)/clocks.txt)
	python3 scripts/check_clocks.py --insertion core_clk=$(CORE_CLK_INSERTION_PS) \
		$(if $(is_top),--insertion cfg_clk=$(CFG_CLK_INSERTION_PS)) --skew core_clk=$(CORE_CLK_SKEW_PS) \
		$(foreach corner,$(FLAT_CORNERS),$(corner)=$(FLAT_DIR)/func_$(corner)/clocks.txt)

# Partition pin arrivals against the budgets of each partition's sign-off configuration
check-budgets: $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/func_$(corner)/ports.txt $(FLAT_DIR)/func_$(corner)/clocks.txt)
	$(if $(is_top),,$(error check-budgets needs the top, and FLAT_LEVEL is $(FLAT_LEVEL)))
	python3 scripts/check_budgets.py --instances $(FLAT_INSTANCES) \
		--corners $(foreach corner,$(FLAT_CORNERS),$(corner)=$(FLAT_DIR)/func_$(corner))

# Hold-buffer area and SLVT count of each level, and utilization
SHARE_LEVELS ?= compute_tile stream_unit shuffle_engine
SHARE_KIT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_64x256.lef)
SHARE_LEFS := $(SHARE_KIT_LEFS) build/compute_tile/compute_tile.lef build/stream_unit/stream_unit.lef

# The partition abstracts are read, not made: their rule would start the partition's layout.
check-shares: $(foreach level,$(SHARE_LEVELS),$(call final_def,$(level)))
	python3 scripts/check_shares.py --lef $(SHARE_LEFS) \
		--levels $(foreach level,$(SHARE_LEVELS),$(level)=$(call final_def,$(level)))

# Each check must fail on these inputs, with no pending row to excuse them
HIERARCHY_TESTS := $(HIERARCHY_DIR)/tests

test-hierarchy-checks:
	@mkdir -p $(HIERARCHY_TESTS)
	! python3 scripts/check_flat_timing.py --pending /dev/null --group inside_u_tile1 --group ports \
		func_fast=tests/cases/check_flat_timing/hold_miss.txt 2> $(HIERARCHY_TESTS)/flat.err
	grep -q "hold WNS -12.5 ps in u_tile1_to_top, 3 failing endpoints, and signoff/pending has no flat_hold_func_fast" \
		$(HIERARCHY_TESTS)/flat.err
	! python3 scripts/check_flat_timing.py --pending /dev/null --group inside_u_tile1 --group ports \
		func_slow=tests/cases/check_flat_timing/unannotated.txt 2> $(HIERARCHY_TESTS)/flat.err
	grep -q "func_slow: 12 drivers without parasitics" $(HIERARCHY_TESTS)/flat.err
	grep -q "func_slow: no timed path in group inside_u_tile1" $(HIERARCHY_TESTS)/flat.err
	! FLAT_TOP=compute_tile FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=constraints/compute_tile_func.sdc \
		FLAT_NETLISTS=tests/cases/check_flat_timing/absent.v FLAT_TOP_SPEF=tests/cases/check_flat_timing/absent.spef \
		FLAT_OUT=$(HIERARCHY_TESTS)/absent PLATFORM_DIR=$(PLATFORM_DIR) \
		$(call run_layout,scripts/flat_timing.tcl,$(HIERARCHY_TESTS)/absent.log) > /dev/null
	grep -q "flat timing: cannot read tests/cases/check_flat_timing/absent.v" $(HIERARCHY_TESTS)/absent.log
	! python3 scripts/check_clocks.py --pending /dev/null --insertion core_clk=$(CORE_CLK_INSERTION_PS) \
		--insertion cfg_clk=$(CFG_CLK_INSERTION_PS) --skew core_clk=$(CORE_CLK_SKEW_PS) \
		slow=tests/cases/check_clocks/late_sram.txt > /dev/null 2> $(HIERARCHY_TESTS)/clocks.err
	grep -q "core_clk reaches u_tile2/u_line_buffers.g_buffer\[3\].u_sram.u_macro/clk after 662.0 ps" \
		$(HIERARCHY_TESTS)/clocks.err
	grep -q "slow: core_clk skew 237.0 ps over the hierarchy, over 120 ps, and signoff/pending has no flat_clock_skew_core_clk" \
		$(HIERARCHY_TESTS)/clocks.err
	grep -q "1 flop or SRAM clock pins get no clock" $(HIERARCHY_TESTS)/clocks.err
	! python3 scripts/check_budgets.py --pending /dev/null --instances u_tile3=compute_tile \
		--corners slow=tests/cases/check_budgets > /dev/null 2> $(HIERARCHY_TESTS)/budgets.err
	grep -q "u_tile3/feed_data\[7\] at slow: 520.0 ps after the mean, over the 500 ps budget" $(HIERARCHY_TESTS)/budgets.err
	grep -q "u_tile3/result_valid at slow: 10.0 ps after the mean, under the 25 ps budget" $(HIERARCHY_TESTS)/budgets.err
	grep -q "no arrival at u_tile3/exchange_in_valid" $(HIERARCHY_TESTS)/budgets.err
	! python3 scripts/check_shares.py --pending /dev/null --lef $(SHARE_KIT_LEFS) \
		--levels stream_unit=tests/cases/check_shares/many_hold_cells.def > /dev/null 2> $(HIERARCHY_TESTS)/shares.err
	grep -q "stream_unit: hold cells take 25.53% of the cell area, not under 7%" $(HIERARCHY_TESTS)/shares.err
	grep -q "stream_unit: SLVT is 50.0% of cells, over 25%" $(HIERARCHY_TESTS)/shares.err
	! python3 scripts/check_shares.py --pending /dev/null --lef $(SHARE_KIT_LEFS) \
		--levels stream_unit=tests/cases/check_shares/short_components.def > /dev/null 2> $(HIERARCHY_TESTS)/shares.err
	grep -q "COMPONENTS gives 9, and 8 were read" $(HIERARCHY_TESTS)/shares.err

