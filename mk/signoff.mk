# FULL SIGN-OFF
# Every level is rebuilt to GDS, and the command judges each level in turn, partition first. The
# project's own checks follow, then both respins on that base (signoff-respin, below). A failure is recorded and the rest still runs, so that one run shows
# every miss; the target fails at the end if anything failed.
SIGNOFF_JOBS ?= 8
SIGNOFF_LOG := build/signoff_all.log

.PHONY: signoff signoff-build signoff-part signoff-top signoff-checks

signoff-part: build/l1d_part/8_final.gds
	signoff run signoff/l1d_part.toml -j $(SIGNOFF_JOBS)

signoff-top: build/l1d_top/8_final.gds
	signoff run signoff/l1d_top.toml -j $(SIGNOFF_JOBS)

signoff-checks:
	@status=0; \
	for target in scan-sim reset-sim flat-timing check-targets check-ir-total; do \
	    $(MAKE) --no-print-directory $$target || { echo "MISS: $$target"; status=1; }; \
	done; \
	exit $$status

# The top's placement, tree and routing need only the partition's placed and global-routed views, so
# they run beside the partition's routing, ECO and sign-off; the top's ECO and final stage wait for the
# partition's final views. The top is judged after the partition, whose report its levels check reads.
signoff-build:
	$(MAKE) --no-print-directory -k -j2 signoff-part build/l1d_top/8_final.gds

signoff:
	@mkdir -p build
	@status=0; \
	for target in signoff-build signoff-top signoff-checks signoff-respin; do \
	    echo "START: $$target $$(date -u +%FT%TZ)"; \
	    $(MAKE) --no-print-directory $$target || { echo "MISS: $$target"; status=1; }; \
	    echo "END: $$target $$(date -u +%FT%TZ)"; \
	done 2>&1 | tee $(SIGNOFF_LOG); \
	! grep -q "^MISS:" $(SIGNOFF_LOG)

# RESPINS
# Both metal-only respins on the base that signoff-build made, each signed off after its own build,
# then the layer XOR of each level, and the hand-off of both revisions. Respin (a) and the routing of
# respin (b) run side by side; the top's respin takes the respin partition's GDS and sign-off report.
.PHONY: signoff-respin respin-a-all respin-b-route signoff-respin-part signoff-respin-top

respin-a-all:
	$(MAKE) --no-print-directory respin-a-sources respin-a-synth
	$(MAKE) --no-print-directory respin-a
	$(MAKE) --no-print-directory respin-a-gds

respin-b-route:
	$(MAKE) --no-print-directory respin-b-sources respin-b-synth
	$(MAKE) --no-print-directory respin-b

signoff-respin-part:
	signoff run signoff/l1d_part_respin.toml -j $(SIGNOFF_JOBS) --out build/signoff/l1d_part_respin

signoff-respin-top:
	$(MAKE) --no-print-directory respin-b-gds
	signoff run signoff/l1d_top_respin.toml -j $(SIGNOFF_JOBS) --out build/signoff/l1d_top_respin

signoff-respin:
	@mkdir -p build
	@status=0; \
	for target in "-k -j2 respin-a-all respin-b-route" signoff-respin-part signoff-respin-top xor-part xor-top handoff; do \
	    echo "START: $$target $$(date -u +%FT%TZ)"; \
	    $(MAKE) --no-print-directory $$target || { echo "MISS: $$target"; status=1; }; \
	    echo "END: $$target $$(date -u +%FT%TZ)"; \
	done 2>&1 | tee build/signoff_respin.log; \
	! grep -q "^MISS:" build/signoff_respin.log
