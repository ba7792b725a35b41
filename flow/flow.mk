# Layout stages of the three levels

# The router's command line comes from the tool include as $(call run_layout,SCRIPT,LOG)
ifndef run_layout
run_layout = $(error run_layout is not defined by the tool include)
endif

LAYOUT_LEVELS = compute_tile stream_unit shuffle_engine
PARTITIONS = compute_tile stream_unit
VIEW_CORNERS = slow typical fast

# Levels whose flow goes on to a clock tree and detailed routing. A routed partition's views come
# from its final database, a placed one's from its placement.
ROUTED_LEVELS = compute_tile stream_unit shuffle_engine
view_stage = $(if $(filter $(1),$(ROUTED_LEVELS)),final,3_place)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
setup_scripts = flow/common/setup.tcl flow/common/read_views.tcl flow/common/procs.tcl flow/$(1)/settings.tcl

# The top is placed against the partitions' abstracts and slow views, and times the fast views too
# from the clock tree on
partition_lefs = $(foreach partition,$(PARTITIONS),build/$(partition)/$(partition).lef)
partition_libs = $(foreach partition,$(PARTITIONS),build/$(partition)/$(partition)_slow.lib)
partition_fast_libs = $(foreach partition,$(PARTITIONS),build/$(partition)/$(partition)_fast.lib)
partition_views_shuffle_engine = $(partition_lefs) $(partition_libs) $(partition_fast_libs)

layout_env = LEVEL=$(1) FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/build/$(1) \
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(CURDIR)/build/synth/$(1)/$(1).v \
	SDC_FILE=$(CURDIR)/constraints/$(1)_func.sdc \
	PARTITION_LEFS='$(if $(filter shuffle_engine,$(1)),$(addprefix $(CURDIR)/,$(partition_lefs)))' \
	PARTITION_LIBS='$(if $(filter shuffle_engine,$(1)),$(addprefix $(CURDIR)/,$(partition_libs)))' \
	PARTITION_FAST_LIBS='$(if $(filter shuffle_engine,$(1)),$(addprefix $(CURDIR)/,$(partition_fast_libs)))'

draw = $(call layout_env,$(1)) DEF=build/$(1)/$(2).def PICTURE=build/$(1)/$(2) $(3) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/common/draw.tcl

# Stages rebuild when the content of their scripts and constraints changes, since the checkout's
# file dates are new in every session. Build products are still compared by date.
# $(call stage_stamp,LEVEL,STAGE,INPUTS)
define stage_stamp
build/$(1)/$(2).sha256: FORCE
	@mkdir -p build/$(1)
	@scripts/stamp $$@ '$(PLATFORM_DIR)' $(3)
endef

floorplan_inputs = $(call setup_scripts,$(1)) flow/$(1)/floorplan.tcl flow/$(1)/scan_swap.tcl \
	flow/common/scan.tcl flow/common/draw.tcl flow/common/read_views.tcl
pdn_inputs = $(call setup_scripts,$(1)) flow/$(1)/pdn.tcl flow/common/draw.tcl flow/common/read_views.tcl
place_inputs = $(call setup_scripts,$(1)) flow/$(1)/place.tcl flow/$(1)/scan_stitch.tcl \
	flow/common/scan.tcl flow/common/ports.tcl flow/common/timing.tcl flow/common/report.tcl \
	flow/common/draw.tcl flow/common/read_views.tcl $(SDC_FILES_$(1)_func) /opt/signoff/sdc.tcl
abstract_inputs = $(call setup_scripts,$(1)) flow/common/abstract.tcl
view_inputs = $(call setup_scripts,$(1)) flow/common/timing_view.tcl $(SDC_FILES_$(1)_func) /opt/signoff/sdc.tcl

define layout_level
$(call stage_stamp,$(1),1_floorplan,$(call floorplan_inputs,$(1)))
$(call stage_stamp,$(1),2_pdn,$(call pdn_inputs,$(1)))
$(call stage_stamp,$(1),3_place,$(call place_inputs,$(1)))

build/$(1)/1_floorplan.odb: build/$(1)/1_floorplan.sha256 build/synth/$(1)/$(1).v $(partition_views_$(1))
	$(call layout_env,$(1)) $(call run_layout,flow/$(1)/floorplan.tcl,build/$(1)/1_floorplan.log)
	$(call draw,$(1),1_floorplan)

