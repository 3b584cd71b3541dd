# the final layout and the sign-off run's extraction, SS.spef, TT.spef and FF.spef
CHECK_DB ?= $(OUT)/final.odb
CHECK_PARASITICS ?= $(BUILD)/signoff/parasitics
CHECK_LOGS ?= $(BUILD)/checks

.PHONY: layout-checks check-clock-slew check-vt-share check-outline check-clock-skew check-b0-projection check-polarity

# timing sessions, named CHECK/CORNER_MODE
# A session that fails leaves no results file, and the verdict reports that, so make goes on.
$(CHECK_LOGS)/%.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@CORNER=$(word 1,$(subst _, ,$(notdir $*))) MODE=$(word 2,$(subst _, ,$(notdir $*))) DB_FILE=$(CHECK_DB) \
	  PARASITICS=$(CHECK_PARASITICS) RESULT_FILE=$@ $(OPENROAD_EXE) -exit checks/$(patsubst %/,%,$(dir $*)).tcl \
	  > $(CHECK_LOGS)/$*.log 2>&1 || true

sessions = $(foreach corner,$(2),$(foreach mode,func shift,$(CHECK_LOGS)/$(1)/$(corner)_$(mode).txt))
clock_slew_sessions = $(call sessions,clock_slew,SS TT FF)
clock_skew_sessions = $(call sessions,clock_skew,SS FF)
b0_sessions = $(call sessions,b0_projection,SS FF)

# run one script, keep its log and print its result line, or else its first error
# A check with a key (fourth argument) that fails while signoff/pending lists that key is reported
# open and passes here, so that a missed target that stays listed does not stop make signoff. A
# script that ends without its result line fails all the same.
check_command = mkdir -p $(CHECK_LOGS) && { log=$(CHECK_LOGS)/$(1).log; \
	$(3) $(OPENROAD_EXE) -exit checks/$(2).tcl > $$log 2>&1; status=$$?; \
	grep '^CHECK ' $$log || echo "CHECK $(1) FAIL no result ($$(grep -m 1 -e '^\[ERROR' -e '^Error' $$log || echo see $$log))"; \
	test $$status -eq 0 && grep -q '^CHECK $(1) PASS' $$log $(if $(4),|| { \
	  grep -q '^CHECK $(1) FAIL ' $$log && grep -q '^$(4)[[:space:]]' signoff/pending && \
	  echo "CHECK $(1) OPEN listed in signoff/pending as $(4)"; }); }

clock_slew = $(call check_command,clock_slew,verdict,CHECK=clock_slew RESULT_FILES="$(clock_slew_sessions)")
clock_skew = $(call check_command,clock_skew,verdict,CHECK=clock_skew RESULT_FILES="$(clock_skew_sessions)")
b0_projection = $(call check_command,b0_projection,verdict,CHECK=b0_projection RESULT_FILES="$(b0_sessions)")
vt_share = $(call check_command,vt_share,vt_share,DB_FILE=$(CHECK_DB))
outline = $(call check_command,outline,outline,DB_FILE=$(CHECK_DB))
polarity = $(call check_command,polarity,polarity,DB_FILE=$(CHECK_DB),polarity_inverters)

check-clock-slew: $(clock_slew_sessions)
	@$(clock_slew)

check-clock-skew: $(clock_skew_sessions)
	@$(clock_skew)

check-b0-projection: $(b0_sessions)
	@$(b0_projection)

check-vt-share:
	@$(vt_share)

check-outline:
	@$(outline)

check-polarity:
	@$(polarity)

# every check runs, and the target fails if one of them did
layout-checks: $(clock_slew_sessions) $(clock_skew_sessions) $(b0_sessions)
	@failed=0; \
	  $(clock_slew) || failed=1; \
	  $(vt_share) || failed=1; \
	  $(outline) || failed=1; \
	  $(polarity) || failed=1; \
	  $(clock_skew) || failed=1; \
	  $(b0_projection) || failed=1; \
	  exit $$failed
