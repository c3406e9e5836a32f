RESPIN_CHECKS ?= build/respin_checks
RESPIN_BAD := $(RESPIN_CHECKS)/bad

XOR_BASE_PART ?= build/l1d_part/8_final.gds
XOR_RESPIN_PART ?= build/l1d_part_respin/8_final.gds
XOR_BASE_TOP ?= build/l1d_top/8_final.gds
XOR_RESPIN_TOP ?= build/l1d_top_respin/8_final.gds
XOR_THREADS ?= 4
XOR = timeout 1800 $(PYTHON_EXE) scripts/layer_xor.py --threads $(XOR_THREADS)

SPARE_PART_DB ?= build/l1d_part/8_final.odb
SPARE_TOP_DB ?= build/l1d_top/8_final.odb
SPARE_PART_MAP ?= $(dir $(SPARE_PART_DB))spare_map.csv
SPARE_TOP_MAP ?= $(dir $(SPARE_TOP_DB))spare_map.csv
SPARE_OPENROAD = timeout 600 openroad -no_init -exit -threads 2

.PHONY: xor-part xor-top xor-bad spare-map spare-map-bad

respin_file = test -f $(1) || { echo "FAIL: no file $(1)"; exit 1; }

# $(call respin_step,COMMAND,LOG,WHAT) fails with the log's FAIL lines, or with a line of its own.
respin_step = $(1) > $(2) 2>&1 || { grep "^FAIL:" $(2); echo "FAIL: $(3), see $(2)"; exit 1; }

# LAYER XOR
# Every layer below M1 of the respin must equal the base's. The GDS files belong to the flow's own
# targets, so they are read as they stand and never named as prerequisites.
# $(call xor_run,BASE,RESPIN,LOG)
define xor_run
	@$(call respin_file,$(1))
	@$(call respin_file,$(2))
	@test -x "$(PYTHON_EXE)" || { echo "FAIL: PYTHON_EXE does not name KLayout's Python"; exit 1; }
	@mkdir -p $(dir $(3))
	@$(XOR) $(1) $(2) > $(3) 2>&1; status=$$?; \
	    grep "^PASS:\|^FAIL:\|^xor:\|^layer xor" $(3); \
	    [ $$status = 0 ] && grep -q "^layer xor .* 0 failures" $(3) \
	        || { echo "FAIL: layer xor of $(2) against $(1), see $(3)"; exit 1; }
endef

xor-part:
	$(call xor_run,$(XOR_BASE_PART),$(XOR_RESPIN_PART),$(RESPIN_CHECKS)/xor_l1d_part.log)

xor-top:
	$(call xor_run,$(XOR_BASE_TOP),$(XOR_RESPIN_TOP),$(RESPIN_CHECKS)/xor_l1d_top.log)

# The base partition must equal itself. A copy with one NAND2 moved by a site and a shape on a layer
# outside the kit's map must fail on the front-end layers and on the unknown layer.
xor-bad:
	$(call xor_run,$(XOR_BASE_PART),$(XOR_BASE_PART),$(RESPIN_BAD)/xor_self.log)
	@mkdir -p $(RESPIN_BAD)
	@$(call respin_step,$(PYTHON_EXE) tests/cases/xor_moved_cell.py $(XOR_BASE_PART) $(RESPIN_BAD)/l1d_part_moved.gds,\
	    $(RESPIN_BAD)/xor_case.log,layer xor test case)
	@grep "^case:" $(RESPIN_BAD)/xor_case.log
	@if $(XOR) $(XOR_BASE_PART) $(RESPIN_BAD)/l1d_part_moved.gds > $(RESPIN_BAD)/xor_moved.log 2>&1; then \
	    echo "FAIL: the layer xor passed a moved cell"; exit 1; fi
	@for fault in "7/0 gate: 1 polygon" "11/0 active: " "18/0 V0: " "5/0: in .*not in the layer list"; do \
	    grep -q "^FAIL: l1d_part $$fault" $(RESPIN_BAD)/xor_moved.log \
	        || { echo "FAIL: the layer xor missed: $$fault, see $(RESPIN_BAD)/xor_moved.log"; exit 1; }; done
	@grep "^FAIL:" $(RESPIN_BAD)/xor_moved.log | sed "s/^FAIL:/caught:/"
	@echo "the layer xor passed the base against itself and failed on the moved cell"

