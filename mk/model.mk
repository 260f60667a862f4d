MODEL_DIR ?= model/murphi
MODEL_OUT ?= build/model
MODEL_NAMES ?= messages tags
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc

.PHONY: model model-tool

model: $(addprefix model-,$(MODEL_NAMES))

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }

# -march=native is left out on purpose, gcc 12 miscompiles under it
model-%: $(MODEL_DIR)/%.m | model-tool
	@mkdir -p $(MODEL_OUT)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$*.c $<
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -v 'states explored\|further liveness' $(MODEL_OUT)/$*.log | tail -n 60 | grep -i 'cover\|error\|fail\|violated\|deadlock\|states,' ; \
	echo "model $*: exit $$status after $$((end - start)) s, log in $(MODEL_OUT)/$*.log"; \
	test $$status -eq 0
