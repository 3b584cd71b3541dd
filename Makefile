include tools/flow.mk

NUM_CORES := 4
BUILD := build
# extra options of both whole sign-off runs, such as --record
SIGNOFF_FLAGS ?=
OUT := $(BUILD)/cataract
STAMPS := $(BUILD)/stamps
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/cataract/base

# design.json's RTL in its order, with its patterns expanded
RTL_FILES ?= $(shell python3 -c 'import glob, json; \
  files = [name for entry in json.load(open("design.json"))["files"] for name in sorted(glob.glob(entry))]; \
  print(" ".join(dict.fromkeys(name for name in files if name.startswith("rtl/"))))')

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base BUILD_DIR=$(CURDIR)/$(BUILD) NUM_CORES=$(NUM_CORES)
WRITE_DEF = $(OPENROAD_EXE) -exit flow/write_def.tcl
REPORT_STAGE = $(OPENROAD_EXE) -exit flow/report_stage.tcl

synth_inputs = $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/flow.mk
floorplan_inputs = $(OUT)/synth.v constraints/func.sdc flow/config.mk flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl flow/pdn.tcl flow/scan.tcl tools/flow.mk
place_inputs = $(OUT)/floorplan.def constraints/func.sdc flow/config.mk flow/scan.tcl flow/place_repair.tcl \
  tools/flow.mk
cts_inputs = $(OUT)/placed.def constraints/func.sdc flow/config.mk flow/cts_prepare.tcl flow/cts_repair.tcl \
  tools/flow.mk
route_inputs = $(OUT)/cts.def flow/config.mk flow/grt_repair.tcl tools/flow.mk
final_inputs = $(OUT)/routed.def flow/config.mk flow/final_prepare.tcl tools/flow.mk

.PHONY: synth floorplan place cts route final image timing check-floorplan FORCE

synth: $(OUT)/synth.def
floorplan: $(OUT)/floorplan.def
place: $(OUT)/placed.def
cts: $(OUT)/cts.def
route: $(OUT)/routed.def
final: $(OUT)/final.def

# a stage's stamp changes only when the content of its inputs does, and the stages run in order
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $($*_inputs) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.sha: $(OUT)/synth.def
$(STAMPS)/place.sha: $(OUT)/floorplan.def
$(STAMPS)/cts.sha: $(OUT)/placed.def
$(STAMPS)/route.sha: $(OUT)/cts.def
$(STAMPS)/final.sha: $(OUT)/routed.def

$(OUT)/synth.def: $(STAMPS)/synth.sha
	mkdir -p $(OUT)
	$(SYNTHESIZE) $(OUT) $(RTL_FILES) > $(OUT)/synth.log 2>&1
	$(ORFS) do-yosys do-1_synth
	cp $(RESULTS)/1_synth.odb $(OUT)/synth.odb
	DB_FILE=$(OUT)/synth.odb DEF_FILE=$@ $(WRITE_DEF)

$(OUT)/synth.v: $(OUT)/synth.def

$(OUT)/floorplan.def: $(STAMPS)/floorplan.sha
	RESULTS_DIR=$(RESULTS) OUTLINE_FILE=$(OUT)/outline.mk $(OPENROAD_EXE) -exit flow/floorplan.tcl
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(OUT)/floorplan.odb
	DB_FILE=$(OUT)/floorplan.odb DEF_FILE=$@ $(WRITE_DEF)

$(OUT)/placed.def: $(STAMPS)/place.sha
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $(OUT)/placed.odb
	DB_FILE=$(OUT)/placed.odb DEF_FILE=$@ $(WRITE_DEF)

$(OUT)/cts.def: $(STAMPS)/cts.sha
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $(OUT)/cts.odb
	DB_FILE=$(OUT)/cts.odb DEF_FILE=$@ $(WRITE_DEF)
	DB_FILE=$(OUT)/cts.odb $(REPORT_STAGE) > $(OUT)/cts_timing.txt

$(OUT)/routed.def: $(STAMPS)/route.sha
	$(ORFS) do-route
	cp $(RESULTS)/5_route.odb $(OUT)/routed.odb
	DB_FILE=$(OUT)/routed.odb DEF_FILE=$@ $(WRITE_DEF)