# SPARE MAP
# The map of each level is written beside its database.
spare-map:
	@$(call respin_file,$(SPARE_PART_DB))
	@$(call respin_file,$(SPARE_TOP_DB))
	@mkdir -p $(RESPIN_CHECKS)
	@$(call respin_step,SPARE_DB=$(SPARE_PART_DB) SPARE_MAP=$(SPARE_PART_MAP) $(SPARE_OPENROAD) scripts/spare_map.tcl,\
	    $(RESPIN_CHECKS)/spare_map_l1d_part.log,l1d_part spare map)
	@grep "^spare_map:\|^used:" $(RESPIN_CHECKS)/spare_map_l1d_part.log
	@$(call respin_step,SPARE_DB=$(SPARE_TOP_DB) SPARE_MAP=$(SPARE_TOP_MAP) $(SPARE_OPENROAD) scripts/spare_map.tcl,\
	    $(RESPIN_CHECKS)/spare_map_l1d_top.log,l1d_top spare map)
	@grep "^spare_map:\|^used:" $(RESPIN_CHECKS)/spare_map_l1d_top.log

# The test case leaves one partition spare with a floating input and puts five others to use, and
# removes every spare from a second copy. Both copies must fail, and the five cells must read as used.
spare-map-bad:
	@$(call respin_file,$(SPARE_PART_DB))
	@mkdir -p $(RESPIN_BAD)
	@$(call respin_step,CASE_DB=$(SPARE_PART_DB) CASE_OUT=$(RESPIN_BAD)/spare_map_bad.odb \
	    CASE_EMPTY=$(RESPIN_BAD)/spare_map_empty.odb $(SPARE_OPENROAD) tests/cases/spare_map_bad.tcl,\
	    $(RESPIN_BAD)/spare_map_case.log,spare map test case)
	@grep "^case:" $(RESPIN_BAD)/spare_map_case.log
	@if SPARE_DB=$(RESPIN_BAD)/spare_map_bad.odb SPARE_MAP=$(RESPIN_BAD)/spare_map_bad.csv $(SPARE_OPENROAD) \
	    scripts/spare_map.tcl > $(RESPIN_BAD)/spare_map_bad.log 2>&1; then echo "FAIL: the spare map passed a floating input"; exit 1; fi
	@grep -q "^FAIL: spare_map: l1d_part: spare_0_nand0 .*A has no net" $(RESPIN_BAD)/spare_map_bad.log \
	    || { echo "FAIL: the spare map missed the floating input, see $(RESPIN_BAD)/spare_map_bad.log"; exit 1; }
	@for cell in spare_1_inverter0 spare_2_nand1 spare_2_buffer0 spare_3_flop0 spare_4_flop0 spare_4_inverter0; do \
	    grep -q "^used: l1d_part $$cell " $(RESPIN_BAD)/spare_map_bad.log \
	        || { echo "FAIL: the spare map missed the use of $$cell, see $(RESPIN_BAD)/spare_map_bad.log"; exit 1; }; done
	@test ! -f $(RESPIN_BAD)/spare_map_bad.csv || { echo "FAIL: the spare map was written with an undecided cell"; exit 1; }
	@if SPARE_DB=$(RESPIN_BAD)/spare_map_empty.odb SPARE_MAP=$(RESPIN_BAD)/spare_map_empty.csv $(SPARE_OPENROAD) \
	    scripts/spare_map.tcl > $(RESPIN_BAD)/spare_map_empty.log 2>&1; then echo "FAIL: the spare map passed a database without spares"; exit 1; fi
	@grep -q "^FAIL: spare_map: l1d_part: no spare cell" $(RESPIN_BAD)/spare_map_empty.log \
	    || { echo "FAIL: the spare map missed the missing spares, see $(RESPIN_BAD)/spare_map_empty.log"; exit 1; }
	@grep -h "^FAIL:\|^used:" $(RESPIN_BAD)/spare_map_bad.log $(RESPIN_BAD)/spare_map_empty.log | sed "s/^FAIL:/caught:/"
	@echo "the spare map failed on the floating input and on the database without spares"

