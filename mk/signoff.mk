# FULL SIGN-OFF
# Every level is rebuilt to GDS, partition first, and the command judges each level in turn. The
# project's own checks follow. A failure is recorded and the rest still runs, so that one run shows
# every miss; the target fails at the end if anything failed.
SIGNOFF_JOBS ?= 8
SIGNOFF_LOG := build/signoff_all.log

.PHONY: signoff signoff-part signoff-top signoff-checks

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

signoff:
	@mkdir -p build
	@status=0; \
	for target in signoff-part signoff-top signoff-checks; do \
	    $(MAKE) --no-print-directory $$target || { echo "MISS: $$target"; status=1; }; \
	done 2>&1 | tee $(SIGNOFF_LOG); \
	! grep -q "^MISS:" $(SIGNOFF_LOG)