# the flow's final stage extracts the routed layout, and the GDS is merged from its DEF
$(OUT)/final.def: $(STAMPS)/final.sha
	$(ORFS) do-finish do-gds
	cp $(RESULTS)/6_final.odb $(OUT)/final.odb
	cp $(RESULTS)/6_final.gds $(OUT)/final.gds
	cp $(RESULTS)/6_final.def $@
	DB_FILE=$(OUT)/final.odb SPEF_FILE=$(RESULTS)/6_final.spef $(REPORT_STAGE) > $(OUT)/final_timing.txt

image: doc/layout.png

# units by colour, the macros with their pin edge, and the pins
doc/layout.png: $(OUT)/final.def flow/unit_extents.tcl flow/floorplan_image.py
	UNITS_FILE=$(OUT)/units.txt DB_FILE=$(OUT)/final.odb $(OPENROAD_EXE) -exit flow/unit_extents.tcl > $(OUT)/unit_extents.txt
	python3 flow/floorplan_image.py $(OUT)/units.txt $@ --scale 2

# the drop analysis' feed points on the final layout's M9 straps, written into both sign-off configurations
.PHONY: feed-points
feed-points: $(OUT)/final.def
	python3 flow/feed_points.py $(OUT)/final.def signoff/cataract.toml signoff/cataract_b0.toml

timing: $(OUT)/placed.def
	DB_FILE=$(OUT)/placed.odb $(OPENROAD_EXE) -exit flow/report_timing.tcl > $(OUT)/placed_timing.txt

check-floorplan: $(OUT)/placed.def
	python3 flow/check_floorplan.py --def $(OUT)/placed.def --config flow/config.mk --outline $(OUT)/outline.mk

# Full rebuild to the GDS, then the whole sign-off and the project's own checks, then the B0 ECO
# and its sign-off. Every step runs, and the target fails unless both sign-offs end in SIGNOFF PASS
# and every check passes.
.PHONY: signoff
signoff: $(OUT)/final.def
	@mkdir -p $(BUILD)
	@status=0; \
	  signoff run signoff/cataract.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff > $(BUILD)/signoff.log 2>&1; \
	  cat $(BUILD)/signoff.log; tail -n 1 $(BUILD)/signoff.log | grep -q '^SIGNOFF PASS' || status=1; \
	  $(MAKE) --no-print-directory layout-checks || status=1; \
	  $(MAKE) --no-print-directory scan-shift || status=1; \
	  $(MAKE) --no-print-directory xcheck || status=1; \
	  $(MAKE) --no-print-directory signoff-b0 || status=1; \
	  exit $$status

include ci.mk
include scan.mk
include checks/checks.mk
include eco/eco.mk

# Hand-off views of each revision: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the
# constraints of both modes
HANDOFF := $(BUILD)/handoff

define handoff_views
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/final.gds $(HANDOFF)/$(1)/cataract.gds
	cp $(3) $(HANDOFF)/$(1)/cataract.spef
	DB_FILE=$(2)/final.odb NETLIST_FILE=$(HANDOFF)/$(1)/cataract.v $(OPENROAD_EXE) -exit flow/write_netlist.tcl
	for corner in SS TT FF; do \
	  DB_FILE=$(2)/final.odb CORNER=$$corner SDC_FILE=$(4) SPEF_FILE=$(3) VIEW_DIR=$(HANDOFF)/$(1) \
	    $(OPENROAD_EXE) -exit flow/write_views.tcl || exit 1; \
	done
	for mode in func shift; do \
	  DB_FILE=$(2)/final.odb CORNER=SS SDC_FILE=$(5)/$$mode.sdc SDC_OUT=$(HANDOFF)/$(1)/cataract_$$mode.sdc \
	    $(OPENROAD_EXE) -exit flow/write_views.tcl || exit 1; \
	done
endef

.PHONY: handoff handoff-summaries
handoff: $(OUT)/final.def $(B0_OUT)/final.gds
	$(call handoff_views,a0,$(OUT),$(RESULTS)/6_final.spef,constraints/func.sdc,constraints)
	$(call handoff_views,b0,$(B0_OUT),$(B0_OUT)/final.spef,constraints/b0/func.sdc,constraints/b0)
	$(MAKE) --no-print-directory handoff-summaries

# Timing and drop summaries of each revision, read from its whole sign-off run. The script fails when
# the run is missing a section or no longer matches the layout and constraints of the checkout.
handoff-summaries:
	python3 flow/handoff_summary.py $(BUILD)/signoff $(HANDOFF)/a0
	python3 flow/handoff_summary.py $(BUILD)/signoff-b0 $(HANDOFF)/b0
