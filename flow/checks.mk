# ============================================================================
# checks.mk : own checks of targets that sign-off does not measure
# ============================================================================

# The database judged, an optional SPEF for the clock check (ASAP7 has one
# set of extraction rules, so one file serves both corners), and the
# floorplan of the frozen netlist, from which the outline was sized. That
# netlist is the one of the freeze commit (doc/plan.rst, section 11): later
# RTL changes keep the outline but not the netlist, so it is synthesised
# again from that commit's files (git archive; about a minute).
ODB           ?= $(FLOW_DIR)/final.odb
SPEF          ?=
FREEZE_COMMIT := bf79be4
FREEZE_DIR    := build/freeze
FREEZE_ODB    ?= $(FREEZE_DIR)/flow/floorplan.odb

CHECK_DIR     := build/checks
CHECKS_SELFTEST_DIR  := $(CHECK_DIR)/selftest
CHECK_THREADS := 2

# THREADS is read by flow/libraries.tcl, which the clock check sources.
# A check that hangs is stopped and counts as failed: 30 minutes for the
# final database (the clock check takes 30 s on the clock-tree database),
# 2 minutes for a test design of a few cells.
OPENROAD_CHECK := openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_RUN      := THREADS=$(CHECK_THREADS) timeout 1800 $(OPENROAD_CHECK)
CASE_RUN       := THREADS=$(CHECK_THREADS) timeout 120 $(OPENROAD_CHECK)

.PHONY: own-checks own-checks-selftest

# ============================================================================
# Checks of a database
# ============================================================================

# One check, its log and its exit status under build/checks
define own_check
	@echo "== $(1)"
	@$(2) 2>&1 | tee $(CHECK_DIR)/$(1).log; echo $${PIPESTATUS[0]} > $(CHECK_DIR)/$(1).status
endef

OWN_CHECKS := vt util clock_slow clock_fast tracks

$(FREEZE_DIR)/flow/floorplan.odb:
	rm -rf $(FREEZE_DIR)
	mkdir -p $(FREEZE_DIR)/source
	git archive $(FREEZE_COMMIT) | tar -x -C $(FREEZE_DIR)/source
	$(MAKE) -C $(FREEZE_DIR)/source floorplan FLOW_DIR=$(abspath $(FREEZE_DIR))/flow THREADS=$(CHECK_THREADS)

