# Murphi models of the replay rules

# Each model is checked by Rumur (Debian package rumur) with 4 threads and must finish in 5 minutes.
RUMUR ?= rumur
CC ?= cc
CFLAGS = -O2 -mcx16 -pthread
THREADS ?= 4
LIMIT ?= 300
BUILD ?= ../../build/murphi
MODELS = pipeline replay

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

.PHONY: model clean $(MODELS)

model: $(MODELS)
	@echo "model: every model passed"

$(MODELS): %: %.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(BUILD)
	@echo "model: $@: generating the verifier"
	@$(RUMUR) --threads $(THREADS) --output $(BUILD)/$@.c $<
	@echo "model: $@: compiling"
	@$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c
	@echo "model: $@: checking, limit $(LIMIT) s"
	@timeout $(LIMIT) $(BUILD)/$@ 2>&1 | tee $(BUILD)/$@.log \
	  | awk '/states explored/ { if (++count % 200 == 0) print "  " $$0; fflush(); next } { print; fflush() }' \
	  || { echo "model: $@: FAILED, see $(BUILD)/$@.log"; exit 1; }
	@grep -q "No error found" $(BUILD)/$@.log || { echo "model: $@: FAILED, no result"; exit 1; }
	@echo "model: $@: passed"

clean:
	rm -rf $(BUILD)
