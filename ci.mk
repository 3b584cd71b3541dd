include tools/checks.mk

CI_LOGS := $(BUILD)/ci
SIGNOFF_CONFIG := signoff/cataract.toml

.PHONY: check-cases signoff-ci check-placed equiv early xcheck ci

# generated cases
# hand-written inputs sit in subfolders of tests/cases and are left out of the comparison
CASE_FOLDERS = $(patsubst tests/cases/%/,%,$(wildcard tests/cases/*/))

check-cases:
	@cases=$$(mktemp -d) && python3 model/gen_cases.py --out $$cases > /dev/null && \
	  diff -r $(addprefix -x ,$(CASE_FOLDERS)) $$cases tests/cases; \
	  status=$$?; rm -rf $$cases; exit $$status

# sign-off checks that need only the sources, mutants and coverage included; an item that fails
# only where signoff/pending lists it leaves the run open, which passes here
signoff-ci:
	@mkdir -p $(BUILD)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(BUILD)/signoff-ci \
	  > $(BUILD)/signoff-ci.log 2>&1; status=$$?; cat $(BUILD)/signoff-ci.log; \
	  test $$status -eq 0 && tail -n 1 $(BUILD)/signoff-ci.log | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'

# placed design, func mode
FUNC_SDC := constraints/func.sdc

check-placed: $(OUT)/placed.def
	DB_FILE=$(OUT)/placed.odb SDC_FILE=$(FUNC_SDC) $(OPENROAD_EXE) -exit flow/check_placed.tcl

# the placed netlist, with its scan chains, against the RTL
equiv: $(OUT)/placed.def
	DB_FILE=$(OUT)/placed.odb NETLIST_FILE=$(OUT)/placed.v $(OPENROAD_EXE) -exit flow/write_netlist.tcl
	$(PROVE_EQUIVALENCE) $(OUT)/placed.v $(OUT)/stages $(BUILD)/equiv $(NUM_CORES) $(RTL_FILES)

early: $(OUT)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/placed.def -j $(NUM_CORES) --out $(BUILD)/signoff-early \
	  > $(BUILD)/signoff-early.log 2>&1; status=$$?; cat $(BUILD)/signoff-early.log; \
	  test $$status -eq 0 && tail -n 1 $(BUILD)/signoff-early.log | grep -q '^SIGNOFF PARTIAL'

# no control output may be unknown after both resets
xcheck:
	@mkdir -p $(BUILD)
	$(SIMULATE_FOUR_STATE) --top reset_xcheck_tb $(RTL_FILES) $(wildcard macros/*.sv) tb/reset_xcheck_tb.sv \
	  > $(BUILD)/xcheck.log 2>&1; status=$$?; cat $(BUILD)/xcheck.log; \
	  test $$status -eq 0 && grep -qx 'XCHECK PASS' $(BUILD)/xcheck.log

# Each step runs even when an earlier one failed. The steps after the flow never rebuild its
# results, so that a failed stage is reported once and not run again by each later check.
built_flow = -o $(OUT)/synth.def -o $(OUT)/floorplan.def -o $(OUT)/placed.def

define ci_step
@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(2) > $(CI_LOGS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "$$result $(1) ($$(( $$(date +%s) - start )) s)" | tee -a $(CI_LOGS)/summary.txt
endef

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	$(call ci_step,cases,check-cases)
	$(call ci_step,signoff,signoff-ci)
	$(call ci_step,flow,synth floorplan place)
	$(call ci_step,check-placed,$(built_flow) check-placed)
	$(call ci_step,equiv,$(built_flow) equiv)
	$(call ci_step,early,$(built_flow) early)
	$(call ci_step,check-floorplan,$(built_flow) check-floorplan)
	$(call ci_step,xcheck,xcheck)
	@passed=$$(grep -c '^PASS' $(CI_LOGS)/summary.txt); failed=$$(grep -c '^FAIL' $(CI_LOGS)/summary.txt); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0
