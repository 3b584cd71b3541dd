SCAN_SHIFT := $(BUILD)/scan-shift

.PHONY: scan-shift

$(SCAN_SHIFT)/netlist.v: $(OUT)/final.def flow/write_netlist.tcl
	@mkdir -p $(SCAN_SHIFT)
	DB_FILE=$(OUT)/final.odb NETLIST_FILE=$@.new $(OPENROAD_EXE) -exit flow/write_netlist.tcl
	mv $@.new $@

$(SCAN_SHIFT)/scan_chains.svh: $(OUT)/final.def flow/scan_chains.tcl
	@mkdir -p $(SCAN_SHIFT)
	DB_FILE=$(OUT)/final.odb CHAINS_FILE=$@.new $(OPENROAD_EXE) -exit flow/scan_chains.tcl > $(SCAN_SHIFT)/chains.log 2>&1; \
	  status=$$?; cat $(SCAN_SHIFT)/chains.log; test $$status -eq 0
	mv $@.new $@

# The kit models only the R cells, and the L and SL cells share their functions. The project's own
# clock-gate model replaces the kit's, which is left out of the R copy.
STDCELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)

$(SCAN_SHIFT)/cells.v: $(STDCELL_MODELS)
	@mkdir -p $(SCAN_SHIFT)
	for vt in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^module ICGx1_ASAP7_75t_R /,/^endmodule/d' $(STDCELL_MODELS) || exit 1; \
	done > $@.new
	mv $@.new $@

# every scan flop of the final layout shifts a pattern in and out
SCAN_SHIFT_TIMEOUT := 600

scan-shift: $(SCAN_SHIFT)/netlist.v $(SCAN_SHIFT)/scan_chains.svh $(SCAN_SHIFT)/cells.v tb/scan_shift_tb.sv
	timeout $(SCAN_SHIFT_TIMEOUT) $(SIMULATE_NETLIST) --top scan_shift_tb -I$(SCAN_SHIFT) $(SCAN_SHIFT)/cells.v \
	  $(wildcard macros/*.sv) $(SCAN_SHIFT)/netlist.v tb/scan_shift_tb.sv > $(SCAN_SHIFT)/simulation.log 2>&1; \
	  status=$$?; cat $(SCAN_SHIFT)/simulation.log; \
	  test $$status -eq 0 && grep -q '^SCANSHIFT PASS' $(SCAN_SHIFT)/simulation.log
