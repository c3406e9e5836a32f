# BENCH
# The bench run here also checks the partitions' link ports for the victim-entry rules. Sign-off's
# bench may not reach inside the design, so it runs without those checks.
BENCH_DIR := build/bench
BENCH_DESIGN := designs/l1d_top.json
BENCH_PERIOD_NS := 1.111
BENCH_MACROS := $(wildcard rtl/macros/*.sv)
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')

.PHONY: bench bench-build

bench-build:
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps +define+L1D_BENCH_LINK_CHECKS \
		--top-module l1d_top_tb -Itb -Imodel -Mdir $(BENCH_DIR)/obj \
		$(BENCH_MACROS) $(BENCH_RTL) tb/l1d_top_tb.sv > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Every plusargs entry of the design's bench is run, as sign-off runs them,
# and the target fails unless each run ends in BENCH PASS.
bench: bench-build
	@python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' \
		> $(BENCH_DIR)/runs.txt
	@status=0; \
	while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
		log=$(BENCH_DIR)/$$name.log; \
		start=$$(date +%s%N); \
		$(BENCH_DIR)/obj/Vl1d_top_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
		end=$$(date +%s%N); \
		last=$$(grep -v '^- ' $$log | tail -1); \
		printf '%-26s %6.2f s  %s\n' "$$args" $$(awk "BEGIN { print ($$end - $$start) / 1e9 }") "$$last"; \
		grep '^FIGURE' $$log | sed 's/^/    /'; \
		[ "$$last" = "BENCH PASS" ] || status=1; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$status
