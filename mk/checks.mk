CHECKS_BUILD := build/checks

# CHECKS_STAGE=final reads the sign-off runs and the final databases. CHECKS_STAGE=placed reads the
# placed databases, with netlists written from them and placement estimates for parasitics, and
# serves as a dry run until the final data exist.
CHECKS_STAGE ?= final

ifeq ($(CHECKS_STAGE),placed)
FLAT_PART_DIR ?= $(CHECKS_BUILD)/placed/l1d_part
FLAT_TOP_DIR ?= $(CHECKS_BUILD)/placed/l1d_top
FLAT_CLOCK_TREE ?= 0
TARGETS_PART_DB ?= build/l1d_part/4_place.odb
TARGETS_TOP_DB ?= build/l1d_top/4_place.odb
else
FLAT_PART_DIR ?= build/signoff/l1d_part
FLAT_TOP_DIR ?= build/signoff/l1d_top
FLAT_CLOCK_TREE ?= 1
TARGETS_PART_DB ?= build/l1d_part/8_final.odb
TARGETS_TOP_DB ?= build/l1d_top/8_final.odb
endif
IR_PART_REPORT ?= build/signoff/l1d_part/report.json
IR_TOP_REPORT ?= build/signoff/l1d_top/report.json

CHECKS_OPENROAD = timeout 600 openroad -no_init -exit -threads 4

.PHONY: flat-timing flat-timing-bad check-targets check-targets-bad check-ir-total check-ir-total-bad

# VIEWS OF THE PLACED DATABASES
# The databases belong to the flow's own targets, so they are read as they stand and never named as
# prerequisites, which would start the flow. The views are written again when a database is newer.
define checks_placed_views
	@for level in l1d_part l1d_top; do \
	    [ -f build/$$level/4_place.odb ] || { echo "FAIL: build/$$level/4_place.odb is missing"; exit 1; }; \
	    [ $(CHECKS_BUILD)/placed/$$level/layout/final.v -nt build/$$level/4_place.odb ] && continue; \
	    mkdir -p $(CHECKS_BUILD)/logs; \
	    echo "views of build/$$level/4_place.odb"; \
	    VIEWS_DB=build/$$level/4_place.odb VIEWS_DIR=$(CHECKS_BUILD)/placed/$$level $(CHECKS_OPENROAD) \
	        scripts/placed_views.tcl > $(CHECKS_BUILD)/logs/views_$$level.log 2>&1 \
	        || { echo "FAIL: views of $$level, see $(CHECKS_BUILD)/logs/views_$$level.log"; exit 1; }; \
	done
endef

# FLAT TIMING
# One sta session for each corner and mode, two at a time with two threads each. A copy's parasitics
# are read under its instance path, the top's at the top.
FLAT_OUT := $(CHECKS_BUILD)/flat_timing
FLAT_COPIES := u_part0 u_part1 u_part2 u_part3
flat_spefs = top $(FLAT_TOP_DIR)/parasitics/$(1).spef \
             $(foreach copy,$(FLAT_COPIES),$(copy) $(FLAT_PART_DIR)/parasitics/$(1).spef)
FLAT_STA = FLAT_PART_NETLIST=$(FLAT_PART_DIR)/layout/final.v FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/layout/final.v \
           FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) timeout 900 sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl

