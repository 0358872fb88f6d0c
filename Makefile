# Buffet cluster build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
OPENROAD := openroad -no_init -exit -threads $(THREADS)

# A variant builds beside the main run, for trials judged at placement, and may share the main tile
VARIANT ?=
TILE_VARIANT ?= $(VARIANT)
TILE := $(ROOT)/build/buffet_tile$(if $(TILE_VARIANT),-$(TILE_VARIANT))
CLUSTER := $(ROOT)/build/buffet_cluster$(if $(VARIANT),-$(VARIANT))

# Sources
RTL_FILES := $(ROOT)/rtl/buffet_pkg.sv \
  $(filter-out %/buffet_pkg.sv %/clock_gate.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
TILE_RTL_FILES := $(addprefix $(ROOT)/,$(filter-out %/clock_gate.sv,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("designs/buffet_tile.json"))["files"]))')))
TILE_SDC ?= $(ROOT)/constraints/buffet_tile.func.sdc
CLUSTER_SDC ?= $(ROOT)/constraints/buffet_cluster.func.sdc

# Key of file contents and settings, so that a stage follows its inputs and not their dates
key = $(shell { echo '$(2)'; cat $(1) 2>/dev/null; } | sha1sum | cut -c1-12)

# Drop the stamps of a stage and of the stages after it, whose databases it replaces
clear = rm -f $(patsubst %,$(1)/stamps/%.*,$(2))

.PHONY: help
help:
	@echo "targets: tile-synth tile-floorplan tile-pdn tile-scan tile-global tile-place tile-abstract"
	@echo "         tile-cts tile-grt tile-route tile-final tile-views tile-picture"
	@echo "         cluster-synth cluster-floorplan cluster-pdn cluster-grid cluster-scan cluster-global"
	@echo "         cluster-place cluster-cts cluster-grt cluster-route cluster-eco cluster-trim"
	@echo "         cluster-final cluster-views"
	@echo "         cluster-picture ci check check-tile check-cluster pictures model entries-bench signoff"
	@echo "options: THREADS=$(THREADS) VARIANT=name TILE_SYNTH='ORFS settings' CLUSTER_SYNTH='ORFS settings'"

# Synthesis settings
# Adders are mapped as plain gates rather than the kit's full-adder cells, and ABC runs once, because
# that placed the tile's longest paths 0.3 ns faster.
CLOCK_PERIOD_PS := 888
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TILE_SYNTH ?= ASAP7_USE_VT=RVT ADDER_MAP_FILE= SYNTH_ARGS=-noabc
CLUSTER_SYNTH ?= ASAP7_USE_VT=RVT ADDER_MAP_FILE= SYNTH_ARGS=-noabc
ORFS_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile ROOT=$(ROOT) \
  RTL_FILES="$(RTL_FILES)" TILE_RTL_FILES="$(TILE_RTL_FILES)" TILE_SDC=$(TILE_SDC) CLUSTER_SDC=$(CLUSTER_SDC) \
  ABC_CLOCK_PERIOD_IN_PS=$(CLOCK_PERIOD_PS) DONT_USE_CELLS="$(SYNTH_DONT_USE)"

# Layout settings
PLACE_VT ?= RVT SLVT
PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFHQN*
TILE_DENSITY_MARGIN ?= 0.08

# Pack the top's cells at about 0.6 rather than spread them over the strip, because at 0.33 the
# crossbar registers of the end tiles missed by 86 ps after repair and at 0.6 all paths met.
CLUSTER_DENSITY_MARGIN ?= 0.35

# Give the top strip 72 um rather than the planned 60, because at 60 the 17 um band between the tiles and the
# SRAMs could not carry the spine and the read buses: global routing sent them down the tile channels and
# along the port strip, 200 um of M2 and M3 for a 100 um net (run cluster-9).
CLUSTER_STRIP_HEIGHT ?= 72
REPAIR_PASSES ?= 10
STAGE_ENV = FLOW_DIR=$(ROOT)/flow PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="$(PLACE_VT)" \
  DONT_USE_CELLS="$(PLACE_DONT_USE)" REPAIR_PASSES=$(REPAIR_PASSES)
STAGE_SETTINGS = $(PLACE_VT) $(PLACE_DONT_USE) $(REPAIR_PASSES)
SETUP := flow/setup.tcl

# Tile settings
# Each scan chain is a clock domain, its source (a port or a block's scan output) and its sink
TILE_SCAN_CHAINS := clk t_scan_in t_scan_out
TILE_ENV = $(STAGE_ENV) DESIGN=buffet_tile LEVEL_DIR=$(TILE) SDC_FILE=$(TILE_SDC) TOP_LAYER=M6 EXTRA_LEFS= \
  MACRO_LIBS= SLOW_LIBS= TYPICAL_LIBS= FAST_LIBS= SCAN_CHAINS="$(TILE_SCAN_CHAINS)" SCAN_BLOCK_CHAINS= \
  PLACE_DENSITY_MARGIN=$(TILE_DENSITY_MARGIN)
TILE_ORFS := $(TILE)/orfs/results/asap7/buffet_tile/base
TILE_SYNTH_KEY := $(call key,$(TILE_RTL_FILES) flow/cells/clock_gate.v flow/buffet_tile/config.mk $(TILE_SDC),$(TILE_SYNTH) $(SYNTH_DONT_USE))
TILE_FLOORPLAN_KEY := $(call key,$(TILE)/1_synth.v $(SETUP) flow/tile_floorplan.tcl $(TILE_SDC),$(STAGE_SETTINGS))
TILE_PDN_KEY := $(call key,$(SETUP) flow/tile_pdn.tcl,$(TILE_FLOORPLAN_KEY))
TILE_SCAN_KEY := $(call key,$(SETUP) flow/scan_swap.tcl,$(TILE_PDN_KEY))
TILE_GLOBAL_KEY := $(call key,$(SETUP) flow/global_place.tcl flow/scan_stitch.tcl,$(TILE_SCAN_KEY) $(TILE_DENSITY_MARGIN) \
  $(TILE_SCAN_CHAINS))
TILE_PLACE_KEY := $(call key,$(SETUP) flow/place.tcl,$(TILE_GLOBAL_KEY))
TILE_ABSTRACT_KEY := $(call key,$(SETUP) flow/abstract.tcl,$(TILE_PLACE_KEY))

# Synthesize the tile
# Later stages are keyed by the netlist, so they stand when an RTL change outside the tile leaves it the same.
$(TILE)/stamps/1_synth.$(TILE_SYNTH_KEY):
	$(call clear,$(TILE),1_synth)
	rm -rf $(TILE)/orfs
	mkdir -p $(TILE)/stamps $(TILE)/logs $(TILE)/reports
	$(ORFS_SYNTH) DESIGN_CONFIG=$(ROOT)/flow/buffet_tile/config.mk WORK_HOME=$(TILE)/orfs \
	  $(TILE_SYNTH) $(TILE_ORFS)/1_2_yosys.v 2>&1 | tee $(TILE)/logs/1_synth.log
	cp $(TILE_ORFS)/1_2_yosys.v $(TILE)/1_synth.v
	cp $(TILE)/orfs/reports/asap7/buffet_tile/base/synth_stat.txt $(TILE)/reports/1_synth_stat.txt
	touch $@