build/$(1)/2_pdn.odb: build/$(1)/2_pdn.sha256 build/$(1)/1_floorplan.odb
	$(call layout_env,$(1)) $(call run_layout,flow/$(1)/pdn.tcl,build/$(1)/2_pdn.log)
	$(call draw,$(1),2_pdn,POWER=1)

build/$(1)/3_place.odb: build/$(1)/3_place.sha256 build/$(1)/2_pdn.odb
	$(call layout_env,$(1)) $(call run_layout,flow/$(1)/place.tcl,build/$(1)/3_place.log)
	$(call draw,$(1),3_place,CONGESTION=1 $(if $(filter shuffle_engine,$(1)),DETAIL=1))

floorplan-$(1): build/$(1)/1_floorplan.odb
pdn-$(1): build/$(1)/2_pdn.odb
place-$(1): build/$(1)/3_place.odb

check-floorplan-$(1): build/$(1)/3_place.odb scripts/check_floorplan.tcl flow/common/read_views.tcl
	$(call layout_env,$(1)) DEF=build/$(1)/3_place.def openroad -exit -no_splash scripts/check_floorplan.tcl

.PHONY: floorplan-$(1) pdn-$(1) place-$(1) check-floorplan-$(1)
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# Abstracts and timing views, the partitions' for the top and the top's for the SoC
# Each corner's timing view is written in a session that has only that corner's cells loaded, and
# the top's reads the partitions' views of that corner.
define partition_abstract
$(call stage_stamp,$(1),abstract,$(call abstract_inputs,$(1)))

build/$(1)/$(1).lef: build/$(1)/abstract.sha256 build/$(1)/$(call view_stage,$(1)).odb
	$(call layout_env,$(1)) VIEW_STAGE=$(call view_stage,$(1)) \
		$(call run_layout,flow/common/abstract.tcl,build/$(1)/abstract.log)
endef

define partition_timing_view
$(call stage_stamp,$(1),view_$(2),$(call view_inputs,$(1)))

build/$(1)/$(1)_$(2).lib: build/$(1)/view_$(2).sha256 build/$(1)/$(call view_stage,$(1)).odb \
		$(if $(filter $(1),$(PARTITIONS)),,$(call corner_views,$(2)))
	$(call layout_env,$(1)) CORNER=$(2) VIEW_STAGE=$(call view_stage,$(1)) \
		$(if $(filter $(1),$(PARTITIONS)),,PARTITION_LIBS='$(addprefix $(CURDIR)/,$(call corner_views,$(2)))') \
		$(call run_layout,flow/common/timing_view.tcl,build/$(1)/view_$(2).log)

views-$(1): build/$(1)/$(1)_$(2).lib
endef

corner_views = $(foreach partition,$(PARTITIONS),build/$(partition)/$(partition)_$(1).lib)
VIEW_LEVELS = $(PARTITIONS) shuffle_engine

$(foreach level,$(VIEW_LEVELS),$(eval $(call partition_abstract,$(level))))
$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call partition_timing_view,$(level),$(corner)))))

views: $(foreach partition,$(PARTITIONS),views-$(partition) build/$(partition)/$(partition).lef)

layout: $(foreach level,$(LAYOUT_LEVELS),place-$(level)) $(foreach level,$(ROUTED_LEVELS),route-$(level)) views

check-floorplan: $(foreach level,$(LAYOUT_LEVELS),check-floorplan-$(level))

# The check must fail on a tile whose feed pin was moved to the west edge
test-check-floorplan: build/compute_tile/3_place.odb
	mkdir -p build/tests/check_floorplan
	$(call layout_env,compute_tile) DEF=build/compute_tile/3_place.def \
		BAD_DEF=build/tests/check_floorplan/pin_wrong_side.def \
		openroad -exit -no_splash tests/cases/check_floorplan/pin_wrong_side.tcl
	! $(call layout_env,compute_tile) DEF=build/tests/check_floorplan/pin_wrong_side.def \
		openroad -exit -no_splash scripts/check_floorplan.tcl \
		> build/tests/check_floorplan/pin_wrong_side.out
	grep -v '^\[' build/tests/check_floorplan/pin_wrong_side.out | grep '^FAIL' \
		| diff tests/cases/check_floorplan/pin_wrong_side.expected -

.PHONY: views $(addprefix views-,$(PARTITIONS)) layout check-floorplan test-check-floorplan

# Clock tree and routing, on the levels that have them so far
# Both stages time the slow and fast corners in one session and restart from the placed database.

