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
