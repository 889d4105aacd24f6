# cae_tile implementation

TILE_DIR := $(BUILD)/cae_tile
TILE_RTL := $(sort $(wildcard rtl/tile/*.v)) rtl/common/cae_clock_gate.v
TILE_SDC := constraints/cae_tile.sdc
TILE_COMMON := flow/common/platform.tcl flow/common/open.tcl

TILE_ENV := DESIGN=cae_tile BUILD_DIR=$(TILE_DIR) LEVEL_DIR=flow/tile SDC_FILE=$(TILE_SDC) \
	TOP_LAYER=M6 CLOCK_PERIOD_PS=941 PLACE_DENSITY=0.66 TMPDIR=/tmp

# Run one stage, keep its log and show its progress lines
# $(1) stage name, $(2) command
define tile_run
	@mkdir -p $(TILE_DIR)/logs
	@echo "tile: $(1)"
	@set -o pipefail; start=$$(date +%s); \
	$(TILE_ENV) $(2) 2>&1 | tee $(TILE_DIR)/logs/$(1).log \
		| awk '/^[a-z]+: |ERROR|Error/ { print; fflush() }' \
		|| { echo "tile: $(1) failed, see $(TILE_DIR)/logs/$(1).log"; exit 1; }; \
	echo "tile: $(1) took $$(( $$(date +%s) - start )) s"
endef

tile_openroad = openroad -no_init -exit flow/common/$(1).tcl

# Inputs of each stage
# A stage is redone only when the hash of its inputs changes, so a fresh
# checkout with new file dates rebuilds nothing.
TILE_INPUTS_synth := $(TILE_RTL) flow/common/synth.tcl flow/common/platform.tcl
TILE_INPUTS_scan := $(TILE_DIR)/1_synth.v flow/common/scan.tcl $(TILE_COMMON)
TILE_INPUTS_floorplan := $(TILE_DIR)/1_scan.odb flow/common/floorplan.tcl \
	flow/tile/floorplan.tcl flow/tile/pins.tcl $(TILE_COMMON)
TILE_INPUTS_pdn := $(TILE_DIR)/2_1_floorplan.odb flow/common/pdn.tcl flow/tile/pdn.tcl $(TILE_COMMON)
TILE_INPUTS_global_place := $(TILE_DIR)/2_2_pdn.odb flow/common/place_global.tcl \
	flow/common/scan_stitch.tcl flow/tile/scan_chains.tcl $(TILE_SDC) $(TILE_COMMON)
TILE_INPUTS_place := $(TILE_DIR)/3_1_global_place.odb flow/common/place_detail.tcl $(TILE_SDC) $(TILE_COMMON)
TILE_INPUTS_cts := $(TILE_DIR)/3_place.odb flow/common/cts.tcl $(TILE_SDC) $(TILE_COMMON)
TILE_INPUTS_global_route := $(TILE_DIR)/4_cts.odb flow/common/route_global.tcl $(TILE_SDC) $(TILE_COMMON)
TILE_INPUTS_route := $(TILE_DIR)/5_1_global_route.odb flow/common/route_detail.tcl $(TILE_SDC) $(TILE_COMMON)
TILE_INPUTS_eco := $(TILE_DIR)/5_route.odb $(TILE_DIR)/5_route.spef flow/common/eco.tcl $(TILE_SDC) $(TILE_COMMON)
TILE_INPUTS_finish := $(TILE_DIR)/5_2_eco.odb flow/common/finish.tcl $(TILE_SDC) $(TILE_COMMON)
TILE_INPUTS_views := $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.spef flow/common/views.tcl $(TILE_SDC) $(TILE_COMMON)
TILE_INPUTS_check := $(TILE_DIR)/3_1_global_place.odb scripts/check_tile_gpl.tcl $(TILE_SDC) $(TILE_COMMON)

$(TILE_DIR)/hash/tools: FORCE
	@mkdir -p $(@D)
	@{ yosys -V; openroad -version; klayout -v; } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE_DIR)/hash/%: $(TILE_DIR)/hash/tools FORCE
	@mkdir -p $(@D)
	@sha1sum $(TILE_DIR)/hash/tools $(TILE_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "tile: inputs of $* changed"; fi

# Stage order
$(TILE_DIR)/hash/scan: $(TILE_DIR)/1_synth.v
$(TILE_DIR)/hash/floorplan: $(TILE_DIR)/1_scan.odb
$(TILE_DIR)/hash/pdn: $(TILE_DIR)/2_1_floorplan.odb
$(TILE_DIR)/hash/global_place: $(TILE_DIR)/2_2_pdn.odb
$(TILE_DIR)/hash/place: $(TILE_DIR)/3_1_global_place.odb
$(TILE_DIR)/hash/cts: $(TILE_DIR)/3_place.odb
$(TILE_DIR)/hash/global_route: $(TILE_DIR)/4_cts.odb
$(TILE_DIR)/hash/route: $(TILE_DIR)/5_1_global_route.odb
$(TILE_DIR)/hash/eco: $(TILE_DIR)/5_route.odb
$(TILE_DIR)/hash/finish: $(TILE_DIR)/5_2_eco.odb
$(TILE_DIR)/hash/views: $(TILE_DIR)/6_final.odb
$(TILE_DIR)/hash/check: $(TILE_DIR)/3_1_global_place.odb

# Stages
$(TILE_DIR)/1_synth.v: $(TILE_DIR)/hash/synth
	$(call tile_run,1_synth,RTL_FILES="$(abspath $(TILE_RTL))" yosys -q -l $(TILE_DIR)/logs/1_synth_yosys.log -c flow/common/synth.tcl)

$(TILE_DIR)/1_scan.odb: $(TILE_DIR)/hash/scan
	$(call tile_run,1_scan,$(call tile_openroad,scan))

$(TILE_DIR)/2_1_floorplan.odb: $(TILE_DIR)/hash/floorplan
	$(call tile_run,2_1_floorplan,$(call tile_openroad,floorplan))

$(TILE_DIR)/2_2_pdn.odb: $(TILE_DIR)/hash/pdn
	$(call tile_run,2_2_pdn,$(call tile_openroad,pdn))

$(TILE_DIR)/3_1_global_place.odb: $(TILE_DIR)/hash/global_place
	$(call tile_run,3_1_global_place,$(call tile_openroad,place_global))

$(TILE_DIR)/3_place.odb: $(TILE_DIR)/hash/place
	$(call tile_run,3_place,$(call tile_openroad,place_detail))

$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/hash/cts
	$(call tile_run,4_cts,$(call tile_openroad,cts))

$(TILE_DIR)/5_1_global_route.odb: $(TILE_DIR)/hash/global_route
	$(call tile_run,5_1_global_route,$(call tile_openroad,route_global))

$(TILE_DIR)/5_route.odb: $(TILE_DIR)/hash/route
	$(call tile_run,5_route,$(call tile_openroad,route_detail))

$(TILE_DIR)/5_2_eco.odb: $(TILE_DIR)/hash/eco
	$(call tile_run,5_2_eco,$(call tile_openroad,eco))

$(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.spef $(TILE_DIR)/6_final.gds &: $(TILE_DIR)/hash/finish
	$(call tile_run,6_final,$(call tile_openroad,finish))

$(TILE_DIR)/views/cae_tile.lef: $(TILE_DIR)/hash/views
	$(call tile_run,views,$(call tile_openroad,views))

# Timing views, one corner a session
$(TILE_DIR)/views/cae_tile_%.lib: $(TILE_DIR)/hash/views
	$(call tile_run,views_$*,VIEW_CORNER=$* $(call tile_openroad,views))

# CI check after global placement, one mode a session
$(TILE_DIR)/reports/gpl_check_%.ok: $(TILE_DIR)/hash/check
	@rm -f $@
	$(call tile_run,gpl_check_$*,SIGNOFF_MODE=$* openroad -no_init -exit scripts/check_tile_gpl.tcl)
	@touch $@

.PHONY: tile tile-synth tile-scan tile-floorplan tile-pdn tile-place tile-cts tile-route \
	tile-finish tile-views tile-gpl-check FORCE
FORCE:

tile: tile-finish tile-views
tile-synth: $(TILE_DIR)/1_synth.v
tile-scan: $(TILE_DIR)/1_scan.odb
tile-floorplan: $(TILE_DIR)/2_1_floorplan.odb
tile-pdn: $(TILE_DIR)/2_2_pdn.odb
tile-place: $(TILE_DIR)/3_place.odb
tile-cts: $(TILE_DIR)/4_cts.odb
tile-route: $(TILE_DIR)/5_route.odb
tile-finish: $(TILE_DIR)/6_final.gds
tile-views: $(TILE_DIR)/views/cae_tile.lef $(foreach corner,SS TT FF,$(TILE_DIR)/views/cae_tile_$(corner).lib)
tile-gpl-check: $(foreach mode,func capture shift,$(TILE_DIR)/reports/gpl_check_$(mode).ok)
