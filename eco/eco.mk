include tools/eco.mk

B0_OUT ?= $(BUILD)/b0
B0_RESULTS = $(ORFS_WORK)/results/asap7/cataract/b0
A0_SPEF ?= $(RESULTS)/6_final.spef

.PHONY: b0 signoff-b0

b0: $(B0_OUT)/final.gds

# The ECO starts from A0's final database and the flow's extraction of it. A0's DEF is kept beside
# the result as the start of the frozen checks.
$(B0_OUT)/final.def: $(OUT)/final.def eco/b0.tcl constraints/b0/func.sdc constraints/func.sdc tools/eco.mk
	mkdir -p $(B0_OUT)
	cp $(OUT)/final.def $(B0_OUT)/a0_start.def
	A0_DB=$(OUT)/final.odb A0_SPEF=$(A0_SPEF) B0_DIR=$(B0_OUT) NUM_CORES=$(NUM_CORES) \
	  HOLD_REPAIR_ARGS="$(ECO_HOLD_REPAIR_ARGS)" $(OPENROAD_EXE) -exit eco/b0.tcl > $(B0_OUT)/b0.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(B0_OUT)/b0.log; exit 1; }
	@grep -e '^A0 ' -e '^B0 ' $(B0_OUT)/b0.log

$(B0_OUT)/final.odb $(B0_OUT)/final.v $(B0_OUT)/final.spef: $(B0_OUT)/final.def

# the flow merges the GDS on a variant of its own, because its layer file finds the LEFs from the DEF's folder
$(B0_OUT)/final.gds: $(B0_OUT)/final.def
	mkdir -p $(B0_RESULTS) $(ORFS_WORK)/logs/asap7/cataract/b0
	cp $(B0_OUT)/final.def $(B0_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=b0 do-gds
	cp $(B0_RESULTS)/6_final.gds $@

# The clock trees are A0's, and B0 is held to the same clock-pin slew and skew between the clocks.
signoff-b0: $(B0_OUT)/final.gds
	@mkdir -p $(BUILD)
	@status=0; \
	  signoff run signoff/cataract_b0.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-b0 > $(BUILD)/signoff-b0.log 2>&1; \
	  cat $(BUILD)/signoff-b0.log; tail -n 1 $(BUILD)/signoff-b0.log | grep -q '^SIGNOFF PASS' || status=1; \
	  $(MAKE) --no-print-directory check-clock-slew check-clock-skew CHECK_DB=$(B0_OUT)/final.odb \
	    CHECK_PARASITICS=$(BUILD)/signoff-b0/parasitics CHECK_LOGS=$(BUILD)/checks-b0 || status=1; \
	  exit $$status
