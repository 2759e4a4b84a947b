# ifd_top through placement, and the slice abstract that it is built on

TOP_BUILD    := build/ifd_top
TOP_DIR      := flow/ifd_top
TOP_ENV       = BLOCK=ifd_top BUILD=$(TOP_BUILD) BLOCK_DIR=$(TOP_DIR) SDC_DIR=constraints/ifd_top SLICE_VIEWS=$(SLICE_EARLY)
TOP_RTL      := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/ifd_top.json)
TOP_SDC      := $(wildcard constraints/ifd_top/*.sdc)
TOP_LIBRARY  := flow/lib.tcl flow/scan.tcl $(TOP_DIR)/setup.tcl
TOP_MODES    := func swoff shift
TOP_SETTINGS  = ifd_top $(filter-out $(BLOCK),$(SETTINGS))

SLICE_BUILD  := build/ifd_slice
SLICE_VIEWS  := $(SLICE_BUILD)/views
export SLICE_VIEWS
SLICE_ENV    := BLOCK=ifd_slice BUILD=$(SLICE_BUILD) BLOCK_DIR=flow/ifd_slice SDC_DIR=constraints/ifd_slice
SLICE_SDC    := $(wildcard constraints/ifd_slice/*.sdc)
SLICE_DB      = $(firstword $(wildcard $(addprefix $(SLICE_BUILD)/,6_final.odb 5_3_eco.odb 5_route.odb 4_cts.odb 3_place.odb)))
SLICE_LEF    := $(SLICE_VIEWS)/ifd_slice.lef
SLICE_LIB    := $(SLICE_VIEWS)/ifd_slice_slow.lib
SLICE_EARLY  := $(SLICE_BUILD)/views_early

.PHONY: slice-abstract slice-early-abstract top-views handoff top-synth top-floorplan top-place top-report top-cts top-grt top-route top-eco top-finish

# LEF and Liberty views from the newest slice database, one session a corner
slice-abstract:
	@test -n "$(SLICE_DB)" || { echo "slice-abstract: $(SLICE_BUILD) holds no placed database"; exit 1; }
	@mkdir -p $(SLICE_VIEWS)
	@for view in SS:slow TT:typical FF:fast; do \
	  corner=$${view%:*}; \
	  $(RUN) "abstract $$corner" $(SLICE_VIEWS)/ifd_slice_$${view#*:}.lib "$(TOP_SETTINGS)" \
	    $(SLICE_DB) flow/abstract.tcl flow/lib.tcl flow/ifd_slice/setup.tcl $(SLICE_SDC) -- \
	    sh -c "env $(SLICE_ENV) CORNER=$$corner VIEWS=$(SLICE_VIEWS) \
	      $(OPENROAD) -log $(SLICE_VIEWS)/abstract.$$corner.log flow/abstract.tcl > /dev/null" \
	  || exit 1; \
	done
	@test -f $(SLICE_LEF)

# The same views of the slice's clock tree database. The top is placed, given its tree and
# routed on them while the slice routes, and its ECO and sign-off take the final views.
slice-early-abstract:
	@mkdir -p $(SLICE_EARLY)
	@for view in SS:slow TT:typical FF:fast; do \
	  corner=$${view%:*}; \
	  $(RUN) "early abstract $$corner" $(SLICE_EARLY)/ifd_slice_$${view#*:}.lib "$(TOP_SETTINGS)" \
	    $(SLICE_BUILD)/4_cts.odb flow/abstract.tcl flow/lib.tcl flow/ifd_slice/setup.tcl $(SLICE_SDC) -- \
	    sh -c "env $(SLICE_ENV) CORNER=$$corner STAGE=4_cts VIEWS=$(SLICE_EARLY) \
	      $(OPENROAD) -log $(SLICE_EARLY)/abstract.$$corner.log flow/abstract.tcl > /dev/null" \
	  || exit 1; \
	done

top-synth:
	@mkdir -p $(TOP_BUILD)/logs
	@$(RUN) "top synth" $(TOP_BUILD)/1_synth.v "$(TOP_SETTINGS)" \
	  $(TOP_RTL) $(TOP_DIR)/synth.tcl flow/synth.tcl $(TOP_LIBRARY) -- \
	  env $(TOP_ENV) RTL_FILES="$(TOP_RTL)" $(YOSYS) -q -l $(TOP_BUILD)/logs/1_synth.log -c $(TOP_DIR)/synth.tcl
	@cat $(TOP_BUILD)/reports/1_synth.rpt

# Slices, rows, regions, pins and power grid
top-floorplan: top-synth slice-early-abstract
	@$(RUN) "top floorplan" $(TOP_BUILD)/2_floorplan.odb "$(TOP_SETTINGS)" \
	  $(TOP_BUILD)/1_synth.v $(SLICE_EARLY)/ifd_slice.lef $(SLICE_EARLY)/ifd_slice_slow.lib \
	  $(TOP_DIR)/floorplan_stage.tcl $(TOP_DIR)/floorplan.tcl $(TOP_DIR)/regions.tcl $(TOP_DIR)/power_grid.tcl \
	  $(TOP_LIBRARY) $(TOP_SDC) -- \
	  sh -c "env $(TOP_ENV) $(OPENROAD) -log $(TOP_BUILD)/logs/2_floorplan.log $(TOP_DIR)/floorplan_stage.tcl > /dev/null"
	@cmp -s $(TOP_BUILD)/power_sources.toml signoff/ifd_top.power.toml \
	  || { echo "top-floorplan: the bumps moved; copy $(TOP_BUILD)/power_sources.toml to signoff/ifd_top.power.toml"; exit 1; }

# The top's own cells around the fixed slices, then timing in every mode and a picture
top-place: top-floorplan
	@$(RUN) "top place" $(TOP_BUILD)/3_place.odb "$(TOP_SETTINGS)" \
	  $(TOP_BUILD)/2_floorplan.odb $(SLICE_EARLY)/ifd_slice_slow.lib $(TOP_DIR)/place_stage.tcl $(TOP_DIR)/regions.tcl $(TOP_LIBRARY) $(TOP_SDC) -- \
	  sh -c "env $(TOP_ENV) $(OPENROAD) -log $(TOP_BUILD)/logs/3_place.log $(TOP_DIR)/place_stage.tcl > /dev/null"
	@$(MAKE) --no-print-directory top-report

top-report:
	@$(MAKE) --no-print-directory report DB=3_place $(TOP_EARLY_VARS)
	@$(RUN) "top picture" $(TOP_BUILD)/reports/3_place.png "$(TOP_SETTINGS)" \
	  $(TOP_BUILD)/3_place.odb flow/picture.tcl -- \
	  sh -c "env QT_QPA_PLATFORM=offscreen DB=$(TOP_BUILD)/3_place.odb OUT=$(TOP_BUILD)/reports/3_place.png WIDTH=6000 \
	    openroad -no_init -threads $(THREADS) -gui flow/picture.tcl > $(TOP_BUILD)/logs/3_place.picture.log 2>&1"

# Clock tree and global routes with the library's stages on the slice's early views, then
# the ECO and GDS on its final views and GDS. The ECO's first round routes the whole top
# from its own global routes, so it starts from the global route stage, and the route
# stage alone (top-route) is kept for trials.
top_vars = BLOCK=ifd_top BUILD=$(TOP_BUILD) BLOCK_DIR=$(TOP_DIR) SDC_DIR=constraints/ifd_top SLICE_VIEWS=$(1) \
  VIEWS_IN="$(addprefix $(1)/,ifd_slice.lef ifd_slice_slow.lib ifd_slice_fast.lib ifd_slice_slow.latency)"
TOP_EARLY_VARS = $(call top_vars,$(SLICE_EARLY))
TOP_VARS = $(call top_vars,$(SLICE_VIEWS)) LEFS_GDS="$(LEFS_GDS) $(SLICE_LEF)" GDS_IN=$(SLICE_BUILD)/6_final.gds

top-cts: top-place
	@$(MAKE) --no-print-directory cts-stage $(TOP_EARLY_VARS)

top-grt: top-cts
	@$(MAKE) --no-print-directory grt-stage $(TOP_EARLY_VARS)

top-route: top-grt
	@$(MAKE) --no-print-directory route-stage $(TOP_EARLY_VARS)

# The global routes hold the early outline and pins, so the final abstract must draw the same
top-eco: top-grt slice-abstract
	@cmp $(SLICE_EARLY)/ifd_slice.lef $(SLICE_LEF) \
	  || { echo "top-eco: the slice's abstract changed after its tree; rebuild the top from its floorplan"; exit 1; }
	@$(MAKE) --no-print-directory eco-stage $(TOP_VARS) ECO_INPUT=5_1_grt

top-finish: top-eco
	@$(MAKE) --no-print-directory finish-stage gds-stage $(TOP_VARS)

# Hand-off views of the finished top on the slice's final views, as the slice's own views
# target writes them
TOP_FINAL_ENV = $(TOP_ENV) SLICE_VIEWS=$(SLICE_VIEWS)

top-views: top-finish
	@mkdir -p $(TOP_BUILD)/views
	@for corner in SS TT FF; do \
	  env $(TOP_FINAL_ENV) CORNER=$$corner VIEWS=$(TOP_BUILD)/views \
	    $(OPENROAD) -log $(TOP_BUILD)/logs/views.$$corner.log flow/abstract.tcl > /dev/null || exit 1; \
	done
	@for mode in $(TOP_MODES); do \
	  env $(TOP_FINAL_ENV) MODE=$$mode $(OPENROAD) -log $(TOP_BUILD)/logs/handoff_sdc.$$mode.log flow/handoff_sdc.tcl > /dev/null || exit 1; \
	done
	@cp $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/views/

# Every view of both levels in one folder, with a manifest of each file's size, checksum
# and the commit and build folder it came from
HANDOFF := build/handoff

handoff: top-views
	@$(MAKE) --no-print-directory views BLOCK=ifd_slice THREADS=$(THREADS)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/ifd_slice $(HANDOFF)/ifd_top
	@cp $(SLICE_BUILD)/views/*.lef $(SLICE_BUILD)/views/*.lib $(SLICE_BUILD)/views/*.sdc $(SLICE_BUILD)/views/*.spef \
	  $(SLICE_BUILD)/views/6_final.v $(SLICE_BUILD)/views/6_final.gds $(HANDOFF)/ifd_slice/
	@cp $(TOP_BUILD)/views/*.lef $(TOP_BUILD)/views/*.lib $(TOP_BUILD)/views/*.sdc $(TOP_BUILD)/views/*.spef \
	  $(TOP_BUILD)/views/6_final.v $(TOP_BUILD)/views/6_final.gds upf/ifd_top.upf $(HANDOFF)/ifd_top/
	@{ echo "# Dipper-IFD hand-off views of commit `git rev-parse --short HEAD``git diff --quiet HEAD || echo ' with local changes'`"; \
	   echo "# from $(SLICE_BUILD) and $(TOP_BUILD); file, bytes, sha256"; \
	   cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | while read file; do \
	     echo "$$file `stat -c %s $$file` `sha256sum < $$file | cut -d' ' -f1`"; \
	   done; } > $(HANDOFF)/MANIFEST
	@cat $(HANDOFF)/MANIFEST