# Floorplan, grid, scan and placement of the tile, keyed by the netlist rather than the RTL
$(TILE)/stamps/2_floorplan.$(TILE_FLOORPLAN_KEY):
	$(call clear,$(TILE),2_floorplan 3_pdn 4_scan 5_1_global 5_place abstract)
	$(TILE_ENV) $(OPENROAD) flow/tile_floorplan.tcl 2>&1 | tee $(TILE)/logs/2_floorplan.log
	touch $@

$(TILE)/stamps/3_pdn.$(TILE_PDN_KEY): $(TILE)/stamps/2_floorplan.$(TILE_FLOORPLAN_KEY)
	$(call clear,$(TILE),3_pdn 4_scan 5_1_global 5_place abstract)
	$(TILE_ENV) $(OPENROAD) flow/tile_pdn.tcl 2>&1 | tee $(TILE)/logs/3_pdn.log
	touch $@

$(TILE)/stamps/4_scan.$(TILE_SCAN_KEY): $(TILE)/stamps/3_pdn.$(TILE_PDN_KEY)
	$(call clear,$(TILE),4_scan 5_1_global 5_place abstract)
	$(TILE_ENV) $(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(TILE)/logs/4_scan.log
	touch $@

$(TILE)/stamps/5_1_global.$(TILE_GLOBAL_KEY): $(TILE)/stamps/4_scan.$(TILE_SCAN_KEY)
	$(call clear,$(TILE),5_1_global 5_place abstract)
	$(TILE_ENV) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(TILE)/logs/5_1_global.log
	touch $@

$(TILE)/stamps/5_place.$(TILE_PLACE_KEY): $(TILE)/stamps/5_1_global.$(TILE_GLOBAL_KEY)
	$(call clear,$(TILE),5_place abstract)
	$(TILE_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(TILE)/logs/5_place.log
	touch $@

# Write the tile's abstract, one corner a session
$(TILE)/stamps/abstract.$(TILE_ABSTRACT_KEY): $(TILE)/stamps/5_place.$(TILE_PLACE_KEY)
	$(call clear,$(TILE),abstract)
	$(TILE_ENV) VIEW_CORNER=slow $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(TILE)/logs/abstract_slow.log
	$(TILE_ENV) VIEW_CORNER=typical $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(TILE)/logs/abstract_typical.log
	$(TILE_ENV) VIEW_CORNER=fast $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(TILE)/logs/abstract_fast.log
	touch $@

# Read the keys again once the netlist is written
.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-global tile-place tile-abstract
tile-synth: $(TILE)/stamps/1_synth.$(TILE_SYNTH_KEY)
tile-floorplan tile-pdn tile-scan tile-global tile-place tile-abstract: tile-synth
	$(MAKE) --no-print-directory $@-stage

.PHONY: tile-floorplan-stage tile-pdn-stage tile-scan-stage tile-global-stage tile-place-stage tile-abstract-stage
tile-floorplan-stage: $(TILE)/stamps/2_floorplan.$(TILE_FLOORPLAN_KEY)
tile-pdn-stage: $(TILE)/stamps/3_pdn.$(TILE_PDN_KEY)
tile-scan-stage: $(TILE)/stamps/4_scan.$(TILE_SCAN_KEY)
tile-global-stage: $(TILE)/stamps/5_1_global.$(TILE_GLOBAL_KEY)
tile-place-stage: $(TILE)/stamps/5_place.$(TILE_PLACE_KEY)
tile-abstract-stage: $(TILE)/stamps/abstract.$(TILE_ABSTRACT_KEY)

# Clock tree, routing and hand-off settings of the tile
TILE_SETUP_MARGIN ?= 10
TILE_HOLD_MARGIN ?= 14
TILE_BACKEND_ENV = $(TILE_ENV) SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN)
TILE_CTS_KEY := $(call key,$(SETUP) flow/tile_cts.tcl flow/scan_order.tcl,$(TILE_PLACE_KEY) $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN))

# Build the tile's clock tree and repair setup and hold at both corners
$(TILE)/stamps/6_cts.$(TILE_CTS_KEY): $(TILE)/stamps/5_place.$(TILE_PLACE_KEY)
	$(call clear,$(TILE),6_cts 7_1_grt 7_2_route final views)
	$(TILE_BACKEND_ENV) $(OPENROAD) flow/tile_cts.tcl 2>&1 | tee $(TILE)/logs/6_cts.log
	touch $@

TILE_GRT_KEY := $(call key,$(SETUP) flow/tile_global_route.tcl,$(TILE_CTS_KEY))
TILE_ROUTE_KEY := $(call key,$(SETUP) flow/tile_route.tcl,$(TILE_GRT_KEY))
TILE_FINAL_KEY := $(call key,$(SETUP) flow/tile_final.tcl,$(TILE_ROUTE_KEY))
TILE_VIEWS_KEY := $(call key,$(SETUP) flow/views.tcl flow/view_arcs.tcl flow/view_liberty.py constraints/buffet_tile.common.tcl,$(TILE_FINAL_KEY))

# Route the tile, globally first so that overflow and timing are judged before detailed routing
$(TILE)/stamps/7_1_grt.$(TILE_GRT_KEY): $(TILE)/stamps/6_cts.$(TILE_CTS_KEY)
	$(call clear,$(TILE),7_1_grt 7_2_route final views)
	$(TILE_BACKEND_ENV) $(OPENROAD) flow/tile_global_route.tcl 2>&1 | tee $(TILE)/logs/7_1_grt.log
	touch $@

$(TILE)/stamps/7_2_route.$(TILE_ROUTE_KEY): $(TILE)/stamps/7_1_grt.$(TILE_GRT_KEY)
	$(call clear,$(TILE),7_2_route final views)
	$(TILE_BACKEND_ENV) $(OPENROAD) flow/tile_route.tcl 2>&1 | tee $(TILE)/logs/7_2_route.log
	touch $@

# Write the final database, DEF, netlist and timing, then stream the GDS with the cells as instances
KLAYOUT_TEMPLATE := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(TILE)/stamps/final.$(TILE_FINAL_KEY): $(TILE)/stamps/7_2_route.$(TILE_ROUTE_KEY)
	$(call clear,$(TILE),final views)
	$(TILE_BACKEND_ENV) $(OPENROAD) flow/tile_final.tcl 2>&1 | tee $(TILE)/logs/final.log
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) --output $(TILE)/final.lyt \
	  --reference-dir $(TILE) --lef-files $(KIT_LEFS)
	klayout -zz -rd design_name=buffet_tile -rd in_def=$(TILE)/final.def -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd out_file=$(TILE)/final.gds -rd tech_file=$(TILE)/final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE)/logs/final_gds.log
	touch $@

