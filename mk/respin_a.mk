# RESPIN (A)
# The partition's respin is built from a copy of rtl/, tb/ and model/ with the patches of eco/respin_a
# applied, so the base's sources stay as they are. The routed base is read as it stands and is never
# named as a prerequisite, since it belongs to the flow's own targets.
RESPIN_A_SOURCES ?= build/respin_a
RESPIN_A_PATCHES := eco/respin_a/rtl.patch eco/respin_a/tb.patch
RESPIN_A_DESIGN := designs/l1d_part_respin.json
RESPIN_A_BASE ?= build/l1d_part/8_final.odb
RESPIN_A_PART ?= build/l1d_part_respin
RESPIN_A_THREADS ?= 4

.PHONY: respin-a-sources respin-a-bench respin-a-synth respin-a respin-a-gds

respin-a-sources: $(RESPIN_A_SOURCES)/patched.txt

$(RESPIN_A_SOURCES)/patched.txt: $(RESPIN_A_PATCHES) $(shell find rtl tb model -name '*.sv' -o -name '*.svh')
	rm -rf $(RESPIN_A_SOURCES)/rtl $(RESPIN_A_SOURCES)/tb $(RESPIN_A_SOURCES)/model $@
	mkdir -p $(RESPIN_A_SOURCES)/model
	cp -r rtl tb $(RESPIN_A_SOURCES)/
	cp model/*.sv $(RESPIN_A_SOURCES)/model/
	for patch in $(RESPIN_A_PATCHES); do \
	    patch -d $(RESPIN_A_SOURCES) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || { echo "FAIL: $$patch does not apply"; exit 1; }; \
	done
	sha256sum $(RESPIN_A_PATCHES) > $@

# Every run of the respin's design file, with the link checks, as make bench runs the base's.
RESPIN_A_BENCH := $(RESPIN_A_SOURCES)/bench
respin_a_design = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RESPIN_A_DESIGN)"))$(1)))')

respin-a-bench: $(RESPIN_A_SOURCES)/patched.txt
	mkdir -p $(RESPIN_A_BENCH)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps +define+L1D_BENCH_LINK_CHECKS \
		--top-module l1d_top_tb -I$(RESPIN_A_SOURCES)/tb -I$(RESPIN_A_SOURCES)/model -Mdir $(RESPIN_A_BENCH)/obj \
		$(BENCH_MACROS) $(call respin_a_design,["files"]) $(call respin_a_design,["bench"]["files"]) \
		> $(RESPIN_A_BENCH)/build.log 2>&1 || { tail -40 $(RESPIN_A_BENCH)/build.log; exit 1; }
	@python3 -c 'import json; print("\n".join(json.load(open("$(RESPIN_A_DESIGN)"))["bench"]["plusargs"]))' \
		> $(RESPIN_A_BENCH)/runs.txt
	@status=0; \
	while read -r args; do \
		log=$(RESPIN_A_BENCH)/$$(echo "$$args" | tr -d '+' | tr ' =' '_-').log; \
		$(RESPIN_A_BENCH)/obj/Vl1d_top_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
		last=$$(grep -v '^- ' $$log | tail -1); \
		printf '%-26s %s\n' "$$args" "$$last"; \
		grep '^FIGURE' $$log | sed 's/^/    /'; \
		[ "$$last" = "BENCH PASS" ] || status=1; \
	done < $(RESPIN_A_BENCH)/runs.txt; \
	exit $$status

# The patched RTL synthesized as the base's: the netlist that sign-off's equiv proves the respin's
# database against.
RESPIN_A_RTL := $(addprefix $(RESPIN_A_SOURCES)/,$(PART_RTL_FILES))
RESPIN_A_ORFS := $(RESPIN_A_PART)/orfs

respin-a-synth: $(RESPIN_A_PART)/synth.v

$(RESPIN_A_PART)/synth.v: $(RESPIN_A_SOURCES)/patched.txt flow/part/config.mk
	rm -rf $(RESPIN_A_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk \
	    WORK_HOME=$(CURDIR)/$(RESPIN_A_ORFS) PART_RTL_FILES="$(abspath $(RESPIN_A_RTL))" \
	    DONT_USE_CELLS="$(PART_DONT_USE)" NUM_CORES=4 \
	    $(CURDIR)/$(RESPIN_A_ORFS)/results/asap7/l1d_part/base/1_2_yosys.v
	cp $(RESPIN_A_ORFS)/results/asap7/l1d_part/base/1_2_yosys.v $@

# The change on the routed base: spare cells only, and the changed nets routed again.
respin-a:
	@$(call respin_file,$(RESPIN_A_BASE))
	@mkdir -p $(RESPIN_A_PART)/logs
	@$(call respin_step,FLOW_BUILD=$(RESPIN_A_PART) FLOW_SETTINGS=flow/part/settings.tcl RESPIN_BASE=$(RESPIN_A_BASE) \
	    timeout 7200 openroad -no_init -exit -threads $(RESPIN_A_THREADS) flow/respin/part_a.tcl,\
	    $(RESPIN_A_PART)/logs/respin_a.log,respin (a) on $(RESPIN_A_BASE))
	@grep "^respin_a:" $(RESPIN_A_PART)/logs/respin_a.log
	@$(call respin_step,FLOW_BUILD=$(RESPIN_A_PART) FLOW_SETTINGS=flow/part/settings.tcl EXTRACT_STAGE=8_final \
	    openroad -no_init -exit -threads 4 flow/common/extract.tcl,$(RESPIN_A_PART)/logs/extract.log,extraction of $(RESPIN_A_PART)/8_final.odb)
	@echo "respin_a: extracted to $(RESPIN_A_PART)/8_final.spef"

# The stream follows the base's GDS rule, with the technology file written beside the respin's DEF.
respin-a-gds: $(RESPIN_A_PART)/8_final.gds

$(RESPIN_A_PART)/8_final.gds: $(RESPIN_A_PART)/8_final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PART_KIT)/KLayout/asap7.lyt \
	    --output $(RESPIN_A_PART)/klayout.lyt --lef-files $(PART_LEFS) --reference-dir $(RESPIN_A_PART)
	rm -f $@
	@mkdir -p $(RESPIN_A_PART)/logs
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=l1d_part -rd in_def=$< \
	    -rd in_files="$(PART_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(RESPIN_A_PART)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	    > $(RESPIN_A_PART)/logs/8_gds.log 2>&1 || { tail -20 $(RESPIN_A_PART)/logs/8_gds.log; exit 1; }
