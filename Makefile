# Dipper-IFD build: synthesis to placement for one block at a time (BLOCK=ifd_slice or ifd_top)

BLOCK     ?= ifd_slice
THREADS   ?= 4
BUILD     ?= build/$(BLOCK)
BLOCK_DIR ?= flow/$(BLOCK)
SDC_DIR   ?= constraints/$(BLOCK)
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(BLOCK).json)
MODES     ?= $(shell sed -n 's/^set modes {\(.*\)}/\1/p' $(BLOCK_DIR)/setup.tcl)
CORNERS   ?= SS TT FF

YOSYS    ?= yosys
OPENROAD ?= openroad -no_init -exit -threads $(THREADS)
RUN      := flow/stage.sh
DB       ?= 3_place

export BLOCK THREADS BUILD BLOCK_DIR SDC_DIR RTL_FILES
export TMPDIR ?= /tmp

# A stage is redone when the content of its inputs or these settings change
SETTINGS := $(BLOCK) $(FLOW_HOME) $(shell $(YOSYS) -V) $(shell openroad -version)
PLATFORM := flow/platform.tcl $(BLOCK_DIR)/setup.tcl
LIBRARY  := flow/lib.tcl $(PLATFORM)
SDC      := $(wildcard $(SDC_DIR)/*.sdc)
LOG       = $(BUILD)/logs/$(1).log

.PHONY: help synth floorplan place report cts grt route eco finish abstract views ci-flow clean-block \
  cts-stage grt-stage route-stage eco-stage finish-stage gds-stage

help:
	@echo "make synth|floorplan|place|report [BLOCK=ifd_slice] [THREADS=4]"
	@echo "make ci-flow        ifd_slice through placement, failing on any flow check"
	@echo "make abstract [CORNERS=SS TT FF]"
	@echo "make cts|grt|route|finish [BLOCK=ifd_slice]   clock tree to GDS"

# Synthesis
synth:
	@mkdir -p $(BUILD)/logs
	@STAGE_LOG=$(call LOG,1_synth) $(RUN) synth $(BUILD)/1_synth.v "$(SETTINGS)" $(RTL_FILES) flow/synth.tcl $(PLATFORM) -- \
	  $(YOSYS) -c flow/synth.tcl
	@cat $(BUILD)/reports/1_synth.rpt

# Floorplan, scan flops, pins, taps and power grid
floorplan: synth
	@STAGE_LOG=$(call LOG,2_floorplan) $(RUN) floorplan $(BUILD)/2_floorplan.odb "$(SETTINGS)" \
	  $(BUILD)/1_synth.v flow/floorplan.tcl flow/scan.tcl $(BLOCK_DIR)/floorplan.tcl $(LIBRARY) $(SDC) -- \
	  $(OPENROAD) flow/floorplan.tcl

# Global placement, scan chains, repair and legal placement, then timing in every mode
place: floorplan
	@STAGE_LOG=$(call LOG,3_place) $(RUN) place $(BUILD)/3_place.odb "$(SETTINGS)" \
	  $(BUILD)/2_floorplan.odb flow/place.tcl flow/scan.tcl $(LIBRARY) $(SDC) -- \
	  $(OPENROAD) flow/place.tcl
	@$(MAKE) --no-print-directory report DB=3_place

report:
	@for mode in $(MODES); do \
	  STAGE_LOG=$(BUILD)/logs/$(DB).$$mode.log $(RUN) "report $$mode" $(BUILD)/reports/$(DB).$$mode.rpt "$(SETTINGS)" \
	    $(BUILD)/$(DB).odb flow/report.tcl $(LIBRARY) $(SDC) $(VIEWS_IN) -- \
	    env DB=$(DB) MODE=$$mode $(OPENROAD) flow/report.tcl \
	  || exit 1; \
	  echo "$$mode: `tr '\n' ' ' < $(BUILD)/reports/$(DB).$$mode.rpt`"; \
	done

# Clock tree, global route, detailed route and finishing, each from the stage before.
# The *-stage targets run one stage alone, for the top's rules too.
KIT       := $(FLOW_HOME)/platforms/asap7
GDS_CELLS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEFS_GDS  ?= $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT)/lef/fakeram_256x64.lef
VIEWS_IN  ?=
GDS_IN    ?=

cts: place
	@$(MAKE) --no-print-directory cts-stage

grt: cts
	@$(MAKE) --no-print-directory grt-stage

route: grt
	@$(MAKE) --no-print-directory route-stage

eco: route
	@$(MAKE) --no-print-directory eco-stage

finish: eco
	@$(MAKE) --no-print-directory finish-stage gds-stage

cts-stage:
	@STAGE_LOG=$(call LOG,4_cts) $(RUN) cts $(BUILD)/4_cts.odb "$(SETTINGS)" \
	  $(BUILD)/3_place.odb flow/cts.tcl $(BLOCK_DIR)/clock.tcl $(LIBRARY) $(SDC) $(VIEWS_IN) -- \
	  $(OPENROAD) flow/cts.tcl
	@$(MAKE) --no-print-directory report DB=4_cts

grt-stage:
	@STAGE_LOG=$(call LOG,5_1_grt) $(RUN) grt $(BUILD)/5_1_grt.odb "$(SETTINGS)" \
	  $(BUILD)/4_cts.odb flow/grt.tcl $(BLOCK_DIR)/clock.tcl $(LIBRARY) $(SDC) $(VIEWS_IN) -- \
	  $(OPENROAD) flow/grt.tcl
	@$(MAKE) --no-print-directory report DB=5_1_grt

route-stage:
	@STAGE_LOG=$(call LOG,5_route) $(RUN) route $(BUILD)/5_route.odb "$(SETTINGS)" \
	  $(BUILD)/5_1_grt.odb flow/route.tcl $(LIBRARY) $(VIEWS_IN) -- \
	  $(OPENROAD) flow/route.tcl

# Repair on the extracted routes, with the block's own edits in its eco.tcl, in as many
# rounds as the ECO asks for. ECO_FIRST_ROUND=2 starts again from the first round's saved
# database. A block whose first round routes every net again starts from its global routes
# (ECO_INPUT=5_1_grt).
ECO_FIRST_ROUND ?= 1
ECO_INPUT       ?= 5_route
eco-stage:
	@STAGE_LOG=$(call LOG,5_3_eco) $(RUN) eco $(BUILD)/5_3_eco.odb "$(SETTINGS)" \
	  $(BUILD)/$(ECO_INPUT).odb flow/eco.tcl flow/eco_threshold.tcl flow/extract.tcl $(BLOCK_DIR)/eco.tcl \
	  $(wildcard $(BLOCK_DIR)/eco_settings.tcl) $(LIBRARY) $(SDC) $(VIEWS_IN) -- \
	  sh -c 'round=$(ECO_FIRST_ROUND); while [ -n "$$round" ]; do \
	    ECO_INPUT=$(ECO_INPUT) ECO_ROUND=$$round $(OPENROAD) flow/eco.tcl || exit 1; \
	    round=`cat $(BUILD)/5_3_eco.next 2>/dev/null || true`; \
	  done'
	@$(MAKE) --no-print-directory report DB=5_3_eco

finish-stage:
	@STAGE_LOG=$(call LOG,6_final) $(RUN) finish $(BUILD)/6_final.odb "$(SETTINGS)" \
	  $(BUILD)/5_3_eco.odb flow/finish.tcl $(LIBRARY) $(VIEWS_IN) -- \
	  $(OPENROAD) flow/finish.tcl
	@$(MAKE) --no-print-directory report DB=6_final

gds-stage:
	@STAGE_LOG=$(call LOG,6_gds) $(RUN) gds $(BUILD)/6_final.gds "$(SETTINGS)" \
	  $(BUILD)/6_final.def flow/gds.sh $(GDS_IN) -- \
	  flow/gds.sh $(BUILD) $(BLOCK) "$(LEFS_GDS)" "$(GDS_CELLS) $(GDS_IN)"

# Abstract views of the newest database, one session a corner, so that no corner takes
# another's timing
abstract:
	@for corner in $(CORNERS); do \
	  env CORNER=$$corner $(OPENROAD) flow/abstract.tcl > $(BUILD)/logs/abstract.$$corner.log 2>&1 || exit 1; \
	done

# Hand-off views of a finished block: LEF, Liberty of each corner, netlist, parasitics,
# constraints of each mode and GDS, all in $(BUILD)/views
views: finish
	@$(MAKE) --no-print-directory abstract
	@for mode in $(MODES); do \
	  env MODE=$$mode $(OPENROAD) flow/handoff_sdc.tcl > $(BUILD)/logs/handoff_sdc.$$mode.log 2>&1 || exit 1; \
	done
	@cp $(BUILD)/6_final.v $(BUILD)/6_final.spef $(BUILD)/6_final.gds $(BUILD)/views/
	@ls $(BUILD)/views

ci-flow:
	@$(MAKE) --no-print-directory place BLOCK=ifd_slice

clean-block:
	rm -rf $(BUILD)

# Targets of a block's own, such as the top's
include $(wildcard flow/*/rules.mk)