# Write the hand-off views, one corner a session
$(TILE)/stamps/views.$(TILE_VIEWS_KEY): $(TILE)/stamps/final.$(TILE_FINAL_KEY)
	$(call clear,$(TILE),views)
	$(TILE_BACKEND_ENV) VIEW_CORNER=slow $(OPENROAD) flow/views.tcl 2>&1 | tee $(TILE)/logs/views_slow.log
	$(TILE_BACKEND_ENV) VIEW_CORNER=typical $(OPENROAD) flow/views.tcl 2>&1 | tee $(TILE)/logs/views_typical.log
	$(TILE_BACKEND_ENV) VIEW_CORNER=fast $(OPENROAD) flow/views.tcl 2>&1 | tee $(TILE)/logs/views_fast.log
	touch $@

.PHONY: tile-cts tile-grt tile-route tile-final tile-views tile-picture
tile-cts tile-grt tile-route tile-final tile-views: tile-synth
	$(MAKE) --no-print-directory $@-stage

.PHONY: tile-cts-stage tile-grt-stage tile-route-stage tile-final-stage tile-views-stage
tile-cts-stage: $(TILE)/stamps/6_cts.$(TILE_CTS_KEY)
tile-grt-stage: $(TILE)/stamps/7_1_grt.$(TILE_GRT_KEY)
tile-route-stage: $(TILE)/stamps/7_2_route.$(TILE_ROUTE_KEY)
tile-final-stage: $(TILE)/stamps/final.$(TILE_FINAL_KEY)
tile-views-stage: $(TILE)/stamps/views.$(TILE_VIEWS_KEY)

# Picture of the routed tile for the run records
tile-picture: tile-final
	klayout -zz -r flow/picture.py -rd size=300 -rd source=$(TILE)/final.def \
	  -rd picture=runs/buffet_tile_final.png -rd lefs="$(KIT_LEFS)"

# Top settings
# The top reads the routed tile's views, or with TILE_VIEW_SOURCE=placed the abstract of the placed tile for early trials
TILE_VIEW_SOURCE ?= routed
TILE_VIEWS := $(if $(filter placed,$(TILE_VIEW_SOURCE)),$(TILE)/abstract,$(TILE))
TILE_VIEW_TARGET := $(if $(filter placed,$(TILE_VIEW_SOURCE)),tile-abstract,tile-views)

# Chains 0 to 7 run through the tiles between ports, as the RTL connects them. The scan stage splits the top's clk
# flops by location into chains 8 and 9, west to east, and puts its reg_clk flops on chain 10.
CLUSTER_TILE_CHAINS := $(foreach tile,0 1 2 3 4 5 6 7,clk t_scan_in[$(tile)] t_scan_out[$(tile)])
CLUSTER_SCAN_CHAINS := clk t_scan_in[8] t_scan_out[8] clk t_scan_in[9] t_scan_out[9] reg_clk t_scan_in[10] t_scan_out[10]
CLUSTER_ENV = $(STAGE_ENV) DESIGN=buffet_cluster LEVEL_DIR=$(CLUSTER) SDC_FILE=$(CLUSTER_SDC) TOP_LAYER=M7 TILE_DIR=$(TILE) \
  EXTRA_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_VIEWS)/buffet_tile.lef" \
  MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  SLOW_LIBS=$(TILE_VIEWS)/buffet_tile_slow.lib TYPICAL_LIBS=$(TILE_VIEWS)/buffet_tile_typical.lib \
  FAST_LIBS=$(TILE_VIEWS)/buffet_tile_fast.lib \
  SCAN_CHAINS="$(CLUSTER_SCAN_CHAINS)" SCAN_BLOCK_CHAINS="$(CLUSTER_TILE_CHAINS)" \
  PLACE_DENSITY_MARGIN=$(CLUSTER_DENSITY_MARGIN) TOP_STRIP_HEIGHT=$(CLUSTER_STRIP_HEIGHT)
CLUSTER_ORFS := $(CLUSTER)/orfs/results/asap7/buffet_cluster/base
CLUSTER_SYNTH_KEY := $(call key,$(RTL_FILES) flow/cells/clock_gate.v flow/buffet_cluster/config.mk \
  flow/buffet_cluster/canonicalize.tcl $(CLUSTER_SDC),$(CLUSTER_SYNTH) $(SYNTH_DONT_USE))
CLUSTER_FLOORPLAN_KEY := $(call key,$(CLUSTER)/1_synth.v $(TILE_VIEWS)/buffet_tile.lef $(TILE_VIEWS)/buffet_tile_slow.lib \
  $(TILE_VIEWS)/buffet_tile_fast.lib $(SETUP) flow/cluster_floorplan.tcl $(CLUSTER_SDC),$(STAGE_SETTINGS) \
  $(CLUSTER_STRIP_HEIGHT) $(CLUSTER_SCAN_CHAINS))
CLUSTER_PDN_KEY := $(call key,$(SETUP) flow/cluster_pdn.tcl,$(CLUSTER_FLOORPLAN_KEY))
CLUSTER_GRID_KEY := $(call key,$(SETUP) flow/grid_analysis.tcl flow/power_sources.tcl,$(CLUSTER_PDN_KEY))
CLUSTER_SCAN_KEY := $(call key,$(SETUP) flow/scan_swap.tcl,$(CLUSTER_PDN_KEY))
CLUSTER_GLOBAL_KEY := $(call key,$(SETUP) flow/global_place.tcl flow/scan_stitch.tcl flow/cluster_spine.tcl,$(CLUSTER_SCAN_KEY) \
  $(CLUSTER_DENSITY_MARGIN) $(CLUSTER_SCAN_CHAINS))
CLUSTER_PLACE_KEY := $(call key,$(SETUP) flow/place.tcl,$(CLUSTER_GLOBAL_KEY))

# Synthesize the top with the tile as a black box
$(CLUSTER)/stamps/1_synth.$(CLUSTER_SYNTH_KEY):
	$(call clear,$(CLUSTER),1_synth)
	rm -rf $(CLUSTER)/orfs
	mkdir -p $(CLUSTER)/stamps $(CLUSTER)/logs $(CLUSTER)/reports
	$(ORFS_SYNTH) DESIGN_CONFIG=$(ROOT)/flow/buffet_cluster/config.mk WORK_HOME=$(CLUSTER)/orfs \
	  $(CLUSTER_SYNTH) $(CLUSTER_ORFS)/1_2_yosys.v 2>&1 | tee $(CLUSTER)/logs/1_synth.log
	cp $(CLUSTER_ORFS)/1_2_yosys.v $(CLUSTER)/1_synth.v
	cp $(CLUSTER)/orfs/reports/asap7/buffet_cluster/base/synth_stat.txt $(CLUSTER)/reports/1_synth_stat.txt
	touch $@

