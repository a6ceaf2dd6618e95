# ============================================================================
# Makefile : build flow of sharda_rhe, synthesis to placement
# ============================================================================

TOP          := sharda_rhe
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_DIR     := build/flow
LOG_DIR      := $(FLOW_DIR)/logs
THREADS      := 8

# RTL list from design.json, the simulation models of the macros left out
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/macros/")))')

# Slow-corner Liberty, unpacked at run time because ABC reads no gzip
LIB_GROUPS   := AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120
LIB_LVT      := $(foreach group,$(LIB_GROUPS),$(FLOW_DIR)/lib/asap7sc7p5t_$(subst %,LVT,$(group)).lib) \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
LIB_SLVT     := $(foreach group,$(LIB_GROUPS),$(FLOW_DIR)/lib/asap7sc7p5t_$(subst %,SLVT,$(group)).lib) \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
MACROS       := fakeram_256x128 fakeram7_256x32 fakeram7_64x28 fakeram7_64x256 fakeregfile_64x64
LIB_MACROS   := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
LEF_FILES    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

export TOP FLOW_DIR PLATFORM_DIR THREADS RTL_FILES LIB_LVT LIB_SLVT LIB_MACROS LEF_FILES
export SDC_FUNC  := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc

SHELL    := /bin/bash
OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)

.PHONY: synth floorplan pdn scan place ci-place check-floorplan clean tcl
.DELETE_ON_ERROR:

synth:     $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn:       $(FLOW_DIR)/pdn.odb
scan:      $(FLOW_DIR)/scan.odb
place:     $(FLOW_DIR)/placed.odb check-floorplan

# CI stops after global placement
ci-place: export PLACE_STOP := global
ci-place: $(FLOW_DIR)/scan.odb
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOG_DIR)/ci_place.log; exit $${PIPESTATUS[0]}
	CHECK_ODB=$(FLOW_DIR)/global_place.odb CHECK_STAGE=global $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/ci_check_floorplan.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(FLOW_DIR)/synth.v: flow/synth.tcl $(RTL_FILES) $(LIB_LVT) design.json
	@mkdir -p $(LOG_DIR)
	yosys -q -l $(LOG_DIR)/synth.log -c flow/synth.tcl
	@grep -A3 "Number of cells" $(FLOW_DIR)/synth_stat.rpt | tail -4

$(FLOW_DIR)/floorplan.odb: flow/floorplan.tcl flow/pins.tcl flow/libraries.tcl $(FLOW_DIR)/synth.v $(LIB_SLVT) $(SDC_FUNC)
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/floorplan.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/pdn.odb: flow/pdn.tcl flow/pins.tcl flow/supply_eco.tcl flow/libraries.tcl $(FLOW_DIR)/floorplan.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/pdn.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/scan.odb: flow/scan.tcl flow/libraries.tcl $(FLOW_DIR)/pdn.odb
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOG_DIR)/scan.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/placed.odb: flow/place.tcl flow/libraries.tcl $(FLOW_DIR)/scan.odb $(SDC_FUNC)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOG_DIR)/place.log; exit $${PIPESTATUS[0]}

check-floorplan: $(FLOW_DIR)/placed.odb scripts/check_floorplan.tcl
	CHECK_ODB=$(FLOW_DIR)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log; exit $${PIPESTATUS[0]}

# A stage is run again by removing its output and everything after it,
# e.g. 'make clean-pdn place'.
STAGES := synth.v floorplan.odb pdn.odb scan.odb placed.odb
clean-%:
	rm -f $(wordlist $(shell echo $(STAGES) | tr ' ' '\n' | grep -n "^$*\." | cut -d: -f1),99,$(addprefix $(FLOW_DIR)/,$(STAGES)))

clean:
	rm -rf $(FLOW_DIR)

# Any OpenROAD script in the flow's environment, e.g. 'make tcl SCRIPT=x.tcl'
tcl:
	$(OPENROAD) $(SCRIPT)

# ============================================================================
# Verification and sign-off
# ============================================================================

SIGNOFF_CONFIG := signoff/sharda_rhe.toml
# the whole sign-off run has the machine to itself: 12 of its 15 cores
SIGNOFF_JOBS   := 12
VERILATOR_LINT := verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY

.PHONY: lint model-test bench early ci model signoff

include formal/model.mk
include flow/backend.mk
include flow/checks.mk
include tb/xcheck.mk
include flow/power.mk
include flow/congestion.mk
include flow/handoff.mk

# lint of the whole RTL; the clock-gate model is a local stand-in for the kit cell
lint:
	@mkdir -p build/lint
	printf 'module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);\n  reg latched;\n  always_latch if (!CLK) latched = ENA | SE;\n  assign GCLK = CLK & latched;\nendmodule\n' > build/lint/icg_cell.v
	$(VERILATOR_LINT) --top-module $(TOP) $(RTL_FILES) rtl/macros/*.v build/lint/icg_cell.v 2>&1 | tee build/lint/lint.log
	@! grep -q '%Error' build/lint/lint.log

model-test:
	python3 -m pytest -q model

# bench, coverage and mutants on the RTL
bench:
	signoff lock
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# constraints and taps on the globally placed database
early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/global_place.odb

# what CI runs on every landing
ci: model-test lint xcheck xcheck-selftest power-selftest own-checks-selftest port-logic port-logic-selftest congestion-selftest vt-selftest handoff-selftest bench early

# flush of every scan chain on the gate-level netlist (ODB=... for another database)
.PHONY: scan-shift
scan-shift:
	python3 scripts/scan_shift.py $(if $(ODB),--odb $(ODB))

# the whole build from a clean checkout, then the whole sign-off run and the
# project's own scripts; hours, so outside CI
# Every part runs even when an earlier one fails; the target fails if any did.
signoff: gds views
	status=0; \
	$(MAKE) scan-shift ODB=$(FLOW_DIR)/final.odb || status=1; \
	$(MAKE) own-checks ODB=$(FLOW_DIR)/final.odb SPEF=$(FLOW_DIR)/vt.spef || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	exit $$status
