# cae_top implementation

TOP_DIR := $(BUILD)/cae_top
TOP_RTL := $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/common/*.v))
TOP_TILE_RTL := rtl/tile/cae_tile.v
TOP_SDC := constraints/cae_top.sdc
TOP_COMMON := flow/common/platform.tcl flow/common/open.tcl flow/top/open.tcl

# Tile views from the tile flow
# TOP_TILE_VIEWS_DIR=$(BUILD)/cae_tile/abstract builds the top against the
# tile's abstract after its global routing, while the tile is routed in
# detail.
TOP_TILE_VIEWS_DIR ?= $(BUILD)/cae_tile/views
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS_DIR)/cae_tile.lef
TOP_TILE_LIB_SS ?= $(TOP_TILE_VIEWS_DIR)/cae_tile_SS.lib
TOP_TILE_LIB_FF ?= $(TOP_TILE_VIEWS_DIR)/cae_tile_FF.lib
TOP_TILE_GDS ?= $(BUILD)/cae_tile/6_final.gds
TOP_TILE_VIEWS := $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF)
# The repair ECO on the routed top times the tiles with their final views,
# whichever views the top was built against.
TOP_TILE_FINAL_LIB_SS ?= $(BUILD)/cae_tile/views/cae_tile_SS.lib
TOP_TILE_FINAL_LIB_FF ?= $(BUILD)/cae_tile/views/cae_tile_FF.lib

TOP_ENV := DESIGN=cae_top BUILD_DIR=$(TOP_DIR) LEVEL_DIR=flow/top SDC_FILE=$(TOP_SDC) \
	TOP_LAYER=M7 CLOCK_PERIOD_PS=941 PLACE_DENSITY=0.60 TMPDIR=/tmp \
	TILE_LEF=$(abspath $(TOP_TILE_LEF)) TILE_LIB_SS=$(abspath $(TOP_TILE_LIB_SS)) \
	TILE_LIB_FF=$(abspath $(TOP_TILE_LIB_FF)) TILE_GDS=$(abspath $(TOP_TILE_GDS))

# Run one stage, keep its log and show its progress lines
# $(1) stage name, $(2) command
define top_run
	@mkdir -p $(TOP_DIR)/logs
	@echo "top: $(1)"
	@set -o pipefail; start=$$(date +%s); \
	$(TOP_ENV) $(2) 2>&1 | tee $(TOP_DIR)/logs/$(1).log \
		| awk '/^[a-z]+: |ERROR|Error/ { print; fflush() }' \
		|| { echo "top: $(1) failed, see $(TOP_DIR)/logs/$(1).log"; exit 1; }; \
	echo "top: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Routing passes
# The top is routed once with the router bounded at iteration
# TOP_ROUTE1_END_ITER (5_route), 0 by default: that pass only gives the repair
# ECO its extracted parasitics, and the ECO takes up every wire. On the top
# of 2003859 iteration 0 took 24 of the pass's 72 minutes and left 25,579
# violations, iterations 1 to 3 took 48 minutes more (runs/top_spine_route.rst).
# The repair ECO then rebalances the clock branches, repairs slew,
# capacitance and hold on the extracted parasitics (5_2_eco), and the
# repaired top is routed again (5_3, 5_4), with no bound unless
# TOP_ROUTE2_END_ITER gives one.
# TOP_ECO_PASS=0 finishes from 5_route instead, which saves about 1.5 hours
# and leaves the top unrepaired after the tree.
# The trim ECO (5_5_trim) then repairs setup on the final parasitics by
# flavour swaps alone, which keep every wire. The final repair ECO
# (5_6_repair) repairs slew, capacitance, setup and hold on the trimmed
# top's final parasitics, legalizes the new cells alone, checks pin access
# and routes the top's data nets again in detail (TOP_REPAIR_WIRES), about
# 75 minutes at a peak of 28 GB, so it must run alone. The router lays the
# clock nets again too, which moves clock arrivals by up to 22 ps at FF, so
# a second trim (5_7_trim) follows on the repaired top's own parasitics: it
# also slows the delay chain of the axi_clk branch while hold into the core
# clock misses, and the clock leaf of registers that still miss setup
# (runs/top_repair_route.rst). TOP_REPAIR=0 finishes from the first trim.
# TOP_TRIM=0 finishes from 5_4_route.
TOP_ECO_PASS ?= 1
TOP_TRIM ?= 1
TOP_REPAIR ?= 1
TOP_ROUTE1_END_ITER ?= 0
TOP_ROUTE2_END_ITER ?=
TOP_REPAIR_SETUP_MARGIN_PS ?= 10
# Flat timing read hold at the tiles' collection outputs about 3 ps worse
# than the tile's FF view, and on the top of 8305ca6 it read the worst hold
# path within 0.1 ps of sign-off (runs/top_port_unshare.rst). The final
# hold repair keeps 5 ps, which there covered 59 endpoints at FF, against
# 187 with 10 ps, since each new cell adds nets for the router.
TOP_REPAIR_HOLD_MARGIN_PS ?= 5
TOP_REPAIR_END_ITER ?=
# The wires that the repair ECO lays again: "changed" takes up only the
# wires of the nets that the repairs change (on the top of 8305ca6 its
# router stopped with DRT-1231 in each try); "data" takes up every wire but
# the clock nets' and routes them again in detail along their global
# routes, which stay those of the second pass except on the changed nets.
TOP_REPAIR_WIRES ?= data
ifeq ($(TOP_ECO_PASS),1)
ifeq ($(TOP_TRIM),1)
ifeq ($(TOP_REPAIR),1)
TOP_ROUTED := 5_7_trim
else
TOP_ROUTED := 5_5_trim
endif
else
TOP_ROUTED := 5_4_route
endif
else
TOP_ROUTED := 5_route
endif

top_openroad = openroad -no_init -exit -threads 4 flow/top/$(1).tcl

# Inputs of each stage
# A stage is redone only when the hash of its inputs changes.
TOP_INPUTS_synth := $(TOP_RTL) $(TOP_TILE_RTL) flow/top/synth.tcl flow/common/platform.tcl
TOP_INPUTS_scan := $(TOP_DIR)/1_synth.v flow/top/scan.tcl $(TOP_TILE_VIEWS) $(TOP_COMMON)
TOP_INPUTS_floorplan := $(TOP_DIR)/1_scan.odb flow/top/floorplan.tcl $(TOP_SDC) $(TOP_COMMON)
TOP_INPUTS_pdn := $(TOP_DIR)/2_1_floorplan.odb flow/top/pdn.tcl $(TOP_COMMON)
TOP_INPUTS_global_place := $(TOP_DIR)/2_2_pdn.odb flow/top/place_global.tcl \
	flow/common/scan_stitch.tcl flow/top/scan_chains.tcl $(TOP_SDC) $(TOP_COMMON)
TOP_INPUTS_place := $(TOP_DIR)/3_1_global_place.odb flow/top/place_detail.tcl $(TOP_SDC) $(TOP_COMMON)
TOP_INPUTS_cts := $(TOP_DIR)/3_place.odb flow/top/cts.tcl flow/top/clock_trunk.tcl $(TOP_TILE_LIB_SS) $(TOP_SDC) $(TOP_COMMON)
TOP_INPUTS_global_route := $(TOP_DIR)/4_cts.odb flow/top/route_global.tcl $(TOP_SDC) $(TOP_COMMON)
TOP_INPUTS_route := $(TOP_DIR)/5_1_global_route.odb $(TOP_DIR)/hash/route_bounds flow/top/route_detail.tcl \
	$(TOP_SDC) $(TOP_COMMON)
TOP_INPUTS_eco := $(TOP_DIR)/5_route.odb $(TOP_DIR)/5_route.spef flow/top/eco.tcl flow/top/clock_trunk.tcl \
	flow/top/clock_balance.tcl flow/top/port_chains.tcl $(TOP_TILE_FINAL_LIB_SS) $(TOP_TILE_FINAL_LIB_FF) $(TOP_SDC) $(TOP_COMMON)
TOP_INPUTS_global_reroute := $(TOP_DIR)/5_2_eco.odb flow/top/route_global.tcl $(TOP_SDC) $(TOP_COMMON)
TOP_INPUTS_reroute := $(TOP_DIR)/5_3_global_route.odb $(TOP_DIR)/hash/route_bounds flow/top/route_detail.tcl \
	$(TOP_SDC) $(TOP_COMMON)
TOP_INPUTS_trim := $(TOP_DIR)/5_4_route.odb $(TOP_DIR)/5_4_route.spef flow/top/trim.tcl flow/top/vt_trim.tcl \
	$(TOP_TILE_FINAL_LIB_SS) $(TOP_TILE_FINAL_LIB_FF) $(TOP_SDC) $(TOP_COMMON)
TOP_INPUTS_repair := $(TOP_DIR)/5_5_trim.odb $(TOP_DIR)/5_4_route.spef $(TOP_DIR)/hash/repair_settings flow/top/repair.tcl \
	flow/top/port_chains.tcl flow/common/eco_route.tcl \
	$(TOP_TILE_FINAL_LIB_SS) $(TOP_TILE_FINAL_LIB_FF) $(TOP_SDC) $(TOP_COMMON)
TOP_INPUTS_retrim := $(TOP_DIR)/5_6_repair.odb $(TOP_DIR)/5_6_repair.spef flow/top/trim.tcl flow/top/vt_trim.tcl \
	$(TOP_TILE_FINAL_LIB_SS) $(TOP_TILE_FINAL_LIB_FF) $(TOP_SDC) $(TOP_COMMON)
TOP_INPUTS_finish := $(TOP_DIR)/$(TOP_ROUTED).odb $(TOP_DIR)/hash/settings $(TOP_TILE_GDS) flow/top/finish.tcl $(TOP_SDC) $(TOP_COMMON)

$(TOP_DIR)/hash/tools: FORCE
	@mkdir -p $(@D)
	@{ yosys -V; openroad -version; } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The routing passes' setting, which the finish stage hashes
$(TOP_DIR)/hash/settings: FORCE
	@mkdir -p $(@D)
	@echo "TOP_ECO_PASS=$(TOP_ECO_PASS) TOP_TRIM=$(TOP_TRIM) TOP_REPAIR=$(TOP_REPAIR)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The final repair ECO's margins and router bound, which it hashes
$(TOP_DIR)/hash/repair_settings: FORCE
	@mkdir -p $(@D)
	@echo "TOP_REPAIR_SETUP_MARGIN_PS=$(TOP_REPAIR_SETUP_MARGIN_PS) TOP_REPAIR_HOLD_MARGIN_PS=$(TOP_REPAIR_HOLD_MARGIN_PS) TOP_REPAIR_END_ITER=$(TOP_REPAIR_END_ITER) TOP_REPAIR_WIRES=$(TOP_REPAIR_WIRES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The router's bound in each pass, which the routing stages hash
$(TOP_DIR)/hash/route_bounds: FORCE
	@mkdir -p $(@D)
	@echo "TOP_ROUTE1_END_ITER=$(TOP_ROUTE1_END_ITER) TOP_ROUTE2_END_ITER=$(TOP_ROUTE2_END_ITER)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_DIR)/hash/%: $(TOP_DIR)/hash/tools FORCE
	@mkdir -p $(@D)
	@sha1sum $(TOP_DIR)/hash/tools $(TOP_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top: inputs of $* changed"; fi

# Stage order
$(TOP_DIR)/hash/scan: $(TOP_DIR)/1_synth.v $(TOP_TILE_VIEWS)
$(TOP_DIR)/hash/floorplan: $(TOP_DIR)/1_scan.odb
$(TOP_DIR)/hash/pdn: $(TOP_DIR)/2_1_floorplan.odb
$(TOP_DIR)/hash/global_place: $(TOP_DIR)/2_2_pdn.odb
$(TOP_DIR)/hash/place: $(TOP_DIR)/3_1_global_place.odb
$(TOP_DIR)/hash/cts: $(TOP_DIR)/3_place.odb
$(TOP_DIR)/hash/global_route: $(TOP_DIR)/4_cts.odb
$(TOP_DIR)/hash/route: $(TOP_DIR)/5_1_global_route.odb $(TOP_DIR)/hash/route_bounds
$(TOP_DIR)/hash/eco: $(TOP_DIR)/5_route.odb $(TOP_TILE_FINAL_LIB_SS) $(TOP_TILE_FINAL_LIB_FF)
$(TOP_DIR)/hash/global_reroute: $(TOP_DIR)/5_2_eco.odb
$(TOP_DIR)/hash/reroute: $(TOP_DIR)/5_3_global_route.odb $(TOP_DIR)/hash/route_bounds
$(TOP_DIR)/hash/trim: $(TOP_DIR)/5_4_route.odb $(TOP_TILE_FINAL_LIB_SS) $(TOP_TILE_FINAL_LIB_FF)
$(TOP_DIR)/hash/repair: $(TOP_DIR)/5_5_trim.odb $(TOP_DIR)/hash/repair_settings $(TOP_TILE_FINAL_LIB_SS) $(TOP_TILE_FINAL_LIB_FF)
$(TOP_DIR)/hash/retrim: $(TOP_DIR)/5_6_repair.odb $(TOP_TILE_FINAL_LIB_SS) $(TOP_TILE_FINAL_LIB_FF)
$(TOP_DIR)/hash/finish: $(TOP_DIR)/$(TOP_ROUTED).odb $(TOP_DIR)/hash/settings $(TOP_TILE_GDS)

# Stages
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/hash/synth
	$(call top_run,1_synth,RTL_FILES="$(abspath $(TOP_RTL))" TILE_RTL=$(abspath $(TOP_TILE_RTL)) \
		yosys -q -c flow/top/synth.tcl)

$(TOP_DIR)/1_scan.odb: $(TOP_DIR)/hash/scan
	$(call top_run,1_scan,$(call top_openroad,scan))

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/hash/floorplan
	$(call top_run,2_1_floorplan,$(call top_openroad,floorplan))

$(TOP_DIR)/2_2_pdn.odb: $(TOP_DIR)/hash/pdn
	$(call top_run,2_2_pdn,$(call top_openroad,pdn))

$(TOP_DIR)/3_1_global_place.odb: $(TOP_DIR)/hash/global_place
	$(call top_run,3_1_global_place,$(call top_openroad,place_global))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/hash/place
	$(call top_run,3_place,$(call top_openroad,place_detail))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/hash/cts
	$(call top_run,4_cts,$(call top_openroad,cts))

$(TOP_DIR)/5_1_global_route.odb: $(TOP_DIR)/hash/global_route
	$(call top_run,5_1_global_route,$(call top_openroad,route_global))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/hash/route
	$(call top_run,5_route,ROUTE_END_ITER=$(TOP_ROUTE1_END_ITER) $(call top_openroad,route_detail))

$(TOP_DIR)/5_2_eco.odb: $(TOP_DIR)/hash/eco
	$(call top_run,5_2_eco,TILE_LIB_SS=$(abspath $(TOP_TILE_FINAL_LIB_SS)) \
		TILE_LIB_FF=$(abspath $(TOP_TILE_FINAL_LIB_FF)) $(call top_openroad,eco))

# Second routing pass, on the ECO's repaired database
$(TOP_DIR)/5_3_global_route.odb: $(TOP_DIR)/hash/global_reroute
	$(call top_run,5_3_global_route,ROUTE_FROM=5_2_eco ROUTE_TO=5_3_global_route $(call top_openroad,route_global))

$(TOP_DIR)/5_4_route.odb: $(TOP_DIR)/hash/reroute
	$(call top_run,5_4_route,ROUTE_FROM=5_3_global_route ROUTE_TO=5_4_route ROUTE_END_ITER=$(TOP_ROUTE2_END_ITER) \
		$(call top_openroad,route_detail))

# Trim ECO on the second pass: flavour swaps, no routing
$(TOP_DIR)/5_5_trim.odb: $(TOP_DIR)/hash/trim
	$(call top_run,5_5_trim,TILE_LIB_SS=$(abspath $(TOP_TILE_FINAL_LIB_SS)) \
		TILE_LIB_FF=$(abspath $(TOP_TILE_FINAL_LIB_FF)) TRIM_FROM=5_4_route TRIM_TO=5_5_trim \
		$(call top_openroad,trim))

# Final repair ECO on the trimmed top: only the touched nets routed again
$(TOP_DIR)/5_6_repair.odb: $(TOP_DIR)/hash/repair
	$(call top_run,5_6_repair,TILE_LIB_SS=$(abspath $(TOP_TILE_FINAL_LIB_SS)) \
		TILE_LIB_FF=$(abspath $(TOP_TILE_FINAL_LIB_FF)) REPAIR_FROM=5_5_trim REPAIR_SPEF=5_4_route \
		REPAIR_TO=5_6_repair REPAIR_THREADS=14 REPAIR_SETUP_MARGIN_PS=$(TOP_REPAIR_SETUP_MARGIN_PS) \
		REPAIR_HOLD_MARGIN_PS=$(TOP_REPAIR_HOLD_MARGIN_PS) REPAIR_END_ITER=$(TOP_REPAIR_END_ITER) REPAIR_WIRES=$(TOP_REPAIR_WIRES) \
		$(call top_openroad,repair))

# Second trim on the repaired top, by flavour swaps alone
$(TOP_DIR)/5_7_trim.odb: $(TOP_DIR)/hash/retrim
	$(call top_run,5_7_trim,TILE_LIB_SS=$(abspath $(TOP_TILE_FINAL_LIB_SS)) \
		TILE_LIB_FF=$(abspath $(TOP_TILE_FINAL_LIB_FF)) TRIM_FROM=5_6_repair TRIM_TO=5_7_trim TRIM_CLOCK_CHAIN="axi_clk clk" TRIM_LEAF_SWAPS=4 \
		$(call top_openroad,trim))

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_DIR)/6_final.gds &: $(TOP_DIR)/hash/finish
	$(call top_run,6_final,FINISH_FROM=$(TOP_ROUTED) $(call top_openroad,finish))

# Floorplan and scan targets
# Each level's placed database and flow settings are held to the targets.
check_floorplan = DESIGN=$(1) DATABASE=$(2) TOP_LAYER=$(3) TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
	openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl

check-floorplan-tile: $(BUILD)/cae_tile/3_1_global_place.odb
	$(call check_floorplan,cae_tile,$<,M6)

check-floorplan-top: $(TOP_DIR)/3_place.odb
	$(call check_floorplan,cae_top,$<,M7)

# Congestion probe after the tree
probe-congestion-top: $(TOP_DIR)/4_cts.odb
	$(TOP_ENV) openroad -no_init -exit -threads 4 scripts/congestion_probe.tcl

.PHONY: top top-synth top-scan top-floorplan top-pdn top-place top-cts top-global-route \
	top-route top-eco top-reroute top-trim top-repair top-retrim top-finish check-floorplan-tile check-floorplan-top \
	probe-congestion-top FORCE
FORCE:

top: top-finish
top-synth: $(TOP_DIR)/1_synth.v
top-scan: $(TOP_DIR)/1_scan.odb
top-floorplan: $(TOP_DIR)/2_1_floorplan.odb
top-pdn: $(TOP_DIR)/2_2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-global-route: $(TOP_DIR)/5_1_global_route.odb
top-route: $(TOP_DIR)/5_route.odb
top-eco: $(TOP_DIR)/5_2_eco.odb
top-reroute: $(TOP_DIR)/5_4_route.odb
top-trim: $(TOP_DIR)/5_5_trim.odb
top-repair: $(TOP_DIR)/5_6_repair.odb
top-retrim: $(TOP_DIR)/5_7_trim.odb
top-finish: $(TOP_DIR)/6_final.gds

# Tile abstract after global routing, one corner a session
TILE_ABSTRACT_ENV := DESIGN=cae_tile BUILD_DIR=$(BUILD)/cae_tile LEVEL_DIR=flow/tile \
	SDC_FILE=constraints/cae_tile.sdc TOP_LAYER=M6 TMPDIR=/tmp

$(BUILD)/cae_tile/abstract/cae_tile.lef: $(BUILD)/cae_tile/5_1_global_route.odb flow/top/tile_abstract.tcl
	$(TILE_ABSTRACT_ENV) openroad -no_init -exit flow/top/tile_abstract.tcl

$(BUILD)/cae_tile/abstract/cae_tile_%.lib: $(BUILD)/cae_tile/5_1_global_route.odb flow/top/tile_abstract.tcl
	$(TILE_ABSTRACT_ENV) VIEW_CORNER=$* openroad -no_init -exit flow/top/tile_abstract.tcl

.PHONY: tile-abstract
tile-abstract: $(foreach view,cae_tile.lef cae_tile_SS.lib cae_tile_FF.lib,$(BUILD)/cae_tile/abstract/$(view))