flat-timing:
	$(if $(filter placed,$(CHECKS_STAGE)),$(checks_placed_views))
	@rm -rf $(FLAT_OUT)
	@mkdir -p $(FLAT_OUT)
	@for corner in SS FF; do \
	    for mode in func scan_shift; do \
	        ( FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SPEFS="$(call flat_spefs,$$corner)" \
	            FLAT_LIBERTY_DIR=$(FLAT_OUT)/liberty_$${corner}_$$mode $(FLAT_STA) \
	            > $(FLAT_OUT)/$${corner}_$$mode.log 2>&1; echo $$? > $(FLAT_OUT)/$${corner}_$$mode.status ) & \
	    done; \
	    wait; \
	done
	@grep -h "^flat: .*worst slack" $(FLAT_OUT)/*.log | tee $(FLAT_OUT)/summary.txt
	@grep -H "^FAIL:\|^Error" $(FLAT_OUT)/*.log | cut -c1-400 || true
	@for corner in SS FF; do for mode in func scan_shift; do \
	    [ "$$(cat $(FLAT_OUT)/$${corner}_$$mode.status)" = 0 ] \
	        || { echo "FAIL: flat timing at $$corner in $$mode, see $(FLAT_OUT)/$${corner}_$$mode.log"; exit 1; }; \
	done; done
	@echo "flat timing passed at both corners in both modes"

# The top's netlist, one copy's parasitics and another copy's missing file are spoilt by the test case,
# and each fault must be reported.
FLAT_BAD := $(CHECKS_BUILD)/flat_bad
FLAT_PLACED := $(CHECKS_BUILD)/placed
flat-timing-bad:
	$(checks_placed_views)
	@mkdir -p $(FLAT_BAD)
	BAD_SOURCE=$(FLAT_PLACED) BAD_DIR=$(FLAT_BAD) BAD_CORNER=FF tclsh tests/cases/flat_timing_bad.tcl
	@if FLAT_CORNER=FF FLAT_MODE=func FLAT_CLOCK_TREE=0 FLAT_LIBERTY_DIR=$(FLAT_BAD)/liberty \
	    FLAT_PART_NETLIST=$(FLAT_PLACED)/l1d_part/layout/final.v FLAT_TOP_NETLIST=$(FLAT_BAD)/l1d_top.v \
	    FLAT_SPEFS="top $(FLAT_PLACED)/l1d_top/parasitics/FF.spef \
	        u_part0 $(FLAT_PLACED)/l1d_part/parasitics/FF.spef u_part1 $(FLAT_PLACED)/l1d_part/parasitics/FF.spef \
	        u_part2 $(FLAT_BAD)/missing.spef u_part3 $(FLAT_BAD)/l1d_part.FF.spef" \
	    timeout 900 sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > $(FLAT_BAD)/flat_timing.log 2>&1; then \
	    echo "FAIL: the flat timing passed a spoilt netlist and parasitics"; exit 1; fi
	@for fault in "missing SPEF: u_part2" "unlinked instances: 1," "unannotated nets: .*u_part3 20\b" \
	        "negative setup slack"; do \
	    grep -q "^FAIL: .*$$fault" $(FLAT_BAD)/flat_timing.log \
	        || { echo "FAIL: the flat timing missed: $$fault"; exit 1; }; done
	@grep "^FAIL:" $(FLAT_BAD)/flat_timing.log | cut -c1-300 | sed "s/^FAIL:/caught:/"
	@echo "the flat timing found every fault of the test case"

# TARGETS
# Partition utilization comes from the floorplan check of the partition, and the channels and the
# notch from the floorplan check of the top. Only their lines for these targets count here.
TARGETS_OUT := $(CHECKS_BUILD)/targets
TARGETS_LINES := ^(pass|FAIL): utilization:|^(PASS|FAIL) (notch_share|channel/)|^(pass|FAIL): (slvt|spare_share|spare_distance):

# $(call targets_run,PART_DB,TOP_DB,FOLDER): every check on both levels, with a line for each target.
define targets_run
	@rm -rf $(3)
	@mkdir -p $(3)
	-FLOORPLAN_DB=$(1) $(CHECKS_OPENROAD) scripts/check_floorplan.tcl > $(3)/floorplan_part.log 2>&1
	-timeout 600 openroad -python -exit scripts/check_top_floorplan.py $(2) > $(3)/floorplan_top.log 2>&1
	-TARGETS_DB=$(1) $(CHECKS_OPENROAD) scripts/check_targets.tcl > $(3)/targets_part.log 2>&1
	-TARGETS_DB=$(2) $(CHECKS_OPENROAD) scripts/check_targets.tcl > $(3)/targets_top.log 2>&1
	@grep -hE "$(TARGETS_LINES)" $(3)/floorplan_part.log $(3)/floorplan_top.log \
	    $(3)/targets_part.log $(3)/targets_top.log > $(3)/summary.txt || true
endef

# Ten lines: utilization, two channels, the notch, and SLVT and two spare targets per level.
check-targets:
	$(call targets_run,$(TARGETS_PART_DB),$(TARGETS_TOP_DB),$(TARGETS_OUT))
	@cat $(TARGETS_OUT)/summary.txt
	@[ "$$(grep -c . $(TARGETS_OUT)/summary.txt)" = 10 ] \
	    || { echo "FAIL: targets: $$(grep -c . $(TARGETS_OUT)/summary.txt) of 10 results were found, see $(TARGETS_OUT)"; exit 1; }
	@! grep -q "FAIL" $(TARGETS_OUT)/summary.txt || { echo "FAIL: targets missed"; exit 1; }
	@echo "every target passed"

TARGETS_BAD := $(CHECKS_BUILD)/targets_bad
check-targets-bad:
	@mkdir -p $(TARGETS_BAD)
	BAD_SOURCE=build/l1d_part/4_place.odb BAD_DB=$(TARGETS_BAD)/l1d_part.odb $(CHECKS_OPENROAD) \
	    tests/cases/targets_bad.tcl > $(TARGETS_BAD)/spoil_part.log 2>&1
	BAD_SOURCE=build/l1d_top/4_place.odb BAD_DB=$(TARGETS_BAD)/l1d_top.odb $(CHECKS_OPENROAD) \
	    tests/cases/targets_bad.tcl > $(TARGETS_BAD)/spoil_top.log 2>&1
	$(call targets_run,$(TARGETS_BAD)/l1d_part.odb,$(TARGETS_BAD)/l1d_top.odb,$(TARGETS_BAD)/run)
	@for fault in "utilization:" "channel/u_part0-u_part1" "channel/u_part2-u_part3" "notch_share" \
	        "slvt: l1d_part" "slvt: l1d_top" "spare_share: l1d_part" "spare_share: l1d_top" \
	        "spare_distance: l1d_part" "spare_distance: l1d_top"; do \
	    grep -q "^FAIL:* $$fault" $(TARGETS_BAD)/run/summary.txt \
	        || { echo "FAIL: the target checks missed: $$fault"; exit 1; }; done
	@sed "s/^FAIL:*/caught:/" $(TARGETS_BAD)/run/summary.txt | cut -c1-250
	@echo "the target checks found every fault of the test case"