own-checks: $(LIB_LVT) $(LIB_SLVT) $(LIB_LVT_FF) $(LIB_SLVT_FF) $(LIB_RVT) $(LIB_RVT_FF) $(FREEZE_ODB)
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/*.status
	$(call own_check,vt,CHECK_ODB=$(ODB) $(CHECK_RUN) scripts/check_vt.tcl)
	$(call own_check,util,CHECK_ODB=$(ODB) CHECK_FREEZE_ODB=$(FREEZE_ODB) $(CHECK_RUN) scripts/check_util.tcl)
	$(call own_check,clock_slow,CHECK_ODB=$(ODB) CHECK_SPEF=$(SPEF) CHECK_CORNER=slow $(CHECK_RUN) scripts/check_clock.tcl)
	$(call own_check,clock_fast,CHECK_ODB=$(ODB) CHECK_SPEF=$(SPEF) CHECK_CORNER=fast $(CHECK_RUN) scripts/check_clock.tcl)
	$(call own_check,tracks,CHECK_ODB=$(ODB) $(CHECK_RUN) scripts/check_tracks.tcl)
	@failed=0; \
	echo "== own checks of $(ODB)"; \
	for check in $(OWN_CHECKS); do \
	  status=$$(cat $(CHECK_DIR)/$$check.status); \
	  if [ "$$status" = 0 ]; then verdict=pass; else verdict="FAIL (exit $$status)"; failed=1; fi; \
	  printf '  %-12s %s\n' $$check "$$verdict"; \
	done; \
	exit $$failed

# ============================================================================
# Logic between the input ports and their first registers (RTL)
# ============================================================================

# doc/interface.rst section 1: every data and valid input of the clk domain
# is registered before it reaches logic, except the inputs listed there; a
# ready input drives load enables. The clocks, resets, test controls and the
# APB ports (pclk, decoded in the setup cycle) are not covered. Each allowed
# input carries the size of its cone on the RTL of commit 815b4d5, in Yosys
# word-level cells, so that a larger cone is seen and its timing looked at.
PORT_LOGIC_DIR   := $(CHECK_DIR)/port_logic
PORT_LOGIC_SKIP  := clk pclk rst_n presetn test_mode scan_en scan_in \
                    apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
PORT_LOGIC_ALLOW := cmd_valid=13 lock_claim_valid=1 redir_req_valid=1 \
                    dram_rd_data_valid=6 'dram_rd_data_tag[7:6]=7' \
                    dram_rd_req_ready=4 dram_wr_ready=7
PORT_LOGIC_YOSYS  = timeout 600 yosys -q -c scripts/port_logic.tcl

.PHONY: port-logic port-logic-selftest

port-logic: $(LIB_LVT) scripts/port_logic.tcl scripts/port_logic.py
	@mkdir -p $(PORT_LOGIC_DIR)
	PORT_LOGIC_TOP=$(TOP) PORT_LOGIC_FILES="$(RTL_FILES)" PORT_LOGIC_LIBS="$(LIB_LVT) $(LIB_MACROS)" \
	  PORT_LOGIC_JSON=$(PORT_LOGIC_DIR)/$(TOP).json $(PORT_LOGIC_YOSYS) > $(PORT_LOGIC_DIR)/yosys.log 2>&1 \
	  || { tail -20 $(PORT_LOGIC_DIR)/yosys.log; exit 1; }
	python3 scripts/port_logic.py $(PORT_LOGIC_DIR)/$(TOP).json --skip $(PORT_LOGIC_SKIP) --allow $(PORT_LOGIC_ALLOW) \
	  2>&1 | tee $(PORT_LOGIC_DIR)/port_logic.log; exit $${PIPESTATUS[0]}

# The test design: b_data passes an adder and is not allowed to, so the
# check must fail on it; with b_data allowed one cell it must pass.
port-logic-selftest: scripts/port_logic.tcl scripts/port_logic.py tests/cases/port_logic_case.sv
	@mkdir -p $(CHECKS_SELFTEST_DIR)
	@PORT_LOGIC_TOP=port_logic_case PORT_LOGIC_FILES=tests/cases/port_logic_case.sv PORT_LOGIC_LIBS= \
	  PORT_LOGIC_JSON=$(CHECKS_SELFTEST_DIR)/port_logic_case.json $(PORT_LOGIC_YOSYS) > $(CHECKS_SELFTEST_DIR)/port_logic_yosys.log 2>&1 \
	  || { tail -20 $(CHECKS_SELFTEST_DIR)/port_logic_yosys.log; exit 1; }
	$(call expect_failure,port_logic,python3 scripts/port_logic.py $(CHECKS_SELFTEST_DIR)/port_logic_case.json --skip clk --allow a_valid=1,port-logic)
	@python3 scripts/port_logic.py $(CHECKS_SELFTEST_DIR)/port_logic_case.json --skip clk --allow a_valid=1 b_data=1 \
	  > $(CHECKS_SELFTEST_DIR)/port_logic_pass.log 2>&1 \
	  && echo "port_logic: passes with b_data allowed: $$(grep -m1 '^ok   port-logic' $(CHECKS_SELFTEST_DIR)/port_logic_pass.log)" \
	  || { echo "port_logic: failed with b_data allowed; log $(CHECKS_SELFTEST_DIR)/port_logic_pass.log:"; tail -5 $(CHECKS_SELFTEST_DIR)/port_logic_pass.log; exit 1; }

# ============================================================================
# Each check seen to fail on a bad input
# ============================================================================

CASES := bad_vt util_freeze bad_util bad_tracks bad_clock_late bad_clock_open floorplan_pin_on_strap floorplan_pin_clear

$(CHECKS_SELFTEST_DIR)/%.odb: tests/cases/%.def tests/cases/make_case_odb.tcl
	@mkdir -p $(@D)
	CASE_DEF=$< CASE_ODB=$@ $(CASE_RUN) tests/cases/make_case_odb.tcl > $(CHECKS_SELFTEST_DIR)/$*.make.log 2>&1 \
	  || { tail -5 $(CHECKS_SELFTEST_DIR)/$*.make.log; exit 1; }

# A check passes its self-test only when it exits non-zero and its log
# names the expected failure; a crash or a time-out does not count.
define expect_failure
	@$(2) > $(CHECKS_SELFTEST_DIR)/$(1).log 2>&1; status=$$?; \
	line=$$(grep -m1 '^FAIL $(3) ' $(CHECKS_SELFTEST_DIR)/$(1).log); \
	if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	  echo "$(1): fails as it should (exit $$status): $$line"; \
	else \
	  echo "$(1): did not fail on '$(3)' (exit $$status); log $(CHECKS_SELFTEST_DIR)/$(1).log:"; tail -5 $(CHECKS_SELFTEST_DIR)/$(1).log; exit 1; \
	fi
endef

own-checks-selftest: $(foreach case,$(CASES),$(CHECKS_SELFTEST_DIR)/$(case).odb) $(LIB_LVT) $(LIB_SLVT) $(LIB_RVT) $(LIB_RVT_FF)
	$(call expect_failure,vt,CHECK_ODB=$(CHECKS_SELFTEST_DIR)/bad_vt.odb $(CASE_RUN) scripts/check_vt.tcl,vt)
	$(call expect_failure,util,CHECK_ODB=$(CHECKS_SELFTEST_DIR)/bad_util.odb CHECK_FREEZE_ODB=$(CHECKS_SELFTEST_DIR)/util_freeze.odb $(CASE_RUN) scripts/check_util.tcl,utilisation)
	$(call expect_failure,clock,CHECK_ODB=$(CHECKS_SELFTEST_DIR)/bad_clock_open.odb CHECK_SDC=tests/cases/bad_clock.sdc CHECK_CORNER=slow $(CASE_RUN) scripts/check_clock.tcl,clocked)
	$(call expect_failure,port_spread,CHECK_ODB=$(CHECKS_SELFTEST_DIR)/bad_clock_late.odb CHECK_SDC=tests/cases/bad_clock.sdc CHECK_CORNER=slow $(CASE_RUN) scripts/check_clock.tcl,port-spread)
	$(call expect_failure,tracks,CHECK_ODB=$(CHECKS_SELFTEST_DIR)/bad_tracks.odb $(CASE_RUN) scripts/check_tracks.tcl,supply-only)
	$(call expect_failure,pin_straps,CHECK_ODB=$(CHECKS_SELFTEST_DIR)/floorplan_pin_on_strap.odb CHECK_ONLY=pin-straps $(CASE_RUN) scripts/check_floorplan.tcl,pin-straps)
	@CHECK_ODB=$(CHECKS_SELFTEST_DIR)/floorplan_pin_clear.odb CHECK_ONLY=pin-straps $(CASE_RUN) scripts/check_floorplan.tcl > $(CHECKS_SELFTEST_DIR)/pin_straps_clear.log 2>&1 \
	  && grep -q '^ok   pin-straps ' $(CHECKS_SELFTEST_DIR)/pin_straps_clear.log \
	  && echo "pin_straps: passes on pins clear of the straps: $$(grep -m1 '^ok   pin-straps' $(CHECKS_SELFTEST_DIR)/pin_straps_clear.log)" \
	  || { echo "pin_straps: failed on pins clear of the straps; log $(CHECKS_SELFTEST_DIR)/pin_straps_clear.log:"; tail -5 $(CHECKS_SELFTEST_DIR)/pin_straps_clear.log; exit 1; }
	@echo "own checks: each failed on its bad input"
