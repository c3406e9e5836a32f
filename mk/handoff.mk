# HAND-OFF VIEWS
# What chip integration takes for each revision and level: layout, netlist, parasitics, constraints and
# the map of spares, and for the partition the abstract and the timing views. The constraints keep
# their folder, since each mode's file reads the others from there.
HANDOFF ?= build/handoff
HANDOFF_LOGS ?= $(RESPIN_CHECKS)/handoff

HANDOFF_BASE_PART ?= build/l1d_part
HANDOFF_BASE_TOP ?= build/l1d_top
HANDOFF_BASE_VIEWS ?= $(TOP_FINAL_VIEWS)
HANDOFF_BASE_PART_MAP ?= $(HANDOFF_BASE_PART)/spare_map.csv
HANDOFF_BASE_TOP_MAP ?= $(HANDOFF_BASE_TOP)/spare_map.csv

# The respin builds are read as they stand and never named as prerequisites, like their GDS files in
# the respin rules.
HANDOFF_RESPIN_PART ?= $(RESPIN_A_PART)
HANDOFF_RESPIN_TOP ?= $(RESPIN_B_TOP)
HANDOFF_RESPIN_VIEWS ?= $(HANDOFF_RESPIN_PART)/abstract
HANDOFF_RESPIN_PART_MAP ?= $(HANDOFF_RESPIN_PART)/spare_map.csv
HANDOFF_RESPIN_TOP_MAP ?= $(HANDOFF_RESPIN_TOP)/spare_map.csv

HANDOFF_OPENROAD = timeout 1800 openroad -no_init -threads 2 -exit
HANDOFF_VIEW_INPUTS = flow/top/abstract.tcl flow/common/kit.tcl $(TOP_PART_SDC)

handoff_level_files = $(addprefix $(1)/8_final.,odb gds v def spef)
handoff_view_files = $(addprefix $(1)/,l1d_part.lef l1d_part_slow.lib l1d_part_typical.lib l1d_part_fast.lib source.txt)

# $(call handoff_inputs,FILES) names every missing file before it fails.
handoff_inputs = missing=0; for file in $(1); do test -f $$file || { echo "FAIL: no file $$file"; missing=1; }; done; exit $$missing

# RESPIN PARTITION VIEWS
# Written as the top's final views are, one session per view, and again only when the database, the
# script or the partition's constraints change. The respin keeps the partition's pins and outline, so
# its LEF must be the base's file.
# $(call handoff_views,DATABASE,FOLDER,BASE VIEWS,LOGS)
define handoff_views
	@mkdir -p $(2) $(4)
	@if sha256sum --status -c $(2)/source.txt 2> /dev/null; then \
	    echo "handoff: the views in $(2) are those of $(1)"; \
	else \
	    rm -f $(2)/source.txt; \
	    for view in LEF $(TOP_CORNERS); do \
	        ABSTRACT_DB=$(1) ABSTRACT_DIR=$(2) ABSTRACT_CORNER=$$view ABSTRACT_SDC=constraints/l1d_part.func.sdc \
	            $(HANDOFF_OPENROAD) flow/top/abstract.tcl > $(4)/views_$$view.log 2>&1 \
	            || { echo "FAIL: the $$view view of $(1), see $(4)/views_$$view.log"; exit 1; }; \
	    done; \
	    sha256sum $(1) $(HANDOFF_VIEW_INPUTS) > $(2)/source.txt; \
	fi
	@cmp -s $(2)/l1d_part.lef $(3)/l1d_part.lef \
	    || { echo "FAIL: the LEF view of $(1) differs from $(3)/l1d_part.lef"; exit 1; }
endef

# The first line of each views folder's source.txt holds the hash of the database that it was written from.
# $(call handoff_source,VIEWS,PARTITION)
handoff_source = test "$$(head -1 $(1)/source.txt | cut -d' ' -f1)" = "$$(sha256sum < $(2)/8_final.odb | cut -d' ' -f1)" \
    || { echo "FAIL: the views in $(1) were not written from $(2)/8_final.odb"; exit 1; }

# COPIES
# The kit has one set of extraction rules, so each corner's SPEF is the final stage's one extraction.
# $(call handoff_level,FOLDER,LEVEL,SPARE MAP,TARGET)
define handoff_level
	mkdir -p $(4)
	cp $(1)/8_final.gds $(4)/$(2).gds
	cp $(1)/8_final.v $(4)/$(2).v
	cp $(1)/8_final.def $(4)/$(2).def
	for corner in $(TOP_CORNERS); do cp $(1)/8_final.spef $(4)/$(2)_$$corner.spef || exit 1; done
	cp $(3) $(4)/spare_map.csv
