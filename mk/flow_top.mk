TOP_BUILD := build/l1d_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_ORFS := $(TOP_BUILD)/orfs
TOP_FINAL_VIEWS := $(TOP_BUILD)/abstract

TOP_RTL_FILES := $(sort $(wildcard rtl/top/*.sv)) rtl/common/l1d_clock_gate.sv rtl/common/l1d_rf_128x64.sv
TOP_SDC := constraints/l1d_top.func.sdc constraints/l1d_top.scan_shift.sdc constraints/l1d_top.ports.sdc \
           $(wildcard constraints/common/*.sdc)
TOP_COMMON_TCL := flow/common/kit.tcl flow/common/stage.tcl flow/top/settings.tcl
# The top's own ECO rules, read by the ECO rounds alone.
TOP_ECO_RULES := flow/top/eco_rules.tcl

# Logic maps to LVT. RVT stays in the libraries for the clock gates that the RTL instantiates, and
# DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# The top is synthesized and placed against views of the placed partition, and its clock tree and
# routing use the views of the partition's global-routed database (TOP_VIEWS_STAGE), so that they run
# beside the partition's detailed routing. Its ECO and final stages and sign-off read the views of
# the final database. Every LEF view has the outline and pins of the partition's floorplan and
# obstructions over the whole outline, so it is the same file from every stage.
TOP_EARLY := $(TOP_BUILD)/abstract_place
TOP_VIEWS_STAGE ?= 6_grt
TOP_ECO ?= repair
# Four rounds: on top_route_8 and top_route_9 the second round ended at -26.1 and -27.0 ps of setup
# (new buffers timed on wire-load models until routed), and top_route_8's third took it to -6.2 ps.
# Registers change leaves in every round but the last (flow/common/eco.tcl), and on top_route_10's
# second pass the third and last round ended at -1.4 ps with the second round's moves short of two
# write-log registers; a third round with moves comes before the last.
TOP_ECO_ROUNDS ?= 4
# With TOP_ECO_ROUNDS=3 a middle round (7_eco2) repairs the first round's extracted database, and the
# last round repairs the middle one's.
# With TOP_ECO_ROUNDS=4 a third round (7_eco3) repairs the middle one's, and the last round repairs the
# third's.
TOP_ECO_PREV := $(if $(filter 4,$(TOP_ECO_ROUNDS)),7_eco3,$(if $(filter 3,$(TOP_ECO_ROUNDS)),7_eco2,7_eco1))
TOP_ABSTRACT := $(if $(filter 8_final,$(TOP_VIEWS_STAGE)),$(TOP_FINAL_VIEWS),$(TOP_BUILD)/abstract_$(TOP_VIEWS_STAGE))
TOP_PART_SDC := constraints/l1d_part.func.sdc constraints/l1d_part.ports.sdc $(wildcard constraints/common/*.sdc)
TOP_CORNERS := SS TT FF

TOP_OPENROAD = FLOW_BUILD=$(TOP_BUILD) FLOW_SETTINGS=flow/top/settings.tcl FLOW_DONT_USE='$(TOP_DONT_USE)' \
    TOP_DONT_USE='$(TOP_DONT_USE)' openroad -no_init -threads 4 -exit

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

$(eval $(call top_stamp,views_place,build/l1d_part/4_place.odb flow/top/abstract.tcl flow/common/kit.tcl $(TOP_PART_SDC)))
$(eval $(call top_stamp,views_final,build/l1d_part/8_final.odb flow/top/abstract.tcl flow/common/kit.tcl $(TOP_PART_SDC)))
$(eval $(call top_stamp,views_build,build/l1d_part/$(TOP_VIEWS_STAGE).odb flow/top/abstract.tcl flow/common/kit.tcl $(TOP_PART_SDC)))
$(eval $(call top_stamp,synth,$(TOP_RTL_FILES) flow/top/config.mk $(TOP_EARLY)/l1d_part.lef $(TOP_EARLY)/l1d_part_slow.lib,$(TOP_DONT_USE)))
$(eval $(call top_stamp,floorplan,$(TOP_BUILD)/synth.v $(TOP_EARLY)/l1d_part.lef flow/top/floorplan.tcl $(TOP_COMMON_TCL)))
$(eval $(call top_stamp,pdn,$(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl $(TOP_COMMON_TCL)))
$(eval $(call top_stamp,place,$(TOP_BUILD)/3_pdn.odb flow/top/place.tcl flow/common/scan.tcl flow/common/spares.tcl $(TOP_EARLY)/l1d_part_slow.lib $(TOP_SDC) $(TOP_COMMON_TCL),$(TOP_DONT_USE)))
$(eval $(call top_stamp,cts,$(TOP_BUILD)/4_place.odb flow/common/cts.tcl flow/common/clock_tree.tcl flow/common/scan.tcl flow/common/figures.tcl $(TOP_ABSTRACT)/source.txt $(TOP_SDC) $(TOP_COMMON_TCL),$(TOP_DONT_USE)))
$(eval $(call top_stamp,grt,$(TOP_BUILD)/5_cts.odb flow/common/grt.tcl $(TOP_ABSTRACT)/source.txt $(TOP_SDC) $(TOP_COMMON_TCL),$(TOP_DONT_USE) repair on placement parasitics))
$(eval $(call top_stamp,route,$(TOP_BUILD)/6_grt.odb flow/common/route.tcl $(TOP_COMMON_TCL)))
$(eval $(call top_stamp,extract,$(TOP_BUILD)/7_route.odb flow/common/extract.tcl $(TOP_COMMON_TCL)))
$(eval $(call top_stamp,eco1,$(TOP_BUILD)/7_route.odb $(TOP_BUILD)/7_route.spef flow/common/eco.tcl $(TOP_ECO_RULES) flow/common/held_route.tcl flow/common/clock_tree.tcl flow/common/ports.tcl flow/common/figures.tcl $(TOP_FINAL_VIEWS)/source.txt $(TOP_SDC) $(TOP_COMMON_TCL),$(TOP_DONT_USE)))
$(eval $(call top_stamp,extract_eco1,$(TOP_BUILD)/7_eco1.odb flow/common/extract.tcl $(TOP_COMMON_TCL)))
ifeq ($(TOP_ECO),skip)
$(eval $(call top_stamp,eco,$(TOP_BUILD)/7_route.odb,skip))
else ifeq ($(TOP_ECO_ROUNDS),1)
$(eval $(call top_stamp,eco,$(TOP_BUILD)/7_eco1.odb,one round))
else
$(eval $(call top_stamp,eco,$(TOP_BUILD)/$(TOP_ECO_PREV).odb $(TOP_BUILD)/$(TOP_ECO_PREV).spef flow/common/eco.tcl $(TOP_ECO_RULES) flow/common/held_route.tcl flow/common/clock_tree.tcl flow/common/ports.tcl flow/common/figures.tcl $(TOP_FINAL_VIEWS)/source.txt $(TOP_SDC) $(TOP_COMMON_TCL),$(TOP_DONT_USE)))
endif
$(eval $(call top_stamp,eco2,$(TOP_BUILD)/7_eco1.odb $(TOP_BUILD)/7_eco1.spef flow/common/eco.tcl $(TOP_ECO_RULES) flow/common/held_route.tcl flow/common/clock_tree.tcl flow/common/ports.tcl flow/common/figures.tcl $(TOP_FINAL_VIEWS)/source.txt $(TOP_SDC) $(TOP_COMMON_TCL),$(TOP_DONT_USE)))
$(eval $(call top_stamp,extract_eco2,$(TOP_BUILD)/7_eco2.odb flow/common/extract.tcl $(TOP_COMMON_TCL)))
$(eval $(call top_stamp,eco3,$(TOP_BUILD)/7_eco2.odb $(TOP_BUILD)/7_eco2.spef flow/common/eco.tcl $(TOP_ECO_RULES) flow/common/held_route.tcl flow/common/clock_tree.tcl flow/common/ports.tcl flow/common/figures.tcl $(TOP_FINAL_VIEWS)/source.txt $(TOP_SDC) $(TOP_COMMON_TCL),$(TOP_DONT_USE)))
$(eval $(call top_stamp,extract_eco3,$(TOP_BUILD)/7_eco3.odb flow/common/extract.tcl $(TOP_COMMON_TCL)))
$(eval $(call top_stamp,clean,$(TOP_BUILD)/7_eco.odb flow/common/route_clean.sh flow/common/eco_round.sh flow/common/eco.tcl $(TOP_ECO_RULES) flow/common/held_route.tcl flow/common/clock_tree.tcl flow/common/ports.tcl flow/common/figures.tcl $(TOP_FINAL_VIEWS)/source.txt $(TOP_SDC) $(TOP_COMMON_TCL),$(TOP_DONT_USE)))
$(eval $(call top_stamp,fix,$(TOP_BUILD)/7_clean.odb flow/common/corner_stage.tcl flow/common/corner_fix.tcl $(TOP_COMMON_TCL)))
$(eval $(call top_stamp,final,$(TOP_BUILD)/7_fix.odb flow/common/final.tcl flow/common/clock_tree.tcl flow/common/figures.tcl $(TOP_FINAL_VIEWS)/source.txt $(TOP_SDC) $(TOP_COMMON_TCL)))
$(eval $(call top_stamp,place_report,$(TOP_BUILD)/4_place.odb flow/top/place_report.tcl flow/common/layout_image.tcl $(TOP_EARLY)/l1d_part_slow.lib $(TOP_SDC) $(TOP_COMMON_TCL)))

.PHONY: top-abstract top-views-place top-synth top-floorplan top-pdn top-place top-check top-check-case TOP_FORCE
.PHONY: top-cts top-grt top-route top-eco top-clean top-fix top-final top-gds
TOP_FORCE:

top-abstract: $(TOP_ABSTRACT)/source.txt
top-views-place: $(TOP_EARLY)/source.txt
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/reports/place_summary.txt
top-cts: $(TOP_BUILD)/5_cts.odb
top-grt: $(TOP_BUILD)/6_grt.odb
top-route: $(TOP_BUILD)/7_route.odb
top-eco: $(TOP_BUILD)/7_eco.odb
top-clean: $(TOP_BUILD)/7_clean.odb
top-fix: $(TOP_BUILD)/7_fix.odb
top-final: $(TOP_BUILD)/8_final.odb
top-gds: $(TOP_BUILD)/8_final.gds

# PARTITION VIEWS
# Each view is written in a session of its own with one corner loaded, the four side by side. With
# several corners in one session every view gets the slow corner's clock-to-output. The source record
# holds the script's hash as well, so that the stages that read the views run again when it changes.
# Every later view's LEF must equal the placed partition's, with which the top was placed and routed.
# $(call top_views,STAMP,FOLDER,DATABASE,EARLIER VIEWS)
define top_views
$(2)/source.txt $(2)/l1d_part.lef $(2)/l1d_part_slow.lib $(2)/l1d_part_fast.lib &: $(TOP_STAMPS)/$(1).hash $(if $(4),$(4)/source.txt)
	@mkdir -p $(2) $(TOP_BUILD)/logs
	pids=""; for view in LEF $(TOP_CORNERS); do \
	    ABSTRACT_DB=$(3) ABSTRACT_DIR=$(2) ABSTRACT_CORNER=$$$$view \
	    ABSTRACT_SDC=constraints/l1d_part.func.sdc $(TOP_OPENROAD) flow/top/abstract.tcl \
	        > $(TOP_BUILD)/logs/$(1)_$$$$view.log 2>&1 & pids="$$$$pids $$$$!"; \
	done; status=0; for pid in $$$$pids; do wait $$$$pid || status=1; done; \
	[ $$$$status = 0 ] || { echo "FAIL: a view of $(3) was not written, see $(TOP_BUILD)/logs/$(1)_*.log"; exit 1; }
	$(if $(4),cmp -s $(2)/l1d_part.lef $(4)/l1d_part.lef || { echo "FAIL: the view of $(3) differs from $(4)/l1d_part.lef"; exit 1; })
	sha256sum $(3) flow/top/abstract.tcl > $(2)/source.txt
endef
$(eval $(call top_views,views_place,$(TOP_EARLY),build/l1d_part/4_place.odb))
$(eval $(call top_views,views_final,$(TOP_FINAL_VIEWS),build/l1d_part/8_final.odb,$(TOP_EARLY)))
ifneq ($(TOP_ABSTRACT),$(TOP_FINAL_VIEWS))
$(eval $(call top_views,views_build,$(TOP_ABSTRACT),build/l1d_part/$(TOP_VIEWS_STAGE).odb,$(TOP_EARLY)))
endif

# SYNTHESIS
$(TOP_BUILD)/synth.v: $(TOP_STAMPS)/synth.hash
	rm -rf $(TOP_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	    WORK_HOME=$(CURDIR)/$(TOP_ORFS) TOP_RTL_FILES="$(abspath $(TOP_RTL_FILES))" \
	    TOP_ABSTRACT_DIR=$(CURDIR)/$(TOP_EARLY) DONT_USE_CELLS='$(TOP_DONT_USE)' NUM_CORES=4 \
	    $(CURDIR)/$(TOP_ORFS)/results/asap7/l1d_top/base/1_2_yosys.v
	cp $(TOP_ORFS)/results/asap7/l1d_top/base/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/l1d_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

# FLOORPLAN, POWER GRID AND PLACEMENT
$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.hash
	@mkdir -p $(TOP_BUILD)/logs
	TOP_ABSTRACT_DIR=$(TOP_EARLY) $(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_BUILD)/logs/2_floorplan.log 2>&1

$(TOP_BUILD)/3_pdn.odb: $(TOP_STAMPS)/pdn.hash
	TOP_ABSTRACT_DIR=$(TOP_EARLY) $(TOP_OPENROAD) flow/top/pdn.tcl > $(TOP_BUILD)/logs/3_pdn.log 2>&1

$(TOP_BUILD)/4_place.odb: $(TOP_STAMPS)/place.hash
	TOP_ABSTRACT_DIR=$(TOP_EARLY) $(TOP_OPENROAD) flow/top/place.tcl > $(TOP_BUILD)/logs/4_place.log 2>&1

$(TOP_BUILD)/reports/place_summary.txt: $(TOP_STAMPS)/place_report.hash
	TOP_ABSTRACT_DIR=$(TOP_EARLY) $(TOP_OPENROAD) flow/top/place_report.tcl > $(TOP_BUILD)/logs/4_place_report.log 2>&1
	LAYOUT_DB=$(TOP_BUILD)/4_place.odb LAYOUT_IMAGE=$(TOP_BUILD)/place.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads 4 -exit flow/common/layout_image.tcl > $(TOP_BUILD)/logs/place_image.log 2>&1

# CLOCK TREE, ROUTING AND FINISH
$(TOP_BUILD)/5_cts.odb: $(TOP_STAMPS)/cts.hash
	@mkdir -p $(TOP_BUILD)/reports
	rm -f $@
	TOP_ABSTRACT_DIR=$(TOP_ABSTRACT) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_cts.log flow/common/cts.tcl > /dev/null

$(TOP_BUILD)/6_grt.odb: $(TOP_STAMPS)/grt.hash
	rm -f $@
	TOP_ABSTRACT_DIR=$(TOP_ABSTRACT) GRT_REPAIR_PARASITICS=placement $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_grt.log flow/common/grt.tcl > /dev/null

$(TOP_BUILD)/7_route.odb: $(TOP_STAMPS)/route.hash
	rm -f $@
	TOP_ABSTRACT_DIR=$(TOP_ABSTRACT) $(subst -threads 4,-threads 8,$(TOP_OPENROAD)) -log $(TOP_BUILD)/logs/7_route.log flow/common/route.tcl > /dev/null

# The routed database is extracted in a session of its own, since extraction in the ECO's session would
# leave its detailed router with broken wiring.
# The settings read the views' latency, so the extraction names the views of the routing stage: the
# final views may not exist yet, and without them the session stopped before extracting.
$(TOP_BUILD)/7_route.spef: $(TOP_STAMPS)/extract.hash
	EXTRACT_STAGE=7_route TOP_ABSTRACT_DIR=$(TOP_ABSTRACT) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/7_extract.log flow/common/extract.tcl > /dev/null

# The ECO runs in two rounds, the second on the first's extracted database (see the partition's
# rules). The top's rounds repair thousands of endpoints before their detailed routing, so each gets
# two hours. With TOP_ECO=skip the routed database goes to the final stage unchanged, for a pass whose
# misses are beyond what an ECO repairs, and with TOP_ECO_ROUNDS=1 the first round's database does.
TOP_ECO_RUN = ECO_RULES=$(TOP_ECO_RULES) $(subst openroad -no_init,timeout 7200 openroad -no_init,$(subst -threads 4,-threads 8,$(TOP_OPENROAD)))
# The later rounds run on ten threads, with time for routing the whole die again (ECO_HELD_ROUTE=0,
# flow/top/settings.tcl), which took 2 hours 31 minutes on eight threads on top_route_6.
TOP_ECO_LAST_RUN = ECO_RULES=$(TOP_ECO_RULES) $(subst openroad -no_init,timeout 14400 openroad -no_init,$(subst -threads 4,-threads 10,$(TOP_OPENROAD)))
$(TOP_BUILD)/7_eco1.odb: $(TOP_STAMPS)/eco1.hash
	rm -f $@
	ECO_FROM=7_route ECO_TO=7_eco1 ECO_DRC_REPORT=$(TOP_BUILD)/reports/route_drc.rpt \
	    sh flow/common/eco_round.sh $(TOP_BUILD)/logs/7_eco1.log env $(TOP_ECO_RUN) > /dev/null

$(TOP_BUILD)/7_eco1.spef: $(TOP_STAMPS)/extract_eco1.hash
	EXTRACT_STAGE=7_eco1 $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/7_extract_eco1.log flow/common/extract.tcl > /dev/null

$(TOP_BUILD)/7_eco2.odb: $(TOP_STAMPS)/eco2.hash
	rm -f $@
	ECO_FROM=7_eco1 ECO_TO=7_eco2 ECO_DRC_REPORT=$(TOP_BUILD)/reports/7_eco1_drc.rpt \
	    sh flow/common/eco_round.sh $(TOP_BUILD)/logs/7_eco2.log env $(TOP_ECO_LAST_RUN) > /dev/null

$(TOP_BUILD)/7_eco2.spef: $(TOP_STAMPS)/extract_eco2.hash
	EXTRACT_STAGE=7_eco2 $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/7_extract_eco2.log flow/common/extract.tcl > /dev/null

$(TOP_BUILD)/7_eco3.odb: $(TOP_STAMPS)/eco3.hash
	rm -f $@
	ECO_FROM=7_eco2 ECO_TO=7_eco3 ECO_DRC_REPORT=$(TOP_BUILD)/reports/7_eco2_drc.rpt \
	    sh flow/common/eco_round.sh $(TOP_BUILD)/logs/7_eco3.log env $(TOP_ECO_LAST_RUN) > /dev/null

$(TOP_BUILD)/7_eco3.spef: $(TOP_STAMPS)/extract_eco3.hash
	EXTRACT_STAGE=7_eco3 $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/7_extract_eco3.log flow/common/extract.tcl > /dev/null

$(TOP_BUILD)/7_eco.odb: $(TOP_STAMPS)/eco.hash
	rm -f $@
	$(if $(filter skip,$(TOP_ECO)),cp $(TOP_BUILD)/7_route.odb $@,$(if $(filter 1,$(TOP_ECO_ROUNDS)),cp $(TOP_BUILD)/7_eco1.odb $@,\
	    ECO_FROM=$(TOP_ECO_PREV) ECO_TO=7_eco ECO_DRC_REPORT=$(TOP_BUILD)/reports/$(TOP_ECO_PREV)_drc.rpt $(TOP_ECO_LAST_RUN) \
	    -log $(TOP_BUILD)/logs/7_eco.log flow/common/eco.tcl > /dev/null))

# The last ECO round's router can leave violations between the nets that it routes, and no round
# follows it (top_route_16: two M2 shorts at sign-off). The clean-up routes those nets again alone,
# pass after pass, until the router's report names none, at most three passes (flow/common/route_clean.sh).
TOP_CLEAN_ROUNDS ?= 3
$(TOP_BUILD)/7_clean.odb: $(TOP_STAMPS)/clean.hash
	rm -f $@
	sh flow/common/route_clean.sh $(TOP_BUILD) 7_eco 7_clean $(TOP_CLEAN_ROUNDS) env ECO_RULES=$(TOP_ECO_RULES) \
	    $(subst openroad -no_init,timeout 7200 openroad -no_init,$(subst -threads 4,-threads 8,$(TOP_OPENROAD))) > /dev/null

# The held ECO routing leaves corner-spacing errors against held wires, which this stage repairs by
# lengthening line ends (flow/common/corner_fix.tcl). Each checker pass over the die takes about 24 GB.
TOP_FIX_RUN = $(subst openroad -no_init,timeout 7200 openroad -no_init,$(subst -threads 4,-threads 8,$(TOP_OPENROAD)))
$(TOP_BUILD)/7_fix.odb: $(TOP_STAMPS)/fix.hash
	rm -f $@
	CORNER_FROM=7_clean CORNER_TO=7_fix $(TOP_FIX_RUN) -log $(TOP_BUILD)/logs/7_fix.log flow/common/corner_stage.tcl > /dev/null

$(TOP_BUILD)/8_final.odb $(TOP_BUILD)/8_final.def $(TOP_BUILD)/8_final.v &: $(TOP_STAMPS)/final.hash
	rm -f $(TOP_BUILD)/8_final.odb
	FINAL_FROM=7_fix $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/8_final.log flow/common/final.tcl > /dev/null
	LAYOUT_DB=$(TOP_BUILD)/8_final.odb LAYOUT_IMAGE=$(TOP_BUILD)/final.png QT_QPA_PLATFORM=offscreen LAYOUT_RESOLUTION=0.6 \
	    openroad -no_init -threads 4 -exit flow/common/layout_image.tcl > $(TOP_BUILD)/logs/final_image.log 2>&1

# The partitions' layout comes from their own GDS, and the register files have none in the kit.
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(TOP_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_KIT)/lef/fakeregfile_128x64.lef \
            $(TOP_FINAL_VIEWS)/l1d_part.lef
TOP_GDS_CELLS := $(TOP_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_KIT)/gds/asap7sc7p5t_28_R_220121a.gds \
                 build/l1d_part/8_final.gds

$(TOP_BUILD)/8_final.gds: $(TOP_BUILD)/8_final.def build/l1d_part/8_final.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT)/KLayout/asap7.lyt \
	    --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	rm -f $@
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=l1d_top -rd in_def=$(TOP_BUILD)/8_final.def \
	    -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	    > $(TOP_BUILD)/logs/8_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/8_gds.log; exit 1; }

# FLOORPLAN TARGETS
top-check: $(TOP_BUILD)/4_place.odb
	openroad -python -exit scripts/check_top_floorplan.py $(TOP_BUILD)/4_place.odb

# The check must fail on the broken floorplan kept as a test case.
top-check-case:
	! openroad -python -exit scripts/check_top_floorplan.py --lef tests/cases/top_floorplan_bad/l1d_part.lef \
	    tests/cases/top_floorplan_bad/l1d_top.def
