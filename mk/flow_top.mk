TOP_BUILD := build/l1d_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_ABSTRACT := $(TOP_BUILD)/abstract

TOP_RTL_FILES := $(sort $(wildcard rtl/top/*.sv)) rtl/common/l1d_clock_gate.sv rtl/common/l1d_rf_128x64.sv
TOP_SDC := constraints/l1d_top.func.sdc constraints/l1d_top.scan_shift.sdc constraints/l1d_top.ports.sdc \
           $(wildcard constraints/common/*.sdc)
TOP_COMMON_TCL := flow/common/kit.tcl flow/common/stage.tcl flow/top/settings.tcl

# Logic maps to LVT. RVT stays in the libraries for the clock gates that the RTL instantiates, and
# DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# The partition's abstract comes from its placed database. Before the partition is placed,
# TOP_PART_STAGE=2_floorplan takes the LEF from its floorplan, and build/l1d_top/abstract/source.txt
# records which database the views came from.
TOP_PART_STAGE ?= 4_place
TOP_PART_DB := build/l1d_part/$(TOP_PART_STAGE).odb
TOP_PART_SDC := constraints/l1d_part.func.sdc constraints/l1d_part.ports.sdc $(wildcard constraints/common/*.sdc)
TOP_CORNERS := SS TT FF

TOP_OPENROAD = FLOW_BUILD=$(TOP_BUILD) TOP_DONT_USE='$(TOP_DONT_USE)' openroad -no_init -threads 4 -exit

# CONTENT STAMPS
# A stage runs again only when the content of one of its inputs changes. Its stamp holds the hash of
# those inputs and is rewritten only when that hash changes, so a new date alone rebuilds nothing.
# $(call top_stamp,NAME,INPUT FILES,SETTINGS TEXT)
define top_stamp
$(TOP_STAMPS)/$(1).hash: $(2) TOP_FORCE
	@mkdir -p $(TOP_STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call top_stamp,abstract,$(TOP_PART_DB) flow/top/abstract.tcl flow/common/kit.tcl $(TOP_PART_SDC)))
$(eval $(call top_stamp,synth,$(TOP_RTL_FILES) flow/top/config.mk $(TOP_ABSTRACT)/l1d_part.lef $(TOP_ABSTRACT)/l1d_part_slow.lib,$(TOP_DONT_USE)))
$(eval $(call top_stamp,floorplan,$(TOP_BUILD)/synth.v $(TOP_ABSTRACT)/l1d_part.lef flow/top/floorplan.tcl $(TOP_COMMON_TCL)))
$(eval $(call top_stamp,pdn,$(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl $(TOP_COMMON_TCL)))
$(eval $(call top_stamp,place,$(TOP_BUILD)/3_pdn.odb flow/top/place.tcl flow/common/scan.tcl flow/common/spares.tcl $(TOP_ABSTRACT)/l1d_part_slow.lib $(TOP_SDC) $(TOP_COMMON_TCL),$(TOP_DONT_USE)))
$(eval $(call top_stamp,place_report,$(TOP_BUILD)/4_place.odb flow/top/place_report.tcl flow/common/layout_image.tcl $(TOP_ABSTRACT)/l1d_part_slow.lib $(TOP_SDC) $(TOP_COMMON_TCL)))

.PHONY: top-abstract top-synth top-floorplan top-pdn top-place top-check top-check-case TOP_FORCE
TOP_FORCE:

top-abstract: $(TOP_ABSTRACT)/source.txt
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/reports/place_summary.txt

# PARTITION ABSTRACT
# Each view is written in a session of its own with one corner loaded. With several corners in one
# session every view gets the slow corner's clock-to-output.
$(TOP_ABSTRACT)/source.txt $(TOP_ABSTRACT)/l1d_part.lef $(TOP_ABSTRACT)/l1d_part_slow.lib &: $(TOP_STAMPS)/abstract.hash
	@mkdir -p $(TOP_ABSTRACT) $(TOP_BUILD)/logs
	for view in LEF $(TOP_CORNERS); do \
	    ABSTRACT_DB=$(TOP_PART_DB) ABSTRACT_DIR=$(TOP_ABSTRACT) ABSTRACT_CORNER=$$view \
	    ABSTRACT_SDC=constraints/l1d_part.func.sdc $(TOP_OPENROAD) flow/top/abstract.tcl \
	        > $(TOP_BUILD)/logs/abstract_$$view.log 2>&1 || exit 1; \
	done
	sha256sum $(TOP_PART_DB) > $(TOP_ABSTRACT)/source.txt

# SYNTHESIS
$(TOP_BUILD)/synth.v: $(TOP_STAMPS)/synth.hash
	rm -rf $(TOP_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	    WORK_HOME=$(CURDIR)/$(TOP_ORFS) TOP_RTL_FILES="$(abspath $(TOP_RTL_FILES))" \
	    TOP_ABSTRACT_DIR=$(CURDIR)/$(TOP_ABSTRACT) DONT_USE_CELLS='$(TOP_DONT_USE)' NUM_CORES=4 \
	    $(CURDIR)/$(TOP_ORFS)/results/asap7/l1d_top/base/1_2_yosys.v
	cp $(TOP_ORFS)/results/asap7/l1d_top/base/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/l1d_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

# FLOORPLAN, POWER GRID AND PLACEMENT
$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.hash
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_BUILD)/logs/2_floorplan.log 2>&1

$(TOP_BUILD)/3_pdn.odb: $(TOP_STAMPS)/pdn.hash
	$(TOP_OPENROAD) flow/top/pdn.tcl > $(TOP_BUILD)/logs/3_pdn.log 2>&1

$(TOP_BUILD)/4_place.odb: $(TOP_STAMPS)/place.hash
	$(TOP_OPENROAD) flow/top/place.tcl > $(TOP_BUILD)/logs/4_place.log 2>&1

$(TOP_BUILD)/reports/place_summary.txt: $(TOP_STAMPS)/place_report.hash
	$(TOP_OPENROAD) flow/top/place_report.tcl > $(TOP_BUILD)/logs/4_place_report.log 2>&1
	LAYOUT_DB=$(TOP_BUILD)/4_place.odb LAYOUT_IMAGE=$(TOP_BUILD)/place.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads 4 -exit flow/common/layout_image.tcl > $(TOP_BUILD)/logs/place_image.log 2>&1

# FLOORPLAN TARGETS
top-check: $(TOP_BUILD)/4_place.odb
	openroad -python -exit scripts/check_top_floorplan.py $(TOP_BUILD)/4_place.odb

# The check must fail on the broken floorplan kept as a test case.
top-check-case:
	! openroad -python -exit scripts/check_top_floorplan.py --lef tests/cases/top_floorplan_bad/l1d_part.lef \
	    tests/cases/top_floorplan_bad/l1d_top.def
