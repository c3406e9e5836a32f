SIM_STAGE ?= 8_final
SIM_PART_DB ?= build/l1d_part/$(SIM_STAGE).odb
SIM_TOP_DB ?= build/l1d_top/$(SIM_STAGE).odb
SIM_BUILD := build/scripts_sim
SIM_SCAN := $(SIM_BUILD)/scan
SIM_RESET := $(SIM_BUILD)/reset
SIM_BAD := $(SIM_BUILD)/bad

SIM_KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SIM_MACRO_MODELS := $(abspath $(filter-out %/ICGx1_ASAP7_75t_R.sv,$(wildcard rtl/macros/*.sv)))
SIM_CELLS := $(abspath $(SIM_BUILD)/cells.v)

# Control outputs that must be known after reset, as glob patterns on the port names
SIM_PART_CONTROLS := *valid *ready *_busy *rsp_err parity_err miss_sent way_spm
SIM_TOP_CONTROLS := *valid *ready *rsp_err cfg_irq

SIM_OPENROAD = timeout 600 openroad -no_init -exit -threads 4
SIM_COMPILE = timeout 600 iverilog -g2012 -I .
SIM_RUN = timeout 600 vvp -n

.PHONY: scan-sim scan-sim-part scan-sim-top scan-trace-part scan-sim-bad
.PHONY: reset-sim reset-sim-part reset-sim-top reset-sim-bad

# CELL MODELS
# The kit's models are RVT only, so every module is copied for each threshold voltage, and the UDPs
# that each file repeats are kept once. A flop's output changes 100 ps after its clock edge, so that
# the zero-delay buffers of a clock tree can't let a flop take its neighbour's new value.
$(SIM_BUILD)/cells.v: $(SIM_KIT_MODELS) mk/scripts.mk
	@mkdir -p $(@D)
	@test -n "$(SIM_KIT_MODELS)" || { echo "FAIL: no cell models under $(FLOW_HOME)"; exit 1; }
	awk -v modules=$@.modules '/^primitive/ {keep = !($$2 in seen); seen[$$2] = 1} \
	    /^primitive/,/^endprimitive/ {if (keep) print; next} {print > modules}' $(SIM_KIT_MODELS) > $@.new
	sed -i -E 's/buf \((QN?), (int_fwire_IQN?)\);/buf #0.1 (\1, \2);/' $@.modules
	@grep -q "buf #0.1 (QN" $@.modules || { echo "FAIL: the flop models have no output buffer to delay"; exit 1; }
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $@.modules >> $@.new; done
	rm $@.modules
	mv $@.new $@

# Each step fails with its log's FAIL lines, or with a line of its own when the tool gave none.
# $(call sim_step,COMMAND,LOG,WHAT)
sim_step = $(1) > $(2) 2>&1 || { grep "^FAIL:" $(2); echo "FAIL: $(3), see $(2)"; exit 1; }

# A simulation passes when its log has the closing line and no FAIL line.
# $(call sim_verdict,LOG,CLOSING LINE,WHAT)
sim_verdict = grep "^PASS:\|^FAIL:" $(1); \
    if grep -q "^FAIL:" $(1) || ! grep -q "^$(2)" $(1); then echo "FAIL: $(3), see $(1)"; exit 1; fi

sim_database = test -f $(1) || { echo "FAIL: no database $(1)"; exit 1; }

# SCAN SHIFT
# The top's chains 0 to 7 run through the partitions, so the top is simulated with the partition's
# own netlist, written from the partition's database. The two levels are simulated at once.
scan-sim:
	@$(MAKE) --no-print-directory -k -j2 scan-sim-part scan-sim-top

scan-trace-part: $(SIM_BUILD)/cells.v
	@$(call sim_database,$(SIM_PART_DB))
	@mkdir -p $(SIM_SCAN)
	@$(call sim_step,SIM_DB=$(SIM_PART_DB) SIM_DIR=$(SIM_SCAN)/l1d_part $(SIM_OPENROAD) scripts/scan_shift_sim.tcl,\
	    $(SIM_SCAN)/l1d_part_trace.log,l1d_part chain trace)
	@grep "^trace:" $(SIM_SCAN)/l1d_part_trace.log

scan-sim-part: scan-trace-part
	@cd $(SIM_SCAN)/l1d_part && $(call sim_step,$(SIM_COMPILE) -o scan.vvp -s scan_shift_sim \
	    $(abspath scripts/scan_shift_sim.sv) l1d_part.v $(SIM_MACRO_MODELS) $(SIM_CELLS),$$PWD/compile.log,l1d_part scan compile)
	@cd $(SIM_SCAN)/l1d_part && $(call sim_step,$(SIM_RUN) scan.vvp +chains=l1d_part.chains,$$PWD/sim.log,l1d_part scan simulation)
	@$(call sim_verdict,$(SIM_SCAN)/l1d_part/sim.log,scan shift l1d_part:,l1d_part scan shift)

scan-sim-top: scan-trace-part
	@$(call sim_database,$(SIM_TOP_DB))
	@$(call sim_step,SIM_DB=$(SIM_TOP_DB) SIM_DIR=$(SIM_SCAN)/l1d_top SIM_PART_CHAINS=$(SIM_SCAN)/l1d_part/l1d_part.chains \
	    $(SIM_OPENROAD) scripts/scan_shift_sim.tcl,$(SIM_SCAN)/l1d_top_trace.log,l1d_top chain trace)
	@grep "^trace:" $(SIM_SCAN)/l1d_top_trace.log
	@cd $(SIM_SCAN)/l1d_top && $(call sim_step,$(SIM_COMPILE) -o scan.vvp -s scan_shift_sim $(abspath scripts/scan_shift_sim.sv) \
	    l1d_top.v ../l1d_part/l1d_part.v $(SIM_MACRO_MODELS) $(SIM_CELLS),$$PWD/compile.log,l1d_top scan compile)
	@cd $(SIM_SCAN)/l1d_top && $(call sim_step,$(SIM_RUN) scan.vvp +chains=l1d_top.chains,$$PWD/sim.log,l1d_top scan simulation)
	@$(call sim_verdict,$(SIM_SCAN)/l1d_top/sim.log,scan shift l1d_top:,l1d_top scan shift)

# The partition's database with one flop cut out of chain 1 must fail both the trace and the
# simulation, which expects the chain lengths of the intact database.
scan-sim-bad: scan-trace-part
	@rm -rf $(SIM_BAD)/scan
	@mkdir -p $(SIM_BAD)
	@$(call sim_step,CASE_DB=$(SIM_PART_DB) CASE_OUT=$(SIM_BAD)/scan_chain_skip.odb $(SIM_OPENROAD) \
	    tests/cases/scan_chain_skip.tcl,$(SIM_BAD)/scan_chain_skip.log,scan test case)
	@grep "^case:" $(SIM_BAD)/scan_chain_skip.log
	@if SIM_DB=$(SIM_BAD)/scan_chain_skip.odb SIM_DIR=$(SIM_BAD)/scan $(SIM_OPENROAD) scripts/scan_shift_sim.tcl \
	    > $(SIM_BAD)/scan_trace.log 2>&1; then echo "FAIL: the trace passed a broken chain"; exit 1; fi
	@grep -q "^FAIL: l1d_part chain 1 has 2 successors" $(SIM_BAD)/scan_trace.log \
	    || { echo "FAIL: the trace missed the skipped flop, see $(SIM_BAD)/scan_trace.log"; exit 1; }
	@cd $(SIM_BAD)/scan && $(call sim_step,$(SIM_COMPILE) -o scan.vvp -s scan_shift_sim $(abspath scripts/scan_shift_sim.sv) \
	    l1d_part.v $(SIM_MACRO_MODELS) $(SIM_CELLS),$$PWD/compile.log,broken chain compile)
	@cd $(SIM_BAD)/scan && $(call sim_step,$(SIM_RUN) scan.vvp +chains=$(abspath $(SIM_SCAN)/l1d_part/l1d_part.chains),\
	    $$PWD/sim.log,broken chain simulation)
	@grep -q "^FAIL: l1d_part chain 1 of" $(SIM_BAD)/scan/sim.log && grep -q "^PASS: l1d_part chain 0" $(SIM_BAD)/scan/sim.log \
	    || { echo "FAIL: the simulation missed the broken chain, see $(SIM_BAD)/scan/sim.log"; exit 1; }
	@grep -h "^FAIL:" $(SIM_BAD)/scan_trace.log $(SIM_BAD)/scan/sim.log | sed "s/^FAIL:/caught:/"
	@echo "the chain trace and the scan shift simulation both failed on the broken chain"

# RESET
# Every flop and macro word starts at X. The top is simulated with the partition's own netlist.
reset-sim: reset-sim-part reset-sim-top

reset-sim-part: $(SIM_BUILD)/cells.v
	@$(call sim_database,$(SIM_PART_DB))
	@mkdir -p $(SIM_RESET)
	@$(call sim_step,SIM_DB=$(SIM_PART_DB) SIM_DIR=$(SIM_RESET)/l1d_part SIM_CONTROLS='$(SIM_PART_CONTROLS)' \
	    $(SIM_OPENROAD) scripts/reset_sim.tcl,$(SIM_RESET)/l1d_part_header.log,l1d_part reset bench header)
	@cd $(SIM_RESET)/l1d_part && $(call sim_step,$(SIM_COMPILE) -o reset.vvp -s reset_sim $(abspath scripts/reset_sim.sv) \
	    l1d_part.v $(SIM_MACRO_MODELS) $(SIM_CELLS),$$PWD/compile.log,l1d_part reset compile)
	@cd $(SIM_RESET)/l1d_part && $(call sim_step,$(SIM_RUN) reset.vvp,$$PWD/sim.log,l1d_part reset simulation)
	@$(call sim_verdict,$(SIM_RESET)/l1d_part/sim.log,reset l1d_part:,l1d_part reset)

reset-sim-top: reset-sim-part
	@$(call sim_database,$(SIM_TOP_DB))
	@$(call sim_step,SIM_DB=$(SIM_TOP_DB) SIM_DIR=$(SIM_RESET)/l1d_top SIM_CONTROLS='$(SIM_TOP_CONTROLS)' \
	    $(SIM_OPENROAD) scripts/reset_sim.tcl,$(SIM_RESET)/l1d_top_header.log,l1d_top reset bench header)
	@cd $(SIM_RESET)/l1d_top && $(call sim_step,$(SIM_COMPILE) -o reset.vvp -s reset_sim $(abspath scripts/reset_sim.sv) \
	    l1d_top.v ../l1d_part/l1d_part.v $(SIM_MACRO_MODELS) $(SIM_CELLS),$$PWD/compile.log,l1d_top reset compile)
	@cd $(SIM_RESET)/l1d_top && $(call sim_step,$(SIM_RUN) reset.vvp,$$PWD/sim.log,l1d_top reset simulation)
	@$(call sim_verdict,$(SIM_RESET)/l1d_top/sim.log,reset l1d_top:,l1d_top reset)

# The partition's out_valid flop without its reset must fail the reset simulation on that output.
reset-sim-bad: $(SIM_BUILD)/cells.v
	@$(call sim_database,$(SIM_PART_DB))
	@rm -rf $(SIM_BAD)/reset
	@mkdir -p $(SIM_BAD)
	@$(call sim_step,CASE_DB=$(SIM_PART_DB) CASE_OUT=$(SIM_BAD)/reset_valid_unreset.odb $(SIM_OPENROAD) \
	    tests/cases/reset_valid_unreset.tcl,$(SIM_BAD)/reset_valid_unreset.log,reset test case)
	@grep "^case:" $(SIM_BAD)/reset_valid_unreset.log
	@$(call sim_step,SIM_DB=$(SIM_BAD)/reset_valid_unreset.odb SIM_DIR=$(SIM_BAD)/reset SIM_CONTROLS='$(SIM_PART_CONTROLS)' \
	    $(SIM_OPENROAD) scripts/reset_sim.tcl,$(SIM_BAD)/reset_header.log,unreset flop bench header)
	@cd $(SIM_BAD)/reset && $(call sim_step,$(SIM_COMPILE) -o reset.vvp -s reset_sim $(abspath scripts/reset_sim.sv) \
	    l1d_part.v $(SIM_MACRO_MODELS) $(SIM_CELLS),$$PWD/compile.log,unreset flop compile)
	@cd $(SIM_BAD)/reset && $(call sim_step,$(SIM_RUN) reset.vvp,$$PWD/sim.log,unreset flop simulation)
	@grep -q "^FAIL: l1d_part out_valid is X or Z" $(SIM_BAD)/reset/sim.log && grep -q "^reset l1d_part:" $(SIM_BAD)/reset/sim.log \
	    || { echo "FAIL: the reset simulation missed the unreset flop, see $(SIM_BAD)/reset/sim.log"; exit 1; }
	@grep "^FAIL:" $(SIM_BAD)/reset/sim.log | sed "s/^FAIL:/caught:/"
	@echo "the reset simulation failed on the flop without reset"