endef

# $(call handoff_revision,REVISION,NAME) reads the HANDOFF_NAME_ folders and maps.
define handoff_revision
	$(call handoff_level,$(HANDOFF_$(2)_PART),l1d_part,$(HANDOFF_$(2)_PART_MAP),$(HANDOFF)/$(1)/l1d_part)
	$(call handoff_level,$(HANDOFF_$(2)_TOP),l1d_top,$(HANDOFF_$(2)_TOP_MAP),$(HANDOFF)/$(1)/l1d_top)
	cp $(addprefix $(HANDOFF_$(2)_VIEWS)/,l1d_part.lef l1d_part_slow.lib l1d_part_typical.lib l1d_part_fast.lib) $(HANDOFF)/$(1)/l1d_part/
	mkdir -p $(HANDOFF)/$(1)/constraints
	cp -r constraints/common constraints/l1d_part.*.sdc constraints/l1d_top.*.sdc $(HANDOFF)/$(1)/constraints/
endef

.PHONY: handoff
handoff: $(HANDOFF_BASE_PART)/8_final.gds $(HANDOFF_BASE_TOP)/8_final.gds $(HANDOFF_BASE_VIEWS)/source.txt
	@$(call handoff_inputs,$(call handoff_level_files,$(HANDOFF_BASE_PART)) $(call handoff_level_files,$(HANDOFF_BASE_TOP)) \
	    $(call handoff_view_files,$(HANDOFF_BASE_VIEWS)) \
	    $(call handoff_level_files,$(HANDOFF_RESPIN_PART)) $(call handoff_level_files,$(HANDOFF_RESPIN_TOP)))
	@$(call handoff_source,$(HANDOFF_BASE_VIEWS),$(HANDOFF_BASE_PART))
	$(call handoff_views,$(HANDOFF_RESPIN_PART)/8_final.odb,$(HANDOFF_RESPIN_VIEWS),$(HANDOFF_BASE_VIEWS),$(HANDOFF_LOGS)/respin)
	@$(call handoff_inputs,$(call handoff_view_files,$(HANDOFF_RESPIN_VIEWS)))
	@$(call handoff_source,$(HANDOFF_RESPIN_VIEWS),$(HANDOFF_RESPIN_PART))

	$(MAKE) --no-print-directory spare-map RESPIN_CHECKS=$(HANDOFF_LOGS)/base \
	    SPARE_PART_DB=$(HANDOFF_BASE_PART)/8_final.odb SPARE_PART_MAP=$(HANDOFF_BASE_PART_MAP) \
	    SPARE_TOP_DB=$(HANDOFF_BASE_TOP)/8_final.odb SPARE_TOP_MAP=$(HANDOFF_BASE_TOP_MAP)
	$(MAKE) --no-print-directory spare-map RESPIN_CHECKS=$(HANDOFF_LOGS)/respin \
	    SPARE_PART_DB=$(HANDOFF_RESPIN_PART)/8_final.odb SPARE_PART_MAP=$(HANDOFF_RESPIN_PART_MAP) \
	    SPARE_TOP_DB=$(HANDOFF_RESPIN_TOP)/8_final.odb SPARE_TOP_MAP=$(HANDOFF_RESPIN_TOP_MAP)

	rm -rf $(HANDOFF)
	$(call handoff_revision,base,BASE)
	$(call handoff_revision,respin,RESPIN)
	printf '%s\n' \
	    "base/ holds the base revision, from $(HANDOFF_BASE_PART) and $(HANDOFF_BASE_TOP)." \
	    "respin/ holds the metal-only respin, from $(HANDOFF_RESPIN_PART) and $(HANDOFF_RESPIN_TOP)." \
	    "The partition's LEF and Liberty views are in each revision's l1d_part/." \
	    "The kit has one set of extraction rules, so LEVEL_SS.spef, LEVEL_TT.spef and LEVEL_FF.spef" \
	    "are the same extraction of the level's final database, under each corner's name." \
	    "spare_map.csv lists every spare cell of the level with its group, place, cell and state (used or free)." \
	    "MANIFEST holds the SHA-256 of every other file." > $(HANDOFF)/README.txt
	cd $(HANDOFF) && find . -type f ! -path ./MANIFEST | sort | xargs sha256sum > MANIFEST
