# Murphi models of the eviction path and the bank pipeline

MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_LIMIT ?= 300
MODEL_CFLAGS = -std=c11 -O2 -mcx16

# variants that must fail, by model
MODEL_EVICT_BROKEN = 1 2 3 4 5 6 7 8
MODEL_BANK_BROKEN = 1 2 3

.PHONY: model model-broken model-tool

model-tool:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "model: rumur not found; install the Debian package rumur" >&2; exit 1; }

# Each model runs alone and must end in "No error found" within the limit.
model: model-tool
	@mkdir -p $(MODEL_DIR)
	@set -e; for name in evict_path bank_pipe; do \
	  rumur --deadlock-detection off --threads $(MODEL_THREADS) \
	    -o $(MODEL_DIR)/$$name.c model/$$name.m; \
	  $(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  summary=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$$name.log | tail -1); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name: pass,$$summary ($$seconds s wall)"; \
	  else \
	    echo "model $$name: FAIL (exit $$status, $$seconds s), see $(MODEL_DIR)/$$name.log" >&2; exit 1; \
	  fi; \
	done

# Each broken variant must be caught. A variant that passes fails this target.
model-broken: model-tool
	@mkdir -p $(MODEL_DIR)
	@set -e; for run in $(addprefix evict_path:,$(MODEL_EVICT_BROKEN)) $(addprefix bank_pipe:,$(MODEL_BANK_BROKEN)); do \
	  name=$${run%%:*}; variant=$${run#*:}; stem=$$name.v$$variant; \
	  sed "s/^  VARIANT: 0;/  VARIANT: $$variant;/" model/$$name.m > $(MODEL_DIR)/$$stem.m; \
	  grep -q "^  VARIANT: $$variant;" $(MODEL_DIR)/$$stem.m || { echo "model-broken: no VARIANT line in $$name.m" >&2; exit 1; }; \
	  rumur --deadlock-detection off --threads $(MODEL_THREADS) \
	    -o $(MODEL_DIR)/$$stem.c $(MODEL_DIR)/$$stem.m; \
	  $(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$stem $(MODEL_DIR)/$$stem.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$stem > $(MODEL_DIR)/$$stem.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error trace for' $(MODEL_DIR)/$$stem.log; then \
	    echo "model $$name variant $$variant: caught, $$(grep -A2 'error trace for' $(MODEL_DIR)/$$stem.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  elif [ $$status -eq 1 ] && grep -q 'liveness property .* violated' $(MODEL_DIR)/$$stem.log; then \
	    echo "model $$name variant $$variant: caught, $$(grep -m1 'liveness property .* violated' $(MODEL_DIR)/$$stem.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model $$name variant $$variant: NOT CAUGHT (exit $$status)" >&2; exit 1; \
	  fi; \
	done
