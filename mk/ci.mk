# CHECKS ON EVERY LANDING
# Each step writes its own sign-off folder, since a run empties the folder that it writes.
CI_JOBS ?= 8

.PHONY: ci ci-function-part ci-function-top ci-early-part ci-early-top

ci-function-part:
	signoff run signoff/l1d_part.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci_l1d_part

ci-function-top:
	signoff run signoff/l1d_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci_l1d_top

ci-early-part: build/l1d_part/4_place.odb
	signoff run signoff/l1d_part.toml --early build/l1d_part/4_place.odb -j $(CI_JOBS)

ci-early-top: build/l1d_top/synth.v
	signoff run signoff/l1d_top.toml --early build/l1d_top/synth.v -j $(CI_JOBS)

# The flow steps come first, so that a broken constraint or floorplan is seen before the long bench runs.
ci:
	$(MAKE) --no-print-directory ci-part-place
	$(MAKE) --no-print-directory ci-early-part
	$(MAKE) --no-print-directory top-synth
	$(MAKE) --no-print-directory ci-early-top
	$(MAKE) --no-print-directory ci-function-top
	$(MAKE) --no-print-directory ci-function-part

# PICTURES FOR THE DOCUMENTS
# The committed pictures in doc/images are written by this target, from the final databases or from the
# stages that DOC_PART_STAGE and DOC_TOP_STAGE name.
DOC_PART_STAGE ?= 8_final
DOC_TOP_STAGE ?= 8_final

.PHONY: doc-images
doc-images:
	@mkdir -p doc/images
	LAYOUT_DB=build/l1d_part/$(DOC_PART_STAGE).odb LAYOUT_IMAGE=doc/images/l1d_part.png LAYOUT_RESOLUTION=0.25 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/layout_image.tcl > build/doc_image_part.log 2>&1
	LAYOUT_DB=build/l1d_top/$(DOC_TOP_STAGE).odb LAYOUT_IMAGE=doc/images/l1d_top.png LAYOUT_RESOLUTION=0.6 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/layout_image.tcl > build/doc_image_top.log 2>&1
	LAYOUT_DB=build/l1d_top/$(DOC_TOP_STAGE).odb LAYOUT_IMAGE=doc/images/l1d_top_spine.png LAYOUT_RESOLUTION=0.08 \
	    LAYOUT_AREA="0 150 90 300" QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/layout_image.tcl \
	    > build/doc_image_top_spine.log 2>&1
