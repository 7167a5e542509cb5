# Protocol model check

MODEL_DIR := build/model
MODEL_THREADS := 4
MODELS := tmu_messages tmu_pipeline

.PHONY: model
model:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur), cannot check" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@for name in $(MODELS); do \
	  echo "model: generating $$name"; \
	  rumur --threads $(MODEL_THREADS) --colour off --output $(MODEL_DIR)/$$name.c protocol/$$name.m || exit 1; \
	  echo "model: compiling $$name"; \
	  gcc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  echo "model: checking $$name"; \
	  $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A2 '^State Space Explored' $(MODEL_DIR)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q '^	No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$status), see $(MODEL_DIR)/$$name.log" >&2; \
	    exit 1; \
	  fi; \
	  echo "model: $$name passed"; \
	done
