# Germander-WOU protocol models

BUILD ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 4
LIMIT ?= 300
PYTHON ?= python3
RUMUR ?= rumur
RUMUR_FLAGS = --deadlock-detection off --set-capacity 268435456
CFLAGS = -O2 -mcx16 -pthread

.PHONY: all models variants self-test self-test-broken ordering counter_bank clean

all: models self-test variants

models: ordering counter_bank

# generate, compile and run one model file: $(1) name, $(2) source, $(3) threads
define verify
	@mkdir -p $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "FAIL $(1): $(RUMUR) not found"; exit 1; }
	@echo "model $(1): generating and compiling"
	@$(RUMUR) $(RUMUR_FLAGS) --threads $(3) --output $(BUILD)/$(1).c $(2) > $(BUILD)/$(1).rumur.log 2>&1 \
	  || { cat $(BUILD)/$(1).rumur.log; echo "FAIL $(1): rumur"; exit 1; }
	@cc $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c
	@echo "model $(1): running, limit $(LIMIT) s"
	@start=$$(date +%s); \
	  timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	  echo $$? > $(BUILD)/$(1).status; \
	  echo $$(( $$(date +%s) - start )) > $(BUILD)/$(1).seconds
endef

# a clean model passes when the verifier finds no error in time
define expect_pass
	$(call verify,$(1),$(2),$(THREADS))
	@if [ "$$(cat $(BUILD)/$(1).status)" = 0 ] && grep -q 'No error found' $(BUILD)/$(1).log; then \
	  echo "PASS $(1): $$(grep -o '[0-9]* states' $(BUILD)/$(1).log | tail -1), $$(cat $(BUILD)/$(1).seconds) s"; \
	else \
	  grep -E 'failed|violated|error' $(BUILD)/$(1).log | head -3; \
	  echo "FAIL $(1): status $$(cat $(BUILD)/$(1).status), see $(BUILD)/$(1).log"; exit 1; \
	fi
endef

# a broken variant passes when the verifier stops on the expected property.
# It runs on one thread, so that the search order and so the first error
# found are the same in every run.
# $(1) variant name, $(2) model, $(3) sed script, $(4) expected message
define expect_fail
	@mkdir -p $(BUILD)
	@sed $(3) $(2).m > $(BUILD)/$(1).m
	@if cmp -s $(2).m $(BUILD)/$(1).m; then echo "FAIL $(1): switch not found"; exit 1; fi
	$(call verify,$(1),$(BUILD)/$(1).m,1)
	@if [ "$$(cat $(BUILD)/$(1).status)" != 0 ] && grep -q $(4) $(BUILD)/$(1).log; then \
	  echo "PASS $(1) fails as expected: $$(grep -m1 -o $(4) $(BUILD)/$(1).log), $$(grep -o '[0-9]* states' $(BUILD)/$(1).log | tail -1)"; \
	else \
	  grep -E 'failed|violated|error' $(BUILD)/$(1).log | head -3; \
	  echo "FAIL $(1): did not stop on the expected property, status $$(cat $(BUILD)/$(1).status)"; exit 1; \
	fi
endef

ordering:
	$(call expect_pass,ordering,ordering.m)

counter_bank:
	$(call expect_pass,counter_bank,counter_bank.m)

self-test:
	@echo "reference model: self-test"
	@$(PYTHON) wou_model.py --self-test

# every broken rule of the reference model must fail its self-test
self-test-broken:
	@mkdir -p $(BUILD)
	@for rule in window order saturate clamp flag-ack sideband; do \
	  if $(PYTHON) wou_model.py --self-test --broken $$rule > $(BUILD)/self-test-$$rule.log 2>&1; then \
	    echo "FAIL self-test with --broken $$rule passed"; exit 1; \
	  fi; \
	  if ! grep -q '^FAIL: ' $(BUILD)/self-test-$$rule.log; then \
	    tail -3 $(BUILD)/self-test-$$rule.log; echo "FAIL self-test with --broken $$rule crashed"; exit 1; \
	  fi; \
	  echo "PASS self-test with --broken $$rule fails: $$(tail -1 $(BUILD)/self-test-$$rule.log)"; \
	done

variants: self-test-broken
	$(call expect_fail,ordering-flag-ack,ordering,'s/^  FLAG_ACK: false;/  FLAG_ACK: true;/','flag released before the writes of its epoch were acknowledged')
	$(call expect_fail,ordering-window-1,ordering,'s/^  WINDOW: 3;/  WINDOW: 1;/','liveness property .every flag released. violated')
	$(call expect_fail,ordering-reuse-after-drain,ordering,-e 's/^  REUSE_AFTER_DRAIN: false;/  REUSE_AFTER_DRAIN: true;/' -e 's/^  STAGING: 2;/  STAGING: 3;/','invariant .count ownership. failed')
	$(call expect_fail,ordering-release-unstaged,ordering,'s/^  RELEASE_UNSTAGED: false;/  RELEASE_UNSTAGED: true;/','payload released before it was written')
	$(call expect_fail,counter_bank-forward-row-only,counter_bank,'s/^  FORWARD_ROW_ONLY: false;/  FORWARD_ROW_ONLY: true;/','closed count matches writes less acknowledgments')
	$(call expect_fail,counter_bank-no-write-forward,counter_bank,'s/^  NO_WRITE_FORWARD: false;/  NO_WRITE_FORWARD: true;/','bank lane read before its close value was written')
	$(call expect_fail,counter_bank-close-ignores-ack,counter_bank,'s/^  CLOSE_IGNORES_ACK: false;/  CLOSE_IGNORES_ACK: true;/','closed count matches writes less acknowledgments')
	$(call expect_fail,counter_bank-unmasked-write,counter_bank,'s/^  UNMASKED_WRITE: false;/  UNMASKED_WRITE: true;/','closed count matches writes less acknowledgments')
	$(call expect_fail,counter_bank-drain-stale-value,counter_bank,'s/^  DRAIN_STALE_VALUE: false;/  DRAIN_STALE_VALUE: true;/','closed count matches writes less acknowledgments')
	$(call expect_fail,counter_bank-zero-close-undrained,counter_bank,'s/^  ZERO_CLOSE_UNDRAINED: false;/  ZERO_CLOSE_UNDRAINED: true;/','drained exactly at zero')
	$(call expect_fail,counter_bank-no-full-stall,counter_bank,'s/^  NO_FULL_STALL: false;/  NO_FULL_STALL: true;/','close buffer overflow')

clean:
	rm -rf $(BUILD)