# Floorplan, grid, scan and placement of the top, keyed by its netlist and the tile's views
$(CLUSTER)/stamps/2_floorplan.$(CLUSTER_FLOORPLAN_KEY):
	$(call clear,$(CLUSTER),2_floorplan 3_pdn grid 4_scan 5_1_global 5_place)
	$(CLUSTER_ENV) $(OPENROAD) flow/cluster_floorplan.tcl 2>&1 | tee $(CLUSTER)/logs/2_floorplan.log
	touch $@

$(CLUSTER)/stamps/3_pdn.$(CLUSTER_PDN_KEY): $(CLUSTER)/stamps/2_floorplan.$(CLUSTER_FLOORPLAN_KEY)
	$(call clear,$(CLUSTER),3_pdn grid 4_scan 5_1_global 5_place)
	$(CLUSTER_ENV) $(OPENROAD) flow/cluster_pdn.tcl 2>&1 | tee $(CLUSTER)/logs/3_pdn.log
	touch $@

$(CLUSTER)/stamps/grid.$(CLUSTER_GRID_KEY): $(CLUSTER)/stamps/3_pdn.$(CLUSTER_PDN_KEY)
	$(call clear,$(CLUSTER),grid)
	$(CLUSTER_ENV) $(OPENROAD) flow/power_sources.tcl 2>&1 | tee $(CLUSTER)/logs/power_sources.log
	@# The sign-off reads the committed copy of the feed points: fail when the floorplan has moved them
	diff <(tail -n +2 $(CLUSTER)/power_sources.toml) <(tail -n +3 signoff/buffet_cluster.sources.toml)
	$(CLUSTER_ENV) $(OPENROAD) flow/grid_analysis.tcl 2>&1 | tee $(CLUSTER)/logs/grid_analysis.log
	touch $@

$(CLUSTER)/stamps/4_scan.$(CLUSTER_SCAN_KEY): $(CLUSTER)/stamps/3_pdn.$(CLUSTER_PDN_KEY)
	$(call clear,$(CLUSTER),4_scan 5_1_global 5_place)
	$(CLUSTER_ENV) $(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(CLUSTER)/logs/4_scan.log
	touch $@

$(CLUSTER)/stamps/5_1_global.$(CLUSTER_GLOBAL_KEY): $(CLUSTER)/stamps/4_scan.$(CLUSTER_SCAN_KEY)
	$(call clear,$(CLUSTER),5_1_global 5_place)
	$(CLUSTER_ENV) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(CLUSTER)/logs/5_1_global.log
	$(CLUSTER_ENV) $(OPENROAD) flow/cluster_spine.tcl 2>&1 | tee $(CLUSTER)/logs/5_1_spine.log
	touch $@

$(CLUSTER)/stamps/5_place.$(CLUSTER_PLACE_KEY): $(CLUSTER)/stamps/5_1_global.$(CLUSTER_GLOBAL_KEY)
	$(call clear,$(CLUSTER),5_place)
	$(CLUSTER_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(CLUSTER)/logs/5_place.log
	touch $@

.PHONY: cluster-synth cluster-floorplan cluster-pdn cluster-grid cluster-scan cluster-global cluster-place
cluster-synth: $(CLUSTER)/stamps/1_synth.$(CLUSTER_SYNTH_KEY)
cluster-floorplan cluster-pdn cluster-grid cluster-scan cluster-global cluster-place: cluster-synth $(TILE_VIEW_TARGET)
	$(MAKE) --no-print-directory $@-stage

.PHONY: cluster-floorplan-stage cluster-pdn-stage cluster-grid-stage cluster-scan-stage cluster-global-stage
.PHONY: cluster-place-stage
cluster-floorplan-stage: $(CLUSTER)/stamps/2_floorplan.$(CLUSTER_FLOORPLAN_KEY)
cluster-pdn-stage: $(CLUSTER)/stamps/3_pdn.$(CLUSTER_PDN_KEY)
cluster-grid-stage: $(CLUSTER)/stamps/grid.$(CLUSTER_GRID_KEY)
cluster-scan-stage: $(CLUSTER)/stamps/4_scan.$(CLUSTER_SCAN_KEY)
cluster-global-stage: $(CLUSTER)/stamps/5_1_global.$(CLUSTER_GLOBAL_KEY)
cluster-place-stage: $(CLUSTER)/stamps/5_place.$(CLUSTER_PLACE_KEY)

# Clock tree, routing and hand-off settings of the top
# The margins are wider than the tile's, since the routed top missed by 70 ps of setup and 12 ps of hold at the
# global route's repair margins of 10 ps (run cluster-11, routed without the repair stage)
CLUSTER_SETUP_MARGIN ?= 30
CLUSTER_HOLD_MARGIN ?= 25
CLUSTER_BACKEND_ENV = $(CLUSTER_ENV) SETUP_MARGIN=$(CLUSTER_SETUP_MARGIN) HOLD_MARGIN=$(CLUSTER_HOLD_MARGIN)
CLUSTER_CTS_KEY := $(call key,$(SETUP) flow/cluster_cts.tcl flow/scan_order.tcl,$(CLUSTER_PLACE_KEY) $(CLUSTER_SETUP_MARGIN) \
  $(CLUSTER_HOLD_MARGIN))

# Build the top's register trees and the tile trunk, then repair setup and hold at both corners
$(CLUSTER)/stamps/6_cts.$(CLUSTER_CTS_KEY): $(CLUSTER)/stamps/5_place.$(CLUSTER_PLACE_KEY)
	$(call clear,$(CLUSTER),6_cts 7_1_grt 7_2_route 7_3_eco 7_4_trim final views)
	$(CLUSTER_BACKEND_ENV) $(OPENROAD) flow/cluster_cts.tcl 2>&1 | tee $(CLUSTER)/logs/6_cts.log
	touch $@

CLUSTER_GRT_KEY := $(call key,$(SETUP) flow/cluster_global_route.tcl,$(CLUSTER_CTS_KEY))
CLUSTER_ROUTE_KEY := $(call key,$(SETUP) flow/cluster_route.tcl,$(CLUSTER_GRT_KEY))
CLUSTER_ECO_KEY := $(call key,$(SETUP) flow/extract.tcl flow/cluster_eco.tcl flow/eco_procs.tcl,$(CLUSTER_ROUTE_KEY))
CLUSTER_TRIM_KEY := $(call key,$(SETUP) flow/cluster_trim.tcl flow/eco_procs.tcl,$(CLUSTER_ECO_KEY))

# The final stage takes the repaired and trimmed top, or with CLUSTER_ECO=0 the routed top as it stands
CLUSTER_ECO ?= 1
CLUSTER_FINAL_SOURCE := $(if $(filter 1,$(CLUSTER_ECO)),7_4_trim,7_2_route)
CLUSTER_FINAL_AFTER := $(if $(filter 1,$(CLUSTER_ECO)),7_4_trim.$(CLUSTER_TRIM_KEY),7_2_route.$(CLUSTER_ROUTE_KEY))
CLUSTER_FINAL_KEY := $(call key,$(SETUP) flow/cluster_final.tcl $(TILE)/final.gds,$(CLUSTER_FINAL_AFTER))
CLUSTER_VIEWS_KEY := $(call key,$(SETUP) flow/views.tcl flow/view_arcs.tcl flow/view_liberty.py constraints/buffet_cluster.common.tcl,$(CLUSTER_FINAL_KEY))

# Route the top, globally first so that overflow and timing are judged before detailed routing
$(CLUSTER)/stamps/7_1_grt.$(CLUSTER_GRT_KEY): $(CLUSTER)/stamps/6_cts.$(CLUSTER_CTS_KEY)
	$(call clear,$(CLUSTER),7_1_grt 7_2_route 7_3_eco 7_4_trim final views)
	$(CLUSTER_BACKEND_ENV) $(OPENROAD) flow/cluster_global_route.tcl 2>&1 | tee $(CLUSTER)/logs/7_1_grt.log
	touch $@

$(CLUSTER)/stamps/7_2_route.$(CLUSTER_ROUTE_KEY): $(CLUSTER)/stamps/7_1_grt.$(CLUSTER_GRT_KEY)
	$(call clear,$(CLUSTER),7_2_route 7_3_eco 7_4_trim final views)
	$(CLUSTER_BACKEND_ENV) $(OPENROAD) flow/cluster_route.tcl 2>&1 | tee $(CLUSTER)/logs/7_2_route.log
	touch $@

# Repair the extracted routed top by threshold swaps, sizing, clock pin moves and hold buffers laid or taken out,
# and route it again
$(CLUSTER)/stamps/7_3_eco.$(CLUSTER_ECO_KEY): $(CLUSTER)/stamps/7_2_route.$(CLUSTER_ROUTE_KEY)
	$(call clear,$(CLUSTER),7_3_eco 7_4_trim final views)
	$(CLUSTER_BACKEND_ENV) EXTRACT_STAGE=7_2_route $(OPENROAD) flow/extract.tcl 2>&1 | tee $(CLUSTER)/logs/7_2_extract.log
	$(CLUSTER_BACKEND_ENV) $(OPENROAD) flow/cluster_eco.tcl 2>&1 | tee $(CLUSTER)/logs/7_3_eco.log
	touch $@

# Swap cells of the last setup misses to SLVT where the hold margin allows, with no move and no new route
$(CLUSTER)/stamps/7_4_trim.$(CLUSTER_TRIM_KEY): $(CLUSTER)/stamps/7_3_eco.$(CLUSTER_ECO_KEY)
	$(call clear,$(CLUSTER),7_4_trim final views)
	$(CLUSTER_BACKEND_ENV) $(OPENROAD) flow/cluster_trim.tcl 2>&1 | tee $(CLUSTER)/logs/7_4_trim.log
	touch $@

# Write the final database, DEF, netlist and timing, then stream the GDS with the cells and the tile
# The platform ships no layout of fakeram_256x64, so its cell stays empty in the GDS, as in the stock flow.
CLUSTER_LEFS = $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE)/buffet_tile.lef
$(CLUSTER)/stamps/final.$(CLUSTER_FINAL_KEY): $(CLUSTER)/stamps/$(CLUSTER_FINAL_AFTER)
	$(call clear,$(CLUSTER),final views)
	$(CLUSTER_BACKEND_ENV) FINAL_SOURCE=$(CLUSTER_FINAL_SOURCE) $(OPENROAD) flow/cluster_final.tcl 2>&1 | tee $(CLUSTER)/logs/final.log
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) --output $(CLUSTER)/final.lyt \
	  --reference-dir $(CLUSTER) --lef-files $(CLUSTER_LEFS)
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=buffet_cluster -rd in_def=$(CLUSTER)/final.def \
	  -rd in_files="$(KIT_GDS) $(TILE)/final.gds" -rd seal_file= -rd out_file=$(CLUSTER)/final.gds \
	  -rd tech_file=$(CLUSTER)/final.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 \
	  | tee $(CLUSTER)/logs/final_gds.log
	touch $@

