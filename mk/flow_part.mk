PART_BUILD ?= build/l1d_part
PART_VARIANT ?= base
PART_RTL_FILES ?= $(filter-out %/l1d_rf_128x64.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/part/*.sv)

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line. Logic maps to LVT,
# and RVT is read only for the clock gates that the RTL instantiates. DFFHQx4 has no scan twin.
PART_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

PART_OPENROAD = FLOW_BUILD=$(PART_BUILD) FLOW_SETTINGS=flow/part/settings.tcl FLOW_DONT_USE='$(PART_DONT_USE)' timeout 1800 openroad -exit -no_init -threads 4
PART_SETUP = flow/common/kit.tcl flow/common/stage.tcl flow/part/settings.tcl \
             constraints/common/units.sdc constraints/common/derates.sdc \
             constraints/l1d_part.ports.sdc constraints/l1d_part.drive.sdc \
             constraints/l1d_part.func.sdc constraints/l1d_part.scan_shift.sdc

# CONTENT STAMPS
# A stamp holds the hash of its inputs and is rewritten only when that hash changes. Each stage depends
# on its stamp alone, so it reruns when the content of an input changes, never for a date.
define part_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: PART_FORCE
PART_FORCE:

# SYNTHESIS
# Synthesis reads the RTL, its configuration and the functional constraints, and none of the Tcl stages.
$(PART_BUILD)/stamps/synth: PART_FORCE
	$(call part_stamp,$(PART_RTL_FILES) flow/part/config.mk constraints/common/units.sdc \
	    constraints/common/derates.sdc constraints/l1d_part.ports.sdc constraints/l1d_part.func.sdc,$(PART_DONT_USE))

$(PART_BUILD)/synth.v: $(PART_BUILD)/stamps/synth
	rm -f $@
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/part/config.mk FLOW_VARIANT=$(PART_VARIANT) \
	    WORK_HOME=$(PART_BUILD) NUM_CORES=4 PART_RTL_FILES="$(PART_RTL_FILES)" \
	    DONT_USE_CELLS="$(PART_DONT_USE)" clean_synth synth
	cp $(PART_BUILD)/results/asap7/l1d_part/$(PART_VARIANT)/1_2_yosys.v $@

# OWN STAGES
$(PART_BUILD)/stamps/floorplan: $(PART_BUILD)/synth.v PART_FORCE
	$(call part_stamp,$(PART_BUILD)/synth.v flow/part/floorplan.tcl $(PART_SETUP))

$(PART_BUILD)/2_floorplan.odb: $(PART_BUILD)/stamps/floorplan
	@mkdir -p $(PART_BUILD)/logs
	rm -f $@
	$(PART_OPENROAD) -log $(PART_BUILD)/logs/2_floorplan.log flow/part/floorplan.tcl

$(PART_BUILD)/stamps/pdn: $(PART_BUILD)/2_floorplan.odb PART_FORCE
	$(call part_stamp,$(PART_BUILD)/2_floorplan.odb flow/part/pdn.tcl flow/common/pdn_vias.tcl $(PART_SETUP))

$(PART_BUILD)/3_pdn.odb: $(PART_BUILD)/stamps/pdn
	rm -f $@
	$(PART_OPENROAD) -log $(PART_BUILD)/logs/3_pdn.log flow/part/pdn.tcl

$(PART_BUILD)/stamps/place: $(PART_BUILD)/3_pdn.odb PART_FORCE
	$(call part_stamp,$(PART_BUILD)/3_pdn.odb flow/part/place.tcl flow/common/scan.tcl flow/common/ports.tcl \
	    flow/common/spares.tcl flow/common/figures.tcl $(PART_SETUP))

$(PART_BUILD)/4_place.odb: $(PART_BUILD)/stamps/place
	rm -f $@ $(PART_BUILD)/place.png
	$(PART_OPENROAD) -log $(PART_BUILD)/logs/4_place.log flow/part/place.tcl
	LAYOUT_DB=$@ LAYOUT_IMAGE=$(PART_BUILD)/place.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/common/layout_image.tcl > $(PART_BUILD)/logs/place_image.log 2>&1

$(PART_BUILD)/stamps/cts: $(PART_BUILD)/4_place.odb PART_FORCE
	$(call part_stamp,$(PART_BUILD)/4_place.odb flow/common/cts.tcl flow/common/clock_tree.tcl flow/common/scan.tcl flow/common/figures.tcl $(PART_SETUP))

$(PART_BUILD)/5_cts.odb: $(PART_BUILD)/stamps/cts
	rm -f $@
	$(PART_OPENROAD) -log $(PART_BUILD)/logs/5_cts.log flow/common/cts.tcl

$(PART_BUILD)/stamps/grt: $(PART_BUILD)/5_cts.odb PART_FORCE
	$(call part_stamp,$(PART_BUILD)/5_cts.odb flow/common/grt.tcl $(PART_SETUP))

$(PART_BUILD)/6_grt.odb: $(PART_BUILD)/stamps/grt
	@mkdir -p $(PART_BUILD)/reports
	rm -f $@
	$(PART_OPENROAD) -log $(PART_BUILD)/logs/6_grt.log flow/common/grt.tcl

# Detailed routing runs on eight threads and may take four hours, the others on four threads and half an
# hour. A stage gives the same result each time at its own thread count.
$(PART_BUILD)/stamps/route: $(PART_BUILD)/6_grt.odb PART_FORCE
	$(call part_stamp,$(PART_BUILD)/6_grt.odb flow/common/route.tcl $(PART_SETUP))

$(PART_BUILD)/7_route.odb: $(PART_BUILD)/stamps/route
	rm -f $@
	$(subst timeout 1800,timeout 14400,$(subst -threads 4,-threads 8,$(PART_OPENROAD))) -log $(PART_BUILD)/logs/7_route.log \
	    flow/common/route.tcl

# The routed database is extracted in a session of its own, since extraction in the ECO's session would
# leave its detailed router with broken wiring.
$(PART_BUILD)/stamps/extract: $(PART_BUILD)/7_route.odb PART_FORCE
	$(call part_stamp,$(PART_BUILD)/7_route.odb flow/common/extract.tcl $(PART_SETUP))

$(PART_BUILD)/7_route.spef: $(PART_BUILD)/stamps/extract
	EXTRACT_STAGE=7_route $(PART_OPENROAD) -log $(PART_BUILD)/logs/7_extract.log flow/common/extract.tcl

# The ECO repairs on the extracted routed database what still misses, and routes the change, in two
# rounds: the second works on the first's extracted database, where the first round's new nets have
# their real wires.
PART_ECO_RULES := flow/part/eco_rules.tcl
PART_ECO_LATE_RULES := flow/part/eco_rules_late.tcl
PART_ECO = ECO_RULES=$(PART_ECO_RULES) $(subst timeout 1800,timeout 3600,$(subst -threads 4,-threads 8,$(PART_OPENROAD)))
# The rounds after the first read the late rules, which include the first round's.
PART_ECO_LATE = ECO_RULES=$(PART_ECO_LATE_RULES) $(subst timeout 1800,timeout 3600,$(subst -threads 4,-threads 8,$(PART_OPENROAD)))
$(PART_BUILD)/stamps/eco1: $(PART_BUILD)/7_route.odb $(PART_BUILD)/7_route.spef PART_FORCE
	$(call part_stamp,$(PART_BUILD)/7_route.odb $(PART_BUILD)/7_route.spef flow/common/eco.tcl $(PART_ECO_RULES) flow/common/held_route.tcl flow/common/clock_tree.tcl flow/common/ports.tcl flow/common/figures.tcl $(PART_SETUP))

$(PART_BUILD)/7_eco1.odb: $(PART_BUILD)/stamps/eco1
	rm -f $@
	ECO_FROM=7_route ECO_TO=7_eco1 ECO_DRC_REPORT=$(PART_BUILD)/reports/route_drc.rpt \
	    sh flow/common/eco_round.sh $(PART_BUILD)/logs/7_eco1.log env $(PART_ECO)

$(PART_BUILD)/stamps/extract_eco1: $(PART_BUILD)/7_eco1.odb PART_FORCE
	$(call part_stamp,$(PART_BUILD)/7_eco1.odb flow/common/extract.tcl $(PART_SETUP))

$(PART_BUILD)/7_eco1.spef: $(PART_BUILD)/stamps/extract_eco1
	EXTRACT_STAGE=7_eco1 $(PART_OPENROAD) -log $(PART_BUILD)/logs/7_extract_eco1.log flow/common/extract.tcl

# With PART_ECO_ROUNDS=1 the first round's database goes to the final stage as it is. With 3, a middle
# round (7_eco2) repairs the first round's extracted database before the last: on top_route_15 the
# second round left setup at -4.8 ps and hold at -13.7 ps (FF), from -245.0 and -114.0 ps before it.
PART_ECO_ROUNDS ?= 3
PART_ECO_PREV := $(if $(filter 3,$(PART_ECO_ROUNDS)),7_eco2,7_eco1)
ifeq ($(PART_ECO_ROUNDS),1)
$(PART_BUILD)/stamps/eco: $(PART_BUILD)/7_eco1.odb PART_FORCE
	$(call part_stamp,$(PART_BUILD)/7_eco1.odb,one round)
else
$(PART_BUILD)/stamps/eco: $(PART_BUILD)/$(PART_ECO_PREV).odb $(PART_BUILD)/$(PART_ECO_PREV).spef PART_FORCE
	$(call part_stamp,$(PART_BUILD)/$(PART_ECO_PREV).odb $(PART_BUILD)/$(PART_ECO_PREV).spef flow/common/eco.tcl $(PART_ECO_RULES) $(PART_ECO_LATE_RULES) flow/common/held_route.tcl flow/common/clock_tree.tcl flow/common/ports.tcl flow/common/figures.tcl $(PART_SETUP))
endif

$(PART_BUILD)/stamps/eco2: $(PART_BUILD)/7_eco1.odb $(PART_BUILD)/7_eco1.spef PART_FORCE
	$(call part_stamp,$(PART_BUILD)/7_eco1.odb $(PART_BUILD)/7_eco1.spef flow/common/eco.tcl $(PART_ECO_RULES) $(PART_ECO_LATE_RULES) flow/common/held_route.tcl flow/common/clock_tree.tcl flow/common/ports.tcl flow/common/figures.tcl $(PART_SETUP))

$(PART_BUILD)/7_eco2.odb: $(PART_BUILD)/stamps/eco2
	rm -f $@
	ECO_FROM=7_eco1 ECO_TO=7_eco2 ECO_DRC_REPORT=$(PART_BUILD)/reports/7_eco1_drc.rpt \
	    sh flow/common/eco_round.sh $(PART_BUILD)/logs/7_eco2.log env $(PART_ECO_LATE)

$(PART_BUILD)/stamps/extract_eco2: $(PART_BUILD)/7_eco2.odb PART_FORCE
	$(call part_stamp,$(PART_BUILD)/7_eco2.odb flow/common/extract.tcl $(PART_SETUP))

$(PART_BUILD)/7_eco2.spef: $(PART_BUILD)/stamps/extract_eco2
	EXTRACT_STAGE=7_eco2 $(PART_OPENROAD) -log $(PART_BUILD)/logs/7_extract_eco2.log flow/common/extract.tcl

$(PART_BUILD)/7_eco.odb: $(PART_BUILD)/stamps/eco
	rm -f $@
	$(if $(filter 1,$(PART_ECO_ROUNDS)),cp $(PART_BUILD)/7_eco1.odb $@,ECO_FROM=$(PART_ECO_PREV) ECO_TO=7_eco \
	    ECO_DRC_REPORT=$(PART_BUILD)/reports/$(PART_ECO_PREV)_drc.rpt sh flow/common/eco_round.sh $(PART_BUILD)/logs/7_eco.log env $(PART_ECO_LATE))

$(PART_BUILD)/stamps/final: $(PART_BUILD)/7_eco.odb PART_FORCE
	$(call part_stamp,$(PART_BUILD)/7_eco.odb flow/common/final.tcl flow/common/clock_tree.tcl flow/common/figures.tcl $(PART_SETUP))

$(PART_BUILD)/8_final.odb $(PART_BUILD)/8_final.def $(PART_BUILD)/8_final.v &: $(PART_BUILD)/stamps/final
	rm -f $(PART_BUILD)/8_final.odb
	$(PART_OPENROAD) -log $(PART_BUILD)/logs/8_final.log flow/common/final.tcl
	LAYOUT_DB=$(PART_BUILD)/8_final.odb LAYOUT_IMAGE=$(PART_BUILD)/final.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/common/layout_image.tcl > $(PART_BUILD)/logs/final_image.log 2>&1

# GDS
# The kit's layer map and KLayout technology are read where they lie; the technology file is written
# beside the DEF, since its LEF paths count from the DEF's folder. The SRAM macros have no layout in the
# kit, so their cells stay empty in the stream.
PART_KIT := $(FLOW_HOME)/platforms/asap7
PART_LEFS := $(PART_KIT)/lef/asap7_tech_1x_201209.lef $(PART_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PART_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PART_KIT)/lef/fakeram_256x64.lef \
             $(PART_KIT)/lef/fakeram7_64x28.lef
PART_GDS_CELLS := $(PART_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(PART_KIT)/gds/asap7sc7p5t_28_R_220121a.gds

$(PART_BUILD)/8_final.gds: $(PART_BUILD)/8_final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PART_KIT)/KLayout/asap7.lyt \
	    --output $(PART_BUILD)/klayout.lyt --lef-files $(PART_LEFS) --reference-dir $(PART_BUILD)
	rm -f $@
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=l1d_part -rd in_def=$(PART_BUILD)/8_final.def \
	    -rd in_files="$(PART_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(PART_BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	    > $(PART_BUILD)/logs/8_gds.log 2>&1 || { tail -20 $(PART_BUILD)/logs/8_gds.log; exit 1; }

.PHONY: part-synth part-floorplan part-pdn part-place part-cts part-grt part-route part-eco part-final part-gds
part-synth: $(PART_BUILD)/synth.v
part-floorplan: $(PART_BUILD)/2_floorplan.odb
part-pdn: $(PART_BUILD)/3_pdn.odb
part-place: $(PART_BUILD)/4_place.odb
part-cts: $(PART_BUILD)/5_cts.odb
part-grt: $(PART_BUILD)/6_grt.odb
part-route: $(PART_BUILD)/7_route.odb
part-eco: $(PART_BUILD)/7_eco.odb
part-final: $(PART_BUILD)/8_final.odb
part-gds: $(PART_BUILD)/8_final.gds

# CHECKS
# Each mode is checked in a session of its own. Any STA warning in a log of the flow or the checks
# counts as a failure, since a get_* that matches nothing gives only a warning.
PART_CHECK = CHECK_DB=$(PART_BUILD)/4_place.odb CHECK_SETTINGS=flow/part/settings.tcl $(PART_OPENROAD)

.PHONY: part-checks part-checks-bad part-check-floorplan part-check-floorplan-bad part-pdn-bad ci-part-place
part-checks: $(PART_BUILD)/4_place.odb
	CHECK_MODE=func $(PART_CHECK) -log $(PART_BUILD)/logs/checks_func.log flow/common/placement_checks.tcl
	CHECK_MODE=scan_shift $(PART_CHECK) -log $(PART_BUILD)/logs/checks_scan_shift.log flow/common/placement_checks.tcl
	@if grep -H "WARNING STA-" $(addprefix $(PART_BUILD)/logs/,2_floorplan.log 3_pdn.log 4_place.log \
	    checks_func.log checks_scan_shift.log); then echo "FAIL: STA warnings above"; exit 1; fi

# A database and constraints spoilt by the test cases must fail the placement checks, on each fault.
part-checks-bad: $(PART_BUILD)/4_place.odb
	$(PART_OPENROAD) -log $(PART_BUILD)/logs/bad_placement.log tests/cases/l1d_part_bad_placement.tcl
	@if CHECK_MODE=func CHECK_DB=$(PART_BUILD)/bad_placement.odb CHECK_SETTINGS=tests/cases/l1d_part_bad_settings.tcl \
	    $(PART_OPENROAD) flow/common/placement_checks.tcl > $(PART_BUILD)/logs/checks_bad.log 2>&1; then \
	    echo "FAIL: the placement checks passed a spoilt database"; exit 1; fi
	@for fault in "unconstrained endpoints" "overlap" "outside the die" "off the M4 tracks" \
	        "placement blockage" "supply pin"; do \
	    grep -q "FAIL: .*$$fault" $(PART_BUILD)/logs/checks_bad.log \
	        || { echo "FAIL: the placement checks missed: $$fault"; exit 1; }; done
	@grep -q "WARNING STA-" $(PART_BUILD)/logs/checks_bad.log \
	    || { echo "FAIL: the unmatched constraint gave no STA warning"; exit 1; }
	@grep "FAIL:\|WARNING STA-" $(PART_BUILD)/logs/checks_bad.log | sed "s/^FAIL:/caught:/"
	@echo "the placement checks found every fault of the test case"

part-check-floorplan: $(PART_BUILD)/4_place.odb
	FLOORPLAN_DB=$(PART_BUILD)/4_place.odb $(PART_OPENROAD) -log $(PART_BUILD)/logs/check_floorplan.log \
	    scripts/check_floorplan.tcl

# A placed database spoilt by the test case must fail the floorplan check, on each fault the case puts in.
part-check-floorplan-bad: $(PART_BUILD)/4_place.odb
	$(PART_OPENROAD) -log $(PART_BUILD)/logs/bad_floorplan.log tests/cases/l1d_part_bad_floorplan.tcl
	@if FLOORPLAN_DB=$(PART_BUILD)/bad_floorplan.odb $(PART_OPENROAD) scripts/check_floorplan.tcl \
	    > $(PART_BUILD)/logs/check_bad_floorplan.log 2>&1; then \
	    echo "FAIL: the floorplan check passed a spoilt floorplan"; exit 1; fi
	@for fault in orientation pin_side keep_out utilization chain layer; do \
	    grep -q "FAIL: $$fault" $(PART_BUILD)/logs/check_bad_floorplan.log \
	        || { echo "FAIL: the floorplan check missed the $$fault fault"; exit 1; }; done
	@grep "FAIL:" $(PART_BUILD)/logs/check_bad_floorplan.log | sed "s/^FAIL:/caught:/"
	@echo "the floorplan check found every fault of the test case"

# The grid stage, run on the partition's floorplan with its via replacement disabled by the test case,
# must stop on its own check of the supply vias' M4 boxes, and save no database.
part-pdn-bad: $(PART_BUILD)/2_floorplan.odb
	rm -rf $(PART_BUILD)/bad_pdn
	mkdir -p $(PART_BUILD)/bad_pdn
	ln -s $(CURDIR)/$(PART_BUILD)/2_floorplan.odb $(PART_BUILD)/bad_pdn/2_floorplan.odb
	@if $(subst FLOW_BUILD=$(PART_BUILD),FLOW_BUILD=$(PART_BUILD)/bad_pdn,$(PART_OPENROAD)) \
	    tests/cases/l1d_part_bad_pdn.tcl > $(PART_BUILD)/logs/bad_pdn.log 2>&1; then \
	    echo "FAIL: the grid stage passed a grid whose vias were not replaced"; exit 1; fi
	@grep -q "supply vias keep an M4 box of an even multiple" $(PART_BUILD)/logs/bad_pdn.log \
	    || { echo "FAIL: the grid stage failed, but not on its via check; see $(PART_BUILD)/logs/bad_pdn.log"; exit 1; }
	@test ! -e $(PART_BUILD)/bad_pdn/3_pdn.odb || { echo "FAIL: the grid stage saved a database"; exit 1; }
	@grep "^pdn:\|even multiple" $(PART_BUILD)/logs/bad_pdn.log | sed "s/^/caught: /"
	@echo "the grid stage's via check stopped the grid of the test case"

# At most two sessions of four threads run at once, so the checks go one after the other.
.NOTPARALLEL: ci-part-place
ci-part-place: part-checks part-checks-bad part-check-floorplan part-check-floorplan-bad part-pdn-bad