# Floorplan and scan targets of the placed slice; a damaged copy must fail
.PHONY: check-floorplan fourstate
check-floorplan:
	@DB=build/ifd_slice/3_place.odb $(OPENROAD) flow/check_floorplan.tcl
	@mkdir -p build/checks
	@DB=build/ifd_slice/3_place.odb OUT=build/checks/damaged.odb $(OPENROAD) tests/faults/damage_floorplan.tcl > build/checks/damage.log 2>&1
	@if DB=build/checks/damaged.odb $(OPENROAD) flow/check_floorplan.tcl > build/checks/damaged.check 2>&1; then \
	  echo "check-floorplan: a damaged floorplan passed"; exit 1; \
	else \
	  echo "damaged copy rejected: `grep -c '^FAIL' build/checks/damaged.check` targets missed"; \
	fi

# Four-state simulations of the top after reset and under isolation
fourstate:
	@tests/fourstate/run.sh

# Every bench run again with probes on the slices' configuration ports
.PHONY: broadcast
broadcast:
	@tests/broadcast/run.sh

# Layout picture of a block's database for the run records (PICTURE=runs/NAME.png)
.PHONY: picture
picture:
	@QT_QPA_PLATFORM=offscreen DB=$(BUILD)/$(DB).odb OUT=$(BUILD)/reports/$(DB).full.png WIDTH=1600 \
	  openroad -no_init -gui flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	@convert $(BUILD)/reports/$(DB).full.png -resize $(or $(WIDTH),320)x -colors 32 $(PICTURE)
	@ls -l $(PICTURE)