# Write the hand-off views, one corner a session
$(CLUSTER)/stamps/views.$(CLUSTER_VIEWS_KEY): $(CLUSTER)/stamps/final.$(CLUSTER_FINAL_KEY)
	$(call clear,$(CLUSTER),views)
	$(CLUSTER_BACKEND_ENV) VIEW_CORNER=slow $(OPENROAD) flow/views.tcl 2>&1 | tee $(CLUSTER)/logs/views_slow.log
	$(CLUSTER_BACKEND_ENV) VIEW_CORNER=typical $(OPENROAD) flow/views.tcl 2>&1 \
	  | tee $(CLUSTER)/logs/views_typical.log
	$(CLUSTER_BACKEND_ENV) VIEW_CORNER=fast $(OPENROAD) flow/views.tcl 2>&1 | tee $(CLUSTER)/logs/views_fast.log
	touch $@

# The top's back end takes the routed tile's views and layout
.PHONY: cluster-cts cluster-grt cluster-route cluster-eco cluster-trim cluster-final cluster-views
.PHONY: cluster-picture
cluster-cts cluster-grt cluster-route cluster-eco cluster-trim cluster-final cluster-views: cluster-synth tile-views
	$(MAKE) --no-print-directory $@-stage

.PHONY: cluster-cts-stage cluster-grt-stage cluster-route-stage cluster-eco-stage cluster-trim-stage cluster-final-stage
.PHONY: cluster-views-stage
cluster-cts-stage: $(CLUSTER)/stamps/6_cts.$(CLUSTER_CTS_KEY)
cluster-grt-stage: $(CLUSTER)/stamps/7_1_grt.$(CLUSTER_GRT_KEY)
cluster-route-stage: $(CLUSTER)/stamps/7_2_route.$(CLUSTER_ROUTE_KEY)
cluster-eco-stage: $(CLUSTER)/stamps/7_3_eco.$(CLUSTER_ECO_KEY)
cluster-trim-stage: $(CLUSTER)/stamps/7_4_trim.$(CLUSTER_TRIM_KEY)
cluster-final-stage: $(CLUSTER)/stamps/final.$(CLUSTER_FINAL_KEY)
cluster-views-stage: $(CLUSTER)/stamps/views.$(CLUSTER_VIEWS_KEY)

# Picture of the routed top for the README and the run records
cluster-picture: cluster-final
	klayout -zz -r flow/picture.py -rd size=900 -rd source=$(CLUSTER)/final.def \
	  -rd picture=runs/buffet_cluster_final.png -rd lefs="$(CLUSTER_LEFS)"

# Tile through global placement, failing on constraint, macro or supply faults and on the floorplan rules
# Continuous integration: function of both levels, the tile through global placement, early sign-off of both
SIGNOFF_CI := build/signoff_ci
SIGNOFF_CORES ?= 4
.PHONY: ci ci-flow ci-function-tile ci-function-cluster ci-early-tile ci-early-cluster
ci: ci-function-tile ci-function-cluster ci-early-tile ci-early-cluster

