# Hand-off views

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_STAGE := $(BUILD)/handoff.stage
VIEW_MODES := func capture shift
VIEW_THREADS ?= 2

# Final databases as given
# With VIEWS_GIVEN=1 the views are made from the final databases and tile
# views already in $(BUILD), and the tile and top stages are not asked
# whether they are up to date. Use it on a build whose stage hashes are not
# there, such as a copy of the final files alone, where the stages would
# otherwise start again from synthesis.
VIEWS_GIVEN ?= 0

# Top views, one session per corner and per mode
TOP_VIEWS_DIR := $(TOP_DIR)/views
TOP_VIEWS := $(addprefix $(TOP_VIEWS_DIR)/cae_top,.lef .v .spef _SS.lib _FF.lib $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
TOP_INPUTS_views := $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef flow/handoff/top_views.tcl \
	$(TOP_TILE_FINAL_LIB_SS) $(TOP_TILE_FINAL_LIB_FF) $(TOP_SDC) $(TOP_COMMON)
top_views = TILE_LIB_SS=$(abspath $(TOP_TILE_FINAL_LIB_SS)) TILE_LIB_FF=$(abspath $(TOP_TILE_FINAL_LIB_FF)) \
	VIEW_THREADS=$(VIEW_THREADS) openroad -no_init -exit -threads $(VIEW_THREADS) flow/handoff/top_views.tcl

ifneq ($(VIEWS_GIVEN),1)
$(TOP_DIR)/hash/views: $(TOP_DIR)/6_final.odb $(TOP_TILE_FINAL_LIB_SS) $(TOP_TILE_FINAL_LIB_FF)
endif

$(TOP_VIEWS_DIR)/cae_top.lef $(TOP_VIEWS_DIR)/cae_top.v $(TOP_VIEWS_DIR)/cae_top.spef $(TOP_VIEWS_DIR)/cae_top_func.sdc &: \
		$(TOP_DIR)/hash/views
	$(call top_run,views_func,SIGNOFF_MODE=func $(top_views))

$(TOP_VIEWS_DIR)/cae_top_capture.sdc $(TOP_VIEWS_DIR)/cae_top_shift.sdc: $(TOP_VIEWS_DIR)/cae_top_%.sdc: $(TOP_DIR)/hash/views
	$(call top_run,views_$*,SIGNOFF_MODE=$* $(top_views))

$(TOP_VIEWS_DIR)/cae_top_SS.lib $(TOP_VIEWS_DIR)/cae_top_FF.lib: $(TOP_VIEWS_DIR)/cae_top_%.lib: $(TOP_DIR)/hash/views
	$(call top_run,views_$*,SIGNOFF_MODE=func VIEW_CORNER=$* $(top_views))

# Staged views of each level
# The views are gathered and checked in $(HANDOFF_STAGE), and reach
# $(HANDOFF_DIR) only when both levels pass.
TILE_VIEWS_DIR := $(TILE_DIR)/views
HANDOFF_CHECKS := flow/handoff/check_views.tcl flow/handoff/check_gds.py flow/common/platform.tcl
HANDOFF_INPUTS_cae_tile := $(TILE_DIR)/6_final.gds $(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.odb \
	$(addprefix $(TILE_VIEWS_DIR)/cae_tile,.lef .v .spef .sdc _SS.lib _FF.lib) \
	flow/handoff/tile_modes.tcl $(TILE_SDC) $(TILE_COMMON) $(HANDOFF_CHECKS)
HANDOFF_INPUTS_cae_top := $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.def $(TOP_VIEWS) $(HANDOFF_CHECKS)
top_macro_lefs := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(HANDOFF_STAGE)/cae_tile/cae_tile.lef
top_macro_libs := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(HANDOFF_STAGE)/cae_tile/cae_tile_SS.lib

ifneq ($(VIEWS_GIVEN),1)
$(HANDOFF_STAGE)/hash/cae_tile: tile-finish tile-views
$(HANDOFF_STAGE)/hash/cae_top: top-finish
endif
$(HANDOFF_STAGE)/hash/cae_top: $(TOP_VIEWS)

$(HANDOFF_STAGE)/hash/tools: FORCE
	@mkdir -p $(@D)
	@{ openroad -version; $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)'; } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_STAGE)/hash/%: $(HANDOFF_STAGE)/hash/tools FORCE
	@mkdir -p $(@D)
	@sha1sum $(HANDOFF_STAGE)/hash/tools $(HANDOFF_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: inputs of $* changed"; fi

# Run one session, show its progress lines and keep its log
# The session fails on any error or warning, except ORD-2011 for the fillers
# and tap cells, which have no timing view, because the netlist check fails
# on any other cell without one.
# $(1) level, $(2) step, $(3) command
define handoff_run
	@echo "views: $(1) $(2)"
	@set -o pipefail; $(3) 2>&1 | tee $(HANDOFF_STAGE)/logs/$(1)_$(2).log \
		| awk '/^(check|views): |ERROR|Error/ { print; fflush() }' \
		|| { echo "views: $(1) $(2) failed, see $(HANDOFF_STAGE)/logs/$(1)_$(2).log"; exit 1; }
	@if grep -E '^\[(ERROR|WARNING)|^Error' $(HANDOFF_STAGE)/logs/$(1)_$(2).log | grep -v 'ORD-2011'; then \
		echo "views: $(1) $(2) failed on the lines above"; exit 1; fi
endef

view_check = DESIGN=$(1) VIEW_DIR=$(HANDOFF_STAGE)/$(1) VIEW_CHECK=$(2) LAYOUT_DEF=$(3) \
	VIEW_THREADS=$(VIEW_THREADS) MACRO_LEFS="$(4)" MACRO_LIBS="$(5)" \
	openroad -no_init -exit -threads $(VIEW_THREADS) flow/handoff/check_views.tcl

# Stage and check the tile
# Its constraints of the capture and shift modes are written here, since
# the tile's views hold the functional mode alone.
$(HANDOFF_STAGE)/cae_tile/checked: $(HANDOFF_STAGE)/hash/cae_tile
	@rm -rf $(@D) && mkdir -p $(@D) $(HANDOFF_STAGE)/logs
	@echo "views: stage cae_tile in $(@D)"
	cp $(TILE_DIR)/6_final.gds $(@D)/cae_tile.gds
	cp $(addprefix $(TILE_VIEWS_DIR)/cae_tile,.lef .v .spef _SS.lib _FF.lib) $(@D)/
	cp $(TILE_VIEWS_DIR)/cae_tile.sdc $(@D)/cae_tile_func.sdc
	$(call handoff_run,cae_tile,write_capture,$(TILE_ENV) SIGNOFF_MODE=capture VIEW_DIR=$(@D) \
		VIEW_THREADS=$(VIEW_THREADS) openroad -no_init -exit -threads $(VIEW_THREADS) flow/handoff/tile_modes.tcl)
	$(call handoff_run,cae_tile,write_shift,$(TILE_ENV) SIGNOFF_MODE=shift VIEW_DIR=$(@D) \
		VIEW_THREADS=$(VIEW_THREADS) openroad -no_init -exit -threads $(VIEW_THREADS) flow/handoff/tile_modes.tcl)
	$(call handoff_run,cae_tile,check_abstract,$(call view_check,cae_tile,abstract,$(TILE_DIR)/6_final.def))
	$(call handoff_run,cae_tile,check_func,$(call view_check,cae_tile,func,$(TILE_DIR)/6_final.def))
	$(call handoff_run,cae_tile,check_capture,$(call view_check,cae_tile,capture,$(TILE_DIR)/6_final.def))
	$(call handoff_run,cae_tile,check_shift,$(call view_check,cae_tile,shift,$(TILE_DIR)/6_final.def))
	$(call handoff_run,cae_tile,check_gds,$(PYTHON_EXE) flow/handoff/check_gds.py $(@D)/cae_tile.gds $(@D)/cae_tile.lef)
	@touch $@

# Stage and check the top
# Its netlist is linked with the staged tile views, and the SRAM cells stay
# empty in its layout, because the kit ships no layout of the SRAM.
$(HANDOFF_STAGE)/cae_top/checked: $(HANDOFF_STAGE)/hash/cae_top $(HANDOFF_STAGE)/cae_tile/checked
	@rm -rf $(@D) && mkdir -p $(@D) $(HANDOFF_STAGE)/logs
	@echo "views: stage cae_top in $(@D)"
	cp $(TOP_DIR)/6_final.gds $(@D)/cae_top.gds
	cp $(TOP_VIEWS) $(@D)/
	$(call handoff_run,cae_top,check_abstract,$(call view_check,cae_top,abstract,$(TOP_DIR)/6_final.def))
	$(call handoff_run,cae_top,check_func,$(call view_check,cae_top,func,$(TOP_DIR)/6_final.def,$(top_macro_lefs),$(top_macro_libs)))
	$(call handoff_run,cae_top,check_capture,$(call view_check,cae_top,capture,$(TOP_DIR)/6_final.def,$(top_macro_lefs),$(top_macro_libs)))
	$(call handoff_run,cae_top,check_shift,$(call view_check,cae_top,shift,$(TOP_DIR)/6_final.def,$(top_macro_lefs),$(top_macro_libs)))
	$(call handoff_run,cae_top,check_gds,$(PYTHON_EXE) flow/handoff/check_gds.py $(@D)/cae_top.gds $(@D)/cae_top.lef \
		--macro $(HANDOFF_STAGE)/cae_tile/cae_tile.lef --empty fakeram_256x128)
	@touch $@

# Hand the checked views over
HANDOFF_FILES = $(filter-out %/checked %/summary,$(wildcard $(HANDOFF_STAGE)/cae_tile/* $(HANDOFF_STAGE)/cae_top/*))

$(HANDOFF_DIR)/README.rst: $(HANDOFF_STAGE)/cae_tile/checked $(HANDOFF_STAGE)/cae_top/checked flow/handoff/readme.tcl
	@rm -rf $(HANDOFF_DIR).new && mkdir -p $(HANDOFF_DIR).new
	cp $(HANDOFF_FILES) $(HANDOFF_DIR).new/
	tclsh flow/handoff/readme.tcl $(HANDOFF_STAGE) $(HANDOFF_DIR).new $(VIEWS_GIVEN) > $(HANDOFF_DIR).new/README.rst
	rm -rf $(HANDOFF_DIR) && mv $(HANDOFF_DIR).new $(HANDOFF_DIR)
	@echo "views: $(HANDOFF_DIR) holds $$(ls $(HANDOFF_DIR) | wc -l) files"

.PHONY: views top-views
views: $(HANDOFF_DIR)/README.rst
top-views: $(TOP_VIEWS)