# Power intent held to the top's synthesized netlist; needs top-synth and the slice's LEF.
# Copies with a wrong enable and a missing element must fail.
UPF_CHECK = BUILD=build/ifd_top BLOCK_DIR=flow/ifd_top $(OPENROAD) flow/check_upf.tcl

.PHONY: check-upf
check-upf:
	@mkdir -p build/ifd_top/logs build/upf_damaged
	@UPF=upf/ifd_top.upf $(UPF_CHECK) > build/ifd_top/logs/check_upf.log 2>&1 \
	  || { tail -5 build/ifd_top/logs/check_upf.log; exit 1; }
	@tail -1 build/ifd_top/logs/check_upf.log
	@sed '/iso_slice6_high/,/-location/ s/iso_enable\[6\]/iso_enable[5]/' upf/ifd_top.upf > build/upf_damaged/enable.upf
	@sed 's# u_slice7/idle##' upf/ifd_top.upf > build/upf_damaged/element.upf
	@for damage in enable element; do \
	  if cmp -s upf/ifd_top.upf build/upf_damaged/$$damage.upf; then echo "check-upf: the $$damage damage changed nothing"; exit 1; fi; \
	  if UPF=build/upf_damaged/$$damage.upf $(subst build/ifd_top,build/upf_damaged,$(UPF_CHECK)) > build/upf_damaged/$$damage.log 2>&1; then \
	    echo "check-upf: the copy with a damaged $$damage passed"; exit 1; \
	  fi; \
	  echo "check-upf: damaged $$damage fails: `grep -m1 -o 'power intent:.*' build/upf_damaged/$$damage.log`"; \
	done

# SLVT share, utilization and clock tree of a block's database, 6_final unless DB is given.
# A second run on the same database allows no SLVT cell and must fail.
MEASURE_DB = $(if $(filter command line environment,$(origin DB)),$(DB),6_final)

.PHONY: measure flat-timing
measure:
	@mkdir -p $(BUILD)/logs build/measure
	@DB=$(MEASURE_DB) $(OPENROAD) flow/measure.tcl > $(BUILD)/logs/measure.log 2>&1; status=$$?; \
	  grep -E '^(ok|OPEN|FAIL|note|MEASURE) |ERROR' $(BUILD)/logs/measure.log; exit $$status
	@DB=$(MEASURE_DB) SLVT_LIMIT=0 MEASURE_REPORT=build/measure/$(BLOCK).no_slvt.rpt $(OPENROAD) flow/measure.tcl \
	  > build/measure/$(BLOCK).no_slvt.log 2>&1; \
	if grep -q '^MEASURE FAIL: .*slvt_share' build/measure/$(BLOCK).no_slvt.log; then \
	  echo "no-SLVT run rejected: `grep '^FAIL' build/measure/$(BLOCK).no_slvt.log`"; \
	else \
	  echo "measure: the run that allows no SLVT cell did not fail on it"; exit 1; \
	fi