# Run the bench, its coverage and its mutants at each level
ci-function-tile ci-function-cluster: ci-function-%:
	signoff run signoff/buffet_$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/$*_function

# Take the tile through global placement and hold it to the flow's gates and the floorplan targets
ci-flow: tile-global
	$(TILE_ENV) CHECK_STAGE=5_1_global $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(TILE)/logs/ci_checks.log
	$(TILE_ENV) CHECK_STAGE=5_1_global $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(TILE)/logs/ci_check_floorplan.log

# Judge the constraints early, the tile on its placed database and the top on its netlist
ci-early-tile: ci-flow
	signoff run signoff/buffet_tile.toml -j $(SIGNOFF_CORES) --early $(TILE)/5_1_global.odb --out $(SIGNOFF_CI)/tile_early

ci-early-cluster: cluster-synth
	signoff run signoff/buffet_cluster.toml -j $(SIGNOFF_CORES) --early $(CLUSTER)/1_synth.v \
	  -D tile_views=build/no_tile_views --out $(SIGNOFF_CI)/cluster_early

# Floorplan and scan targets of both placed levels
.PHONY: check check-tile check-cluster
check: check-tile check-cluster
check-tile: tile-place
	$(TILE_ENV) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TILE)/logs/check_floorplan.log
check-cluster: cluster-place
	$(CLUSTER_ENV) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(CLUSTER)/logs/check_floorplan.log

# Layout pictures for the run records
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
.PHONY: pictures
pictures: tile-place cluster-place
	$(TILE_ENV) $(OPENROAD) flow/write_def.tcl
	$(CLUSTER_ENV) $(OPENROAD) flow/write_def.tcl
	klayout -zz -r flow/picture.py -rd size=300 -rd source=$(TILE)/5_place.def \
	  -rd picture=runs/buffet_tile_place.png -rd lefs="$(KIT_LEFS)"
	klayout -zz -r flow/picture.py -rd size=900 -rd source=$(CLUSTER)/5_place.def \
	  -rd picture=runs/buffet_cluster_place.png \
	  -rd lefs="$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE)/buffet_tile.lef"

# Project checks that the sign-off does not make

# Power of idle, two-tile and full load, from gate-level activity of both levels' netlists
POWER_DIR ?= $(ROOT)/build/power$(if $(VARIANT),/$(VARIANT))
POWER_RUNS := idle stream workload
POWER_LIMITS := idle 0.15 stream 0.45
POWER_FULL_RUN := workload
POWER_SCOPE := power_bench/bench/dut
POWER_VT := RVT LVT SLVT
POWER_CLOCK_NS := 0.888
POWER_THREADS ?= 2
DESIGN_FILES = $(addprefix $(ROOT)/,$(shell python3 -c 'import json, sys; d = json.load(open("designs/buffet_cluster.json")); \
  print(" ".join(d[sys.argv[1]] if sys.argv[1] == "files" else d["bench"]["files"]))' $(1)))
POWER_RTL_FILES := $(call DESIGN_FILES,files)
POWER_BENCH_FILES := $(ROOT)/sim/sram_fault_pkg.sv $(ROOT)/sim/fakeram_256x64.sv $(call DESIGN_FILES,bench)
VERILATE = verilator --binary --timing -j $(POWER_THREADS) -Wno-fatal -Wno-lint -Wno-style

# The top's routed netlist and parasitics once they exist, else its placed database with estimated parasitics
ifneq ($(wildcard $(CLUSTER)/final.v),)
POWER_TOP_STAGE := routed
POWER_TOP_NETLIST := $(CLUSTER)/final.v
POWER_TOP_SPEF := $(firstword $(wildcard $(CLUSTER)/buffet_cluster_slow.spef) $(CLUSTER)/final.spef)
else
POWER_TOP_STAGE := placed
POWER_TOP_NETLIST := $(POWER_DIR)/estimate/buffet_cluster.v
POWER_TOP_SPEF := $(POWER_DIR)/estimate/buffet_cluster.spef
endif
POWER_TILE_NETLIST := $(TILE)/final.v
POWER_TILE_SPEF := $(firstword $(wildcard $(TILE)/buffet_tile_slow.spef) $(TILE)/final.spef)

POWER_CELLS_KEY := $(call key,/dev/null,$(POWER_VT))
# The estimate follows the placed database alone, so that an edit to the report rebuilds no bench
POWER_ESTIMATE_KEY := $(call key,$(CLUSTER)/5_place.odb $(SETUP))
POWER_RTL_KEY := $(call key,$(POWER_RTL_FILES) $(POWER_BENCH_FILES))
# The clock gate has no Liberty function: both flavours are modelled by hand
ICG_MODELS := $(ROOT)/sim/ICGx1_ASAP7_75t_R.sv $(ROOT)/sim/ICGx1_ASAP7_75t_SL.sv
POWER_GATES_KEY := $(call key,$(POWER_TILE_NETLIST) $(if $(filter routed,$(POWER_TOP_STAGE)),$(POWER_TOP_NETLIST)) \
  $(ICG_MODELS) $(ROOT)/sim/power_bench.sv $(ROOT)/rtl/buffet_pkg.sv $(POWER_BENCH_FILES),\
  $(POWER_CELLS_KEY) $(POWER_ESTIMATE_KEY))

# Model the kit's cells from their Liberty functions, tracing only their outputs
# OpenSTA takes a load pin's activity from its driver, and tracing every pin made the bench's C++ too large to
# compile in reasonable time. The clock gate has no Liberty function, so its model is written by hand.
$(POWER_DIR)/stamps/cells.$(POWER_CELLS_KEY):
	$(call clear,$(POWER_DIR),cells gates activity_*)
	mkdir -p $(POWER_DIR)/stamps $(POWER_DIR)/logs
	yosys -q -l $(POWER_DIR)/logs/cells.log -p "$(foreach vt,$(POWER_VT),$(foreach file,\
	  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*),read_liberty -ignore_miss_func $(file);)) \
	  write_verilog -noattr $(POWER_DIR)/cells_untraced.v"
	awk '/^module / { print; print "  /*verilator tracing_off*/"; next } \
	  /^  output / { print "  /*verilator tracing_on*/"; print; output = 1; next } \
	  output && /^  wire / { print; print "  /*verilator tracing_off*/"; output = 0; next } \
	  { print }' $(POWER_DIR)/cells_untraced.v > $(POWER_DIR)/cells.v
	touch $@

# Write the placed top's netlist and estimated parasitics
$(POWER_DIR)/stamps/estimate.$(POWER_ESTIMATE_KEY):
	$(call clear,$(POWER_DIR),estimate gates activity_*)
	mkdir -p $(POWER_DIR)/stamps $(POWER_DIR)/logs $(POWER_DIR)/estimate
	$(CLUSTER_ENV) VIEW_CORNER=slow POWER_STEP=estimate TOP_NETLIST=$(POWER_TOP_NETLIST) TOP_SPEF=$(POWER_TOP_SPEF) \
	  openroad -no_init -exit -threads $(POWER_THREADS) scripts/power.tcl 2>&1 | tee $(POWER_DIR)/logs/estimate.log
	touch $@