# IR DROP OF BOTH LEVELS
check-ir-total:
	python3 scripts/check_ir_total.py --part $(IR_PART_REPORT) --top $(IR_TOP_REPORT)

# A drop above the total on one rail, and a report without an ir check, must each fail.
check-ir-total-bad:
	@mkdir -p $(CHECKS_BUILD)
	@if python3 scripts/check_ir_total.py --part tests/cases/ir_total_bad/l1d_part.report.json \
	    --top tests/cases/ir_total_bad/l1d_top.report.json > $(CHECKS_BUILD)/ir_total_bad.log; then \
	    echo "FAIL: the IR total passed a drop of 2.54 %"; exit 1; fi
	@grep -q "^FAIL: ir_total/VSS" $(CHECKS_BUILD)/ir_total_bad.log || { echo "FAIL: the IR total missed VSS"; exit 1; }
	@if python3 scripts/check_ir_total.py --part tests/cases/ir_total_bad/l1d_part.report.json \
	    --top tests/cases/ir_total_bad/l1d_top_early.report.json >> $(CHECKS_BUILD)/ir_total_bad.log; then \
	    echo "FAIL: the IR total passed a report without an ir check"; exit 1; fi
	@grep -q "^FAIL: ir_total: .*has no ir check" $(CHECKS_BUILD)/ir_total_bad.log \
	    || { echo "FAIL: the IR total missed the report without an ir check"; exit 1; }
	@grep "^FAIL" $(CHECKS_BUILD)/ir_total_bad.log | sed "s/^FAIL:/caught:/"
	@echo "the IR total found both faults of the test case"