corner_setup_scripts = flow/common/corners.tcl flow/common/procs.tcl flow/$(1)/settings.tcl \
	flow/common/clock.tcl flow/common/stage_report.tcl flow/common/ports.tcl flow/common/hold.tcl \
	flow/common/timing.tcl flow/common/threshold.tcl $(SDC_FILES_$(1)_func) /opt/signoff/sdc.tcl
# The partitions share their tree and routing scripts, and the top has its own.
cts_script = $(if $(filter $(1),$(PARTITIONS)),flow/common/partition_cts.tcl,flow/$(1)/cts.tcl)
route_script = $(if $(filter $(1),$(PARTITIONS)),flow/common/partition_route.tcl,flow/$(1)/route.tcl)
top_stage_scripts = $(if $(filter $(1),$(PARTITIONS)),,flow/$(1)/clock_spokes.tcl flow/$(1)/repair.tcl $(LAYOUT_HOOKS))
cts_inputs = $(call corner_setup_scripts,$(1)) $(call cts_script,$(1)) $(call top_stage_scripts,$(1)) flow/common/draw.tcl flow/common/read_views.tcl
route_inputs = $(call corner_setup_scripts,$(1)) $(call route_script,$(1)) $(call top_stage_scripts,$(1)) \
	flow/common/draw.tcl flow/common/read_views.tcl flow/common/stream_gds.py flow/common/extraction.tcl flow/common/extract.tcl \
	$(if $(filter $(1),$(ECO_LEVELS)),flow/common/eco.tcl)

# Levels whose routed database takes an ECO round on the extracted wires, and the last stage report of a level
ECO_LEVELS := stream_unit shuffle_engine
last_stage = $(if $(filter $(1),$(ECO_LEVELS)),6_eco,5_route)

# GDS of a routed level, with the partitions' GDS placed in it at the top by their abstracts
# $(call stream_gds,LEVEL,PARTITION_GDS,PARTITION_LEFS)
stream_gds = klayout -zz -r flow/common/stream_gds.py -rd design=build/$(1)/final.def -rd output=build/$(1)/final.gds \
	-rd platform=$(PLATFORM_DIR) $(if $(2),-rd partitions='$(2)' -rd partition_lefs='$(3)') \
	> build/$(1)/final_gds.log 2>&1 || { tail -n 30 build/$(1)/final_gds.log; exit 1; }

define routed_level
$(call stage_stamp,$(1),4_cts,$(call cts_inputs,$(1)))
$(call stage_stamp,$(1),5_route,$(call route_inputs,$(1)))

build/$(1)/4_cts.odb: build/$(1)/4_cts.sha256 build/$(1)/3_place.odb
	$(call layout_env,$(1)) $(call run_layout,$(call cts_script,$(1)),build/$(1)/4_cts.log)
	$(call draw,$(1),4_cts)

build/$(1)/final.odb: build/$(1)/5_route.sha256 build/$(1)/4_cts.odb
	$(call layout_env,$(1)) $(call run_layout,$(call route_script,$(1)),build/$(1)/5_route.log)
	$(if $(filter $(1),$(ECO_LEVELS)),$(call layout_env,$(1)) $(call run_layout,flow/common/eco.tcl,build/$(1)/6_eco.log))
	$(call draw,$(1),5_route)
	$(if $(filter $(1),$(PARTITIONS)),$(call stream_gds,$(1)))

cts-$(1): build/$(1)/4_cts.odb
route-$(1): build/$(1)/final.odb

# A partition's GDS, its netlist and parasitics come with its final database.
$(if $(filter $(1),$(PARTITIONS)),build/$(1)/final.gds) build/$(1)/final.v build/$(1)/final.spef build/$(1)/final.def: \
		build/$(1)/final.odb ;

.PHONY: cts-$(1) route-$(1)
endef
$(foreach level,$(ROUTED_LEVELS),$(eval $(call routed_level,$(level))))

# The top's GDS waits for the partitions' GDS, which their routing stages write.
partition_gds = $(foreach partition,$(PARTITIONS),build/$(partition)/final.gds)

build/shuffle_engine/final.gds: build/shuffle_engine/final.odb $(partition_gds) $(partition_lefs) flow/common/stream_gds.py
	$(call stream_gds,shuffle_engine,$(partition_gds),$(partition_lefs))

route-shuffle_engine: build/shuffle_engine/final.gds