# Build the RTL bench, whose runs give each load's window
$(POWER_DIR)/stamps/rtl.$(POWER_RTL_KEY):
	$(call clear,$(POWER_DIR),rtl window_*)
	mkdir -p $(POWER_DIR)/stamps $(POWER_DIR)/logs
	rm -rf $(POWER_DIR)/rtl
	$(VERILATE) --top-module buffet_cluster_tb --Mdir $(POWER_DIR)/rtl -o bench \
	  $(POWER_RTL_FILES) $(POWER_BENCH_FILES) > $(POWER_DIR)/logs/rtl_build.log 2>&1
	touch $@

# Run each load on RTL and keep its window
$(POWER_DIR)/stamps/window_%.$(POWER_RTL_KEY): $(POWER_DIR)/stamps/rtl.$(POWER_RTL_KEY)
	rm -f $(POWER_DIR)/stamps/window_$*.*
	mkdir -p $(POWER_DIR)/$*
	cd $(ROOT) && $(POWER_DIR)/rtl/bench +test=$* +period_ns=$(POWER_CLOCK_NS) > $(POWER_DIR)/$*/rtl.log
	grep -qx 'BENCH PASS' $(POWER_DIR)/$*/rtl.log
	! grep -q 'BENCH FAIL' $(POWER_DIR)/$*/rtl.log
	sed -n 's/^FIGURE window_\(start\|end\)_ns \([0-9]*\)$$/\2/p' $(POWER_DIR)/$*/rtl.log | paste -sd ' ' \
	  > $(POWER_DIR)/$*/window
	cat $(POWER_DIR)/$*/window
	touch $@

# Build the bench around both levels' netlists, tracing the cells' outputs and the top's ports
$(POWER_DIR)/stamps/gates.$(POWER_GATES_KEY): $(POWER_DIR)/stamps/cells.$(POWER_CELLS_KEY) \
  $(if $(filter placed,$(POWER_TOP_STAGE)),$(POWER_DIR)/stamps/estimate.$(POWER_ESTIMATE_KEY))
	$(call clear,$(POWER_DIR),gates activity_*)
	rm -rf $(POWER_DIR)/gates
	$(VERILATE) --trace-vcd --trace-underscore --top-module power_bench --Mdir $(POWER_DIR)/gates -o power_bench \
	  $(ROOT)/rtl/buffet_pkg.sv $(POWER_DIR)/cells.v $(ICG_MODELS) $(POWER_TILE_NETLIST) \
	  $(POWER_TOP_NETLIST) $(POWER_BENCH_FILES) $(ROOT)/sim/power_bench.sv > $(POWER_DIR)/logs/gates_build.log 2>&1
	touch $@

# Dump each load's window from the netlists
$(POWER_DIR)/stamps/activity_%.$(POWER_GATES_KEY): $(POWER_DIR)/stamps/gates.$(POWER_GATES_KEY) \
  $(POWER_DIR)/stamps/window_%.$(POWER_RTL_KEY)
	rm -f $(POWER_DIR)/stamps/activity_$*.* $(POWER_DIR)/$*/activity.vcd
	cd $(ROOT) && read from to < $(POWER_DIR)/$*/window && $(POWER_DIR)/gates/power_bench +test=$* \
	  +period_ns=$(POWER_CLOCK_NS) +power_from_ns=$$from +power_to_ns=$$to +power_dump=$(POWER_DIR)/$*/activity.vcd \
	  > $(POWER_DIR)/$*/gates.log
	touch $@

# Keep the window stamps, which make would otherwise take for intermediate files
.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/stamps/window_$(run).$(POWER_RTL_KEY))

.PHONY: power power-activity power-activity-stage power-report
power-activity: tile-views cluster-views
	$(MAKE) --no-print-directory $@-stage
power-activity-stage: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/stamps/activity_$(run).$(POWER_GATES_KEY))

# Report each load's power and judge the ratios
power: power-activity
	$(MAKE) --no-print-directory power-report
power-report:
	POWER_STEP=report POWER_DIR=$(POWER_DIR) POWER_RUNS="$(POWER_RUNS)" FULL_RUN=$(POWER_FULL_RUN) \
	  POWER_LIMITS="$(POWER_LIMITS)" POWER_SCOPE=$(POWER_SCOPE) PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="$(PLACE_VT)" \
	  SRAM_LIB=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib SDC_FILE=$(CLUSTER_SDC) TOP_STAGE=$(POWER_TOP_STAGE) \
	  TOP_NETLIST=$(POWER_TOP_NETLIST) TOP_SPEF=$(POWER_TOP_SPEF) TILE_NETLIST=$(POWER_TILE_NETLIST) \
	  TILE_SPEF=$(POWER_TILE_SPEF) sta -no_init -exit scripts/power.tcl 2>&1 | tee $(POWER_DIR)/logs/power.log

# Static drop at 1.25 times full load, each level, with maps
# The tile runs first, because the top draws the tile's full-load power and adds the tile's drop to its own.
IR_DIR ?= $(ROOT)/build/ir
IR_MAPS ?= $(IR_DIR)/maps
IR_CLUSTER_STAGE ?= final
IR_ENV = VIEW_CORNER=slow IR_DIR=$(IR_DIR) IR_MAPS=$(IR_MAPS) IR_ACTIVITY=$(ROOT)/build/power/ACTIVITY.txt
IR_TILE = mkdir -p $(IR_DIR) && $(TILE_ENV) $(IR_ENV) IR_STAGE=final $(OPENROAD) scripts/ir_drop.tcl 2>&1 \
  | tee $(IR_DIR)/buffet_tile.log
IR_CLUSTER = mkdir -p $(IR_DIR) && $(CLUSTER_ENV) $(IR_ENV) IR_STAGE=$(IR_CLUSTER_STAGE) $(OPENROAD) \
  scripts/ir_drop.tcl 2>&1 | tee $(IR_DIR)/buffet_cluster.log

.PHONY: ir ir-tile ir-cluster
ir-tile: tile-views power-activity
	$(IR_TILE)
ir-cluster: cluster-views cluster-grid power-activity
	$(IR_CLUSTER)

# Run the top even when the tile misses its share, so that the sum and the maps are still written
# The top's drop reads the bump files of the grid stage, which a build that goes straight to the views does not write.
ir: tile-views cluster-views cluster-grid power-activity
	$(IR_TILE); tile=$$?; $(IR_CLUSTER) && exit $$tile