# Flat timing of the top with every slice copy, from signoff's netlists and parasitics
# unless FLAT_TOP and FLAT_SLICE name other folders of that layout. One session a mode
# and corner, THREADS at a time. A session whose slice SPEF is missing must fail.
FLAT_TOP   ?= build/signoff/ifd_top
FLAT_SLICE ?= build/signoff/ifd_slice
FLAT_DIR   ?= build/flat_timing
FLAT_RUNS  := func.SS swoff.SS shift.SS func.FF swoff.FF shift.FF
FLAT_ENV    = BUILD=build/ifd_slice BLOCK_DIR=flow/ifd_slice SDC_DIR=constraints/ifd_top \
              FLAT_TOP=$(FLAT_TOP) FLAT_SLICE=$(FLAT_SLICE) FLAT_DIR=$(FLAT_DIR)

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.rpt
	@if env $(FLAT_ENV) MODE=func CORNER=SS FLAT_SLICE_SPEF=$(FLAT_DIR)/missing.spef \
	    sta -no_init -no_splash -exit flow/flat_timing.tcl > $(FLAT_DIR)/missing_spef.log 2>&1; then \
	  echo "flat-timing: a session without the slice SPEF passed"; exit 1; \
	else \
	  echo "missing SPEF rejected: `grep '^FAIL' $(FLAT_DIR)/missing_spef.log`"; \
	fi
	@$(MAKE) --no-print-directory -j$(THREADS) $(addprefix flat-session-,$(FLAT_RUNS))
	@python3 flow/flat_summary.py $(FLAT_DIR) $(FLAT_RUNS)

flat-session-%:
	@run=$*; env $(FLAT_ENV) MODE=$${run%.*} CORNER=$${run#*.} sta -no_init -no_splash -exit flow/flat_timing.tcl \
	  > $(FLAT_DIR)/$*.log 2>&1 \
	  || { grep -E '^FAIL|^Error' $(FLAT_DIR)/$*.log || tail -3 $(FLAT_DIR)/$*.log; echo "flat-timing: session $* failed"; exit 1; }
	@grep -h '^$*' $(FLAT_DIR)/$*.log

# Gate-level simulations of the final netlists: scan shift through every chain, and slices 4
# to 7 unknown under isolation. SLICE_NETLIST and TOP_NETLIST name other netlists, and
# SLICE_DB and TOP_DB databases to write them from.
.PHONY: scan-flush isolation
scan-flush:
	@tests/scan/run.sh

isolation:
	@tests/isolation/run.sh

# Every level from a clean checkout to GDS, then the sign-off command and the project's own
# scripts, each run to its end. It takes hours and runs outside CI.
SIGNOFF_STEPS := signoff-slice signoff-top fourstate scan-flush isolation check-floorplan check-upf \
  measure-slice measure-top flat-timing ir-map

.PHONY: signoff build-all $(SIGNOFF_STEPS)
signoff: build-all
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# The tree and the routes change with the thread count, so each level is built on its own
# fixed count. The slice's ECO rounds were settled on 4.
SLICE_THREADS ?= 4
TOP_THREADS   ?= 11

# The top is placed and globally routed on the slice's tree beside the slice's routing and
# ECO, 15 threads in all, and takes its ECO, which routes it, on the slice's final views
.PHONY: build-slice build-top-global-routes
build-all:
	@$(MAKE) --no-print-directory cts BLOCK=ifd_slice THREADS=$(SLICE_THREADS)
	@$(MAKE) --no-print-directory slice-early-abstract THREADS=$(SLICE_THREADS)
	@$(MAKE) --no-print-directory -j2 build-slice build-top-global-routes
	@$(MAKE) --no-print-directory slice-abstract THREADS=$(SLICE_THREADS)
	@$(MAKE) --no-print-directory top-finish THREADS=$(TOP_THREADS)

build-slice:
	@$(MAKE) --no-print-directory finish BLOCK=ifd_slice THREADS=$(SLICE_THREADS)

build-top-global-routes:
	@$(MAKE) --no-print-directory top-grt THREADS=$(TOP_THREADS)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=

signoff-slice:
	@signoff run signoff/ifd_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top:
	@signoff run signoff/ifd_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

measure-slice:
	@$(MAKE) --no-print-directory measure BLOCK=ifd_slice

measure-top:
	@$(MAKE) --no-print-directory measure BLOCK=ifd_top BUILD=build/ifd_top BLOCK_DIR=flow/ifd_top SDC_DIR=constraints/ifd_top

# IR-drop maps of each rail of both levels from signoff's node voltages at the typical
# corner (0.7 V). A copy with one damaged line must fail.
.PHONY: ir-map
ir-map:
	@for level in ifd_slice ifd_top; do \
	  python3 flow/ir_map.py build/signoff/$$level/ir build/ir_map/$$level 0.7 || exit 1; \
	done
	@mkdir -p build/ir_map/damaged
	@first=`ls build/signoff/ifd_slice/ir/*.voltage.csv | head -1`; \
	  sed '3s/^.*$$/not,a,node/' $$first > build/ir_map/damaged/VDD.voltage.csv
	@if python3 flow/ir_map.py build/ir_map/damaged build/ir_map/damaged 0.7 > build/ir_map/damaged.log; then \
	  echo "ir-map: a damaged voltage file passed"; exit 1; \
	else \
	  echo "damaged voltage file rejected: `tail -1 build/ir_map/damaged.log`"; \
	fi
