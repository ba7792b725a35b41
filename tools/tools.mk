# Synthesis, layout, simulation and equivalence commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

TOOL_THREADS ?= 4

SYNTHESIS_VERSION := $(shell $(GATESYN) --version 2>&1)

# Commands that a build needs on PATH
TOOL_COMMANDS := $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)

check-tools:
	@for command in $(TOOL_COMMANDS) openroad verilator sby signoff; do \
		command -v $$command > /dev/null || { echo "no $$command on PATH" >&2; exit 1; }; \
	done

.PHONY: check-tools

# Synthesis of one level
# $(call synthesize,TOP,OUT_DIR,SDC,SOURCES,BLACKBOXES,LIBERTY)
synthesize = SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_SOURCES='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_LIBERTY='$(6)' SYNTH_THREADS=$(TOOL_THREADS) \
	$(GATESYN) --run-record $(2)/run.json tools/synth.tcl

# Figures of a synthesis log as one CSV row
# $(call summarize_synthesis,TOP,LOG)
summarize_synthesis = python3 tools/synth_summary.py --header $(1) $(2)

# RTL lint, with macros and kit cells as trusted models
# $(call lint_rtl,TOP,SOURCES,MODELS)
lint_rtl = $(GATESYN) lint --top $(1) --rules chip --empty-blackboxes $(addprefix --ours ,$(3)) $(2)

# Options of the router's own commands, which the flow's scripts source
LAYOUT_HOOKS := tools/layout_hooks.tcl

# One layout script, with its log
# $(call run_layout,SCRIPT,LOG)
run_layout = LAYOUT_HOOKS=$(CURDIR)/$(LAYOUT_HOOKS) $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# Equivalence of a netlist with its RTL
# $(call prove_netlist,TOP,SYNTH_DIR,SOURCES,BLACKBOXES,LIBERTY,RESETS,NETLIST)
prove_netlist = TOOL_THREADS=$(TOOL_THREADS) tools/prove_netlist.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)' $(7)

# Four-state simulation of a bench, compiled and run at once, which exits 1 on $error
# $(call simulate_four_state,TOP,SEED,SOURCES,OPTIONS)
simulate_four_state = $(POPPY) sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) --top $(1) --seed $(2) $(4) $(3)

# Netlist simulation with the kit's cell models, their timing left out
# $(call simulate_netlist,TOP,SEED,SOURCES,OPTIONS)
simulate_netlist = $(POPPY) sim -nospecify --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) \
	--top $(1) --seed $(2) $(4) $(3)
