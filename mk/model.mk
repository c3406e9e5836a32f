# PROTOCOL MODELS
MODEL_SRC := model/murphi
MODEL_DIR := build/model
MODEL_TIMEOUT := 300
MODEL_THREADS := 4

# name:model:constants, for the runs that must pass
MODEL_RUNS := link_protocol:link_protocol: \
              link_protocol_dma:link_protocol:LINES=3,VALUES=1,DMA_WRITES=true \
              link_protocol_respin:link_protocol:RESPIN_B=true,LINES=3,VALUES=1 \
              link_protocol_reset:link_protocol:RESET_RUN=true,DMA_WRITES=true \
              bank_pipeline:bank_pipeline: \
              bank_pipeline_spm:bank_pipeline:SPM_RUN=true \
              bank_pipeline_dma_rows:bank_pipeline:SPM_RUN=true,ENGINE_RUN=false,DMA_OWN_ROW=true,DMA_ROWS=2,SB_ENTRIES=3 \
              bank_pipeline_line_stores:bank_pipeline:SPM_RUN=true,ENGINE_RUN=false,WAIT_CACHE_STORES=true,DMA_OWN_ROW=true,DMA_ROWS=2,SB_ENTRIES=4,LINE_NARROW_STORES=true,DMA_WAIT=3 \
              bank_pipeline_respin:bank_pipeline:SPM_RUN=true,ENGINE_RUN=false,RESPIN_A=true,DMA_OWN_ROW=true,DMA_ROWS=2,SB_ENTRIES=3,DMA_WAIT=3,CORE_HOLD=2,ENTRY_WAIT=1 \
              bank_pipeline_respin_row:bank_pipeline:SPM_RUN=true,ENGINE_RUN=false,RESPIN_A=true,SB_ENTRIES=3,DMA_WAIT=6,CORE_HOLD=4,ENTRY_WAIT=1

# Copies a model with its constants set and compiles its verifier: NAME MODEL CONSTANTS THREADS.
# A constant that is not found fails the run, so a fault run cannot check the design by mistake.
define MODEL_COMPILE
model_compile() { \
	local out=$(MODEL_DIR)/$$1 setting key value; \
	cp $(MODEL_SRC)/$$2.m $$out.m || return 1; \
	for setting in $${3//,/ }; do \
		key=$${setting%%=*}; value=$${setting#*=}; \
		sed -i "s/^  $$key: [^;]*;/  $$key: $$value;/" $$out.m; \
		grep -q "^  $$key: $$value;" $$out.m || { echo "$$1: no constant $$key"; return 1; }; \
	done; \
	rumur --threads $$4 --deadlock-detection stuttering --output $$out.c $$out.m > $$out.rumur.log 2>&1 \
		|| { cat $$out.rumur.log; return 1; }; \
	cc -O2 -mcx16 -o $$out $$out.c -lpthread || return 1; \
}; \
model_states() { \
	grep -E '^[[:space:]]+[0-9]+ states, ' $$1 | awk '{ print $$1 }'; \
}
endef

.PHONY: model model-faults model-tools

model-tools:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

# Every run must end with no error, within the time-out.
model: model-tools
	@mkdir -p $(MODEL_DIR)
	@$(MODEL_COMPILE); \
	status=0; \
	printf '%-26s %-8s %10s %8s\n' run result states seconds; \
	for run in $(MODEL_RUNS); do \
		IFS=: read -r name model constants <<< "$$run"; \
		model_compile $$name $$model "$$constants" $(MODEL_THREADS) || { status=1; continue; }; \
		start=$$(date +%s); \
		timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
		code=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		if [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
			result=pass; \
		else \
			result=FAIL; status=1; \
		fi; \
		[ $$code -eq 124 ] && result=TIMEOUT; \
		printf '%-26s %-8s %10s %8s\n' $$name $$result "$$(model_states $(MODEL_DIR)/$$name.log)" $$seconds; \
	done; \
	exit $$status

# Every fault must be caught by the check named in the table, and the runs marked pass must
# pass. Single-threaded runs give the shortest trace, which lands in build/model/faults/.
model-faults: model-tools
	@mkdir -p $(MODEL_DIR)/faults
	@$(MODEL_COMPILE); \
	status=0; \
	printf '%-14s %-56s %-8s %9s  %s\n' model constants result states check; \
	while read -r model constants threads outcome; do \
		case "$$model" in ''|'#'*) continue;; esac; \
		name=faults/$${model}_$$(echo $$constants | tr ',=' '__'); \
		[ $$threads -gt $(MODEL_THREADS) ] && threads=$(MODEL_THREADS); \
		model_compile $$name $$model "$$constants" $$threads || { status=1; continue; }; \
		timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 < /dev/null; \
		code=$$?; \
		if [ "$$outcome" = pass ]; then \
			[ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; \
		else \
			[ $$code -eq 1 ] && grep -qF "$$outcome" $(MODEL_DIR)/$$name.log; \
		fi && result=caught || { result=MISSED; status=1; }; \
		[ "$$outcome" = pass ] && [ $$result = caught ] && result=pass; \
		[ $$code -eq 124 ] && { result=TIMEOUT; status=1; }; \
		grep -E '^Rule .* fired\.$$' $(MODEL_DIR)/$$name.log | sed 's/ fired\.$$//' > $(MODEL_DIR)/$$name.trace; \
		printf '%-14s %-56s %-8s %9s  %s\n' $$model $$constants $$result \
			"$$(model_states $(MODEL_DIR)/$$name.log)" "$$outcome"; \
	done < $(MODEL_SRC)/faults.txt; \
	exit $$status