# Scan flush of both levels and four-state simulation of the top
SIMS := $(ROOT)/build/sims
TILE_FLUSH_SOURCE ?= $(TILE)/final.v
CLUSTER_FLUSH_SOURCE ?= $(CLUSTER)/final.v
TILE_FLUSH_CHAINS := clk t_scan_in t_scan_out
CLUSTER_FLUSH_CHAINS := $(CLUSTER_TILE_CHAINS) $(CLUSTER_SCAN_CHAINS)

.PHONY: sims scan-flush scan-flush-tile scan-flush-cluster four-state
sims: scan-flush four-state
scan-flush: scan-flush-tile scan-flush-cluster

# Shift a pattern through every chain of each level's netlist, the top with the tile's netlist in each copy
scan-flush-tile: tile-final
	mkdir -p $(SIMS)
	$(TILE_ENV) FLUSH_SOURCE=$(TILE_FLUSH_SOURCE) FLUSH_DIR=$(SIMS)/$(notdir $(TILE))/scan_flush \
	  FLUSH_CHAINS="$(TILE_FLUSH_CHAINS)" scripts/scan_flush.sh 2>&1 | tee $(SIMS)/$(notdir $(TILE))_scan_flush.log

scan-flush-cluster: tile-final cluster-final
	mkdir -p $(SIMS)
	$(CLUSTER_ENV) FLUSH_SOURCE=$(CLUSTER_FLUSH_SOURCE) FLUSH_DIR=$(SIMS)/$(notdir $(CLUSTER))/scan_flush \
	  FLUSH_CHAINS="$(CLUSTER_FLUSH_CHAINS)" FLUSH_BLOCK_NETLIST=$(TILE_FLUSH_SOURCE) \
	  FLUSH_BLOCK_CHAINS="$(TILE_FLUSH_CHAINS)" scripts/scan_flush.sh 2>&1 | tee $(SIMS)/$(notdir $(CLUSTER))_scan_flush.log

# Check that no control output of the top's RTL is unknown after reset
four-state:
	mkdir -p $(SIMS)
	FOUR_STATE_DIR=$(SIMS)/four_state scripts/four_state.sh 2>&1 | tee $(SIMS)/four_state.log

# Run the top's testbench at the other sizes that the specification allows, outside CI
# Each size takes about 15 minutes, nearly all of it the C++ build of one large file, so give -j 2 for both.
ENTRIES_SIZES ?= 24 40
.PHONY: entries-bench
entries-bench: $(addprefix entries-bench-,$(ENTRIES_SIZES))
entries-bench-%:
	mkdir -p $(SIMS)
	ENTRIES_DIR=$(SIMS)/entries_$* BENCH_JOBS=$(SIGNOFF_CORES) scripts/entries_bench.sh $* 2>&1 | tee $(SIMS)/entries_$*.log

# Flat timing across the tile boundary, one sta session a mode and corner
# The tile is read as its netlist, so its own timing views stay out of the library list. The top is
# also timed in func on the tile's views, and the views are held to the flat slack at the tile pins.
FLAT_TOP ?= $(CLUSTER)
FLAT_MODES := func mbist shift
VIEW_TOLERANCE_PS := 5
FLAT_ENV = $(STAGE_ENV) MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib SLOW_LIBS= TYPICAL_LIBS= FAST_LIBS= \
  CLUSTER_DIR=$(FLAT_TOP) TILE_DIR=$(TILE) OUT_DIR=$(FLAT_TOP)/reports/flat
VIEW_ENV = $(FLAT_ENV) SLOW_LIBS=$(TILE_VIEWS)/buffet_tile_slow.lib FAST_LIBS=$(TILE_VIEWS)/buffet_tile_fast.lib \
  TILE_AS=view MODE=func SDC_FILE=$(ROOT)/constraints/buffet_cluster.func.sdc

.PHONY: flat-timing flat-timing-run
flat-timing: tile-views cluster-views
	$(MAKE) --no-print-directory $@-run

flat-timing-run:
	mkdir -p $(FLAT_TOP)/reports/flat $(FLAT_TOP)/logs
	rm -f $(FLAT_TOP)/reports/flat/*.pins
	failed=0; \
	for corner in slow fast; do \
	  $(VIEW_ENV) VIEW_CORNER=$$corner sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl 2>&1 \
	    | tee $(FLAT_TOP)/logs/view_func_$$corner.log || failed=1; \
	  for mode in $(FLAT_MODES); do \
	    $(FLAT_ENV) VIEW_CORNER=$$corner MODE=$$mode SDC_FILE=$(ROOT)/constraints/buffet_cluster.$$mode.sdc \
	      sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl 2>&1 \
	      | tee $(FLAT_TOP)/logs/flat_$${mode}_$$corner.log || failed=1; \
	  done; \
	  python3 scripts/view_compare.py $(FLAT_TOP)/reports/flat/view_func_$$corner.pins \
	    $(FLAT_TOP)/reports/flat/flat_func_$$corner.pins $$corner $(VIEW_TOLERANCE_PS) \
	    | tee $(FLAT_TOP)/logs/view_compare_$$corner.log || failed=1; \
	done; \
	grep -h -E '^(func|mbist|shift) .* setup WNS' $(FLAT_TOP)/logs/flat_*.log; \
	grep -h -E '^(PASS|FAIL) tile views' $(FLAT_TOP)/logs/view_compare_*.log; \
	if [ $$failed = 0 ]; then echo "PASS flat timing"; else echo "FAIL flat timing"; exit 1; fi

# Design targets of both levels, from their final databases
TILE_TARGET_STAGE ?= final
CLUSTER_TARGET_STAGE ?= final
TARGETS_LOG ?= $(CLUSTER)/logs/design_targets.log

.PHONY: design-targets design-targets-run
design-targets: tile-final cluster-final
	$(MAKE) --no-print-directory $@-run

design-targets-run:
	mkdir -p $(dir $(TARGETS_LOG))
	TILE_DIR=$(TILE) CLUSTER_DIR=$(CLUSTER) TILE_STAGE=$(TILE_TARGET_STAGE) CLUSTER_STAGE=$(CLUSTER_TARGET_STAGE) \
	  $(OPENROAD) scripts/design_targets.tcl 2>&1 | tee $(TARGETS_LOG)

# Full sign-off: both levels to GDS, the sign-off command at each level, then the project's own checks
# Use make -k, so that one failing check leaves the others to run. The top's levels check reads the tile's
# run from build/signoff/buffet_tile.
.PHONY: signoff signoff-tile signoff-cluster signoff-checks
signoff: signoff-tile signoff-cluster signoff-checks

signoff-tile: tile-views
	signoff run signoff/buffet_tile.toml -j $(SIGNOFF_CORES) 2>&1 | tee $(TILE)/logs/signoff.log

signoff-cluster: signoff-tile cluster-views cluster-grid
	signoff run signoff/buffet_cluster.toml -j $(SIGNOFF_CORES) -D top=$(CLUSTER) 2>&1 | tee $(CLUSTER)/logs/signoff.log

signoff-checks: power ir scan-flush four-state flat-timing design-targets

# Protocol models
.PHONY: model
model:
	$(MAKE) -C model
