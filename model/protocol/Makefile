# Protocol models of the bank, checked with rumur (Murphi)

BUILD_DIR := ../../build/model
MODELS := orris_ic_messages orris_ic_pipeline

RUMUR ?= rumur
RUMUR_FLAGS := --threads 2 --colour off --set-capacity 268435456
CC := cc
CFLAGS := -O2 -mcx16 -pthread

# Each model must finish within five minutes on two threads.
TIME_LIMIT := 300

.PHONY: all clean $(MODELS)
.NOTPARALLEL:

all: $(MODELS)

$(MODELS):
	@command -v $(RUMUR) > /dev/null || { echo "$@: FAIL, $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@rm -rf $(BUILD_DIR)/$@
	@mkdir -p $(BUILD_DIR)/$@
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD_DIR)/$@/$@.c $@.m
	$(CC) $(CFLAGS) -o $(BUILD_DIR)/$@/$@ $(BUILD_DIR)/$@/$@.c
	@log=$(BUILD_DIR)/$@/$@.log; \
	start=$$(date +%s); \
	status=0; \
	timeout $(TIME_LIMIT) $(BUILD_DIR)/$@/$@ > $$log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $$log | tail -n 1); \
	if [ $$status -eq 124 ]; then \
	  echo "$@: FAIL, did not finish within $(TIME_LIMIT) s"; \
	  exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	  echo "$@: FAIL (exit $$status) after $$states in $$seconds s"; \
	  grep -E -A 2 'error trace for|violated|deadlock' $$log | head -n 6; \
	  echo "trace in $$log"; \
	  exit 1; \
	else \
	  echo "$@: PASS, $$states in $$seconds s, no error found"; \
	fi

clean:
	rm -rf $(BUILD_DIR)