# RESPIN (B)
# The top's respin is built from a copy of rtl/, tb/ and model/ with the patches of eco/respin_b
# applied, so the base's sources stay as they are. The routed base is read as it stands and is never
# named as a prerequisite, like the GDS files above.
RESPIN_B_SOURCES ?= build/respin_b
RESPIN_B_PATCHES := eco/respin_b/rtl.patch eco/respin_b/tb.patch
RESPIN_B_DESIGN := designs/l1d_top_respin.json
RESPIN_B_BASE ?= build/l1d_top/8_final.odb
RESPIN_B_TOP ?= build/l1d_top_respin
RESPIN_B_THREADS ?= 4
RESPIN_PART_GDS ?= build/l1d_part_respin/8_final.gds

.PHONY: respin-b-sources respin-b-bench respin-b-synth respin-b respin-b-gds

respin-b-sources: $(RESPIN_B_SOURCES)/patched.txt

$(RESPIN_B_SOURCES)/patched.txt: $(RESPIN_B_PATCHES) $(shell find rtl tb model -name '*.sv' -o -name '*.svh')
	rm -rf $(RESPIN_B_SOURCES)/rtl $(RESPIN_B_SOURCES)/tb $(RESPIN_B_SOURCES)/model $@
	mkdir -p $(RESPIN_B_SOURCES)/model
	cp -r rtl tb $(RESPIN_B_SOURCES)/
	cp model/*.sv $(RESPIN_B_SOURCES)/model/
	for patch in $(RESPIN_B_PATCHES); do \
	    patch -d $(RESPIN_B_SOURCES) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || { echo "FAIL: $$patch does not apply"; exit 1; }; \
	done
	sha256sum $(RESPIN_B_PATCHES) > $@

# Every run of the respin's design file, with the link checks, as make bench runs the base's.
RESPIN_B_BENCH := $(RESPIN_B_SOURCES)/bench
respin_b_design = $(patsubst build/respin_b/%,$(RESPIN_B_SOURCES)/%,\
    $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RESPIN_B_DESIGN)"))$(1)))'))

respin-b-bench: $(RESPIN_B_SOURCES)/patched.txt
	mkdir -p $(RESPIN_B_BENCH)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps +define+L1D_BENCH_LINK_CHECKS \
		--top-module l1d_top_tb -I$(RESPIN_B_SOURCES)/tb -I$(RESPIN_B_SOURCES)/model -Mdir $(RESPIN_B_BENCH)/obj \
		$(BENCH_MACROS) $(call respin_b_design,["files"]) $(call respin_b_design,["bench"]["files"]) \
		> $(RESPIN_B_BENCH)/build.log 2>&1 || { tail -40 $(RESPIN_B_BENCH)/build.log; exit 1; }
	@python3 -c 'import json; print("\n".join(json.load(open("$(RESPIN_B_DESIGN)"))["bench"]["plusargs"]))' \
		> $(RESPIN_B_BENCH)/runs.txt
	@status=0; \
	while read -r args; do \
		log=$(RESPIN_B_BENCH)/$$(echo "$$args" | tr -d '+' | tr ' =' '_-').log; \
		$(RESPIN_B_BENCH)/obj/Vl1d_top_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
		last=$$(grep -v '^- ' $$log | tail -1); \
		printf '%-26s %s\n' "$$args" "$$last"; \
		grep '^FIGURE' $$log | sed 's/^/    /'; \
		[ "$$last" = "BENCH PASS" ] || status=1; \
	done < $(RESPIN_B_BENCH)/runs.txt; \
	exit $$status

# The patched RTL synthesized as the base's RTL, against the same views of the partition: the netlist
# that sign-off proves the respin's database against.
RESPIN_B_RTL := $(addprefix $(RESPIN_B_SOURCES)/,$(TOP_RTL_FILES))
RESPIN_B_ORFS := $(RESPIN_B_TOP)/orfs

respin-b-synth: $(RESPIN_B_TOP)/synth.v

$(RESPIN_B_TOP)/synth.v: $(RESPIN_B_SOURCES)/patched.txt flow/top/config.mk
	@$(call respin_file,$(TOP_EARLY)/l1d_part.lef)
	@$(call respin_file,$(TOP_EARLY)/l1d_part_slow.lib)
	rm -rf $(RESPIN_B_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	    WORK_HOME=$(CURDIR)/$(RESPIN_B_ORFS) TOP_RTL_FILES="$(abspath $(RESPIN_B_RTL))" \
	    TOP_ABSTRACT_DIR=$(CURDIR)/$(TOP_EARLY) DONT_USE_CELLS='$(TOP_DONT_USE)' NUM_CORES=4 \
	    $(CURDIR)/$(RESPIN_B_ORFS)/results/asap7/l1d_top/base/1_2_yosys.v
	cp $(RESPIN_B_ORFS)/results/asap7/l1d_top/base/1_2_yosys.v $@

# The change on the routed base: spare gates only, and the changed nets routed again.
respin-b:
	@$(call respin_file,$(RESPIN_B_BASE))
	@$(call respin_file,$(TOP_FINAL_VIEWS)/l1d_part_slow_latency.txt)
	@mkdir -p $(RESPIN_B_TOP)/logs
	@rm -f $(RESPIN_B_TOP)/7_respin.odb $(RESPIN_B_TOP)/8_final.odb $(RESPIN_B_TOP)/8_final.def $(RESPIN_B_TOP)/8_final.v
	@$(call respin_step,FLOW_BUILD=$(RESPIN_B_TOP) FLOW_SETTINGS=flow/top/settings.tcl TOP_ABSTRACT_DIR=$(TOP_FINAL_VIEWS) \
	    RESPIN_BASE=$(RESPIN_B_BASE) timeout 7200 openroad -no_init -exit -threads $(RESPIN_B_THREADS) flow/respin/top_b.tcl,\
	    $(RESPIN_B_TOP)/logs/respin_b.log,respin (b) on $(RESPIN_B_BASE))
	@grep "^respin_b:" $(RESPIN_B_TOP)/logs/respin_b.log
	@$(call respin_step,FLOW_BUILD=$(RESPIN_B_TOP) FLOW_SETTINGS=flow/top/settings.tcl TOP_ABSTRACT_DIR=$(TOP_FINAL_VIEWS) \
	    CORNER_FROM=7_respin CORNER_TO=8_final timeout 7200 openroad -no_init -exit -threads $(RESPIN_B_THREADS) \
	    flow/common/corner_stage.tcl,$(RESPIN_B_TOP)/logs/corner_fix.log,corner-spacing repair of $(RESPIN_B_TOP)/7_respin.odb)
	@grep "^corner_fix:\|patches\|markers" $(RESPIN_B_TOP)/logs/corner_fix.log
	@$(call respin_step,FLOW_BUILD=$(RESPIN_B_TOP) FLOW_SETTINGS=flow/top/settings.tcl TOP_ABSTRACT_DIR=$(TOP_FINAL_VIEWS) \
	    openroad -no_init -exit -threads 2 flow/common/write_final.tcl,$(RESPIN_B_TOP)/logs/write_final.log,\
	    DEF and netlist of $(RESPIN_B_TOP)/8_final.odb)
	@$(call respin_step,FLOW_BUILD=$(RESPIN_B_TOP) FLOW_SETTINGS=flow/top/settings.tcl TOP_ABSTRACT_DIR=$(TOP_FINAL_VIEWS) \
	    EXTRACT_STAGE=8_final openroad -no_init -exit -threads 4 flow/common/extract.tcl,$(RESPIN_B_TOP)/logs/extract.log,\
	    extraction of $(RESPIN_B_TOP)/8_final.odb)
	@echo "respin_b: extracted to $(RESPIN_B_TOP)/8_final.spef"

# The partition's cell comes from the respin partition's GDS, since both changes go out together.
respin-b-gds: $(RESPIN_B_TOP)/8_final.gds

$(RESPIN_B_TOP)/8_final.gds: $(RESPIN_B_TOP)/8_final.def
	@$(call respin_file,$(RESPIN_PART_GDS))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT)/KLayout/asap7.lyt \
	    --output $(RESPIN_B_TOP)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(RESPIN_B_TOP)
	rm -f $@
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=l1d_top -rd in_def=$< \
	    -rd in_files="$(filter-out build/l1d_part/8_final.gds,$(TOP_GDS_CELLS)) $(RESPIN_PART_GDS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(RESPIN_B_TOP)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	    > $(RESPIN_B_TOP)/logs/8_gds.log 2>&1 || { tail -20 $(RESPIN_B_TOP)/logs/8_gds.log; exit 1; }
