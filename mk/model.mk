# Model check of the history protocol (model/history.m) with Rumur, outside CI

MODEL_BUILD := $(BUILD)/model21
MODEL_THREADS := 2
MODEL_TIME := 270
MODEL_SOURCE ?= model/history.m

# generate, compile and run one model; the run passes only with exit 0 and no error in its log
define run_model
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(2).c $(1)
	cc -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c
	timeout $(MODEL_TIME) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1; echo $$? > $(MODEL_BUILD)/$(2).status
endef

.PHONY: model model-mutants
model:
	@mkdir -p $(MODEL_BUILD)
	$(call run_model,$(MODEL_SOURCE),history)
	@grep -E 'cover|states, ' $(MODEL_BUILD)/history.log
	@if [ "$$(cat $(MODEL_BUILD)/history.status)" = 0 ] && grep -q 'No error found' $(MODEL_BUILD)/history.log; then \
	  echo "MODEL PASS history"; \
	else \
	  grep -A2 'error trace for' $(MODEL_BUILD)/history.log; \
	  echo "MODEL FAIL history (exit $$(cat $(MODEL_BUILD)/history.status), log $(MODEL_BUILD)/history.log)"; exit 1; \
	fi

# Each mutant breaks one rule of the protocol, and the model must fail on it with the
# message given: parity, owners keep forward records of the other tile; distance, a
# piece's redirect replaces the entry's distance instead of adding to it; drain, the
# next tile starts right after an abort, with messages of the old tile still on their way.
MUTANTS := parity distance drain
MUTANT_parity := s/if owner\[o\]\.active & m\.tile = owner\[o\]\.tile & m\.distance/if owner[o].active \& m.distance/
EXPECT_parity := read returned a wrong byte
MUTANT_distance := s/        total := total + m\.distance;/        total := m.distance;/
EXPECT_distance := read returned a wrong byte
MUTANT_drain := s/(pointer = WORDS | aborted & networks_empty())/(pointer = WORDS | aborted)/
EXPECT_drain := queue overflow
CLOSE := )
MUTANT_CASES := $(foreach m,$(MUTANTS),$(m)$(CLOSE) edit='$(MUTANT_$(m))'; expect='$(EXPECT_$(m))';;)

model-mutants:
	@mkdir -p $(MODEL_BUILD)
	@failed=""; \
	for mutant in $(MUTANTS); do \
	  case $$mutant in $(MUTANT_CASES) esac; \
	  sed "$$edit" model/history.m > $(MODEL_BUILD)/$$mutant.m; \
	  if cmp -s model/history.m $(MODEL_BUILD)/$$mutant.m; then echo "MUTANT $$mutant: edit did not apply"; failed="$$failed $$mutant"; continue; fi; \
	  rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$mutant.c $(MODEL_BUILD)/$$mutant.m \
	    && cc -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$$mutant $(MODEL_BUILD)/$$mutant.c; \
	  timeout $(MODEL_TIME) $(MODEL_BUILD)/$$mutant > $(MODEL_BUILD)/$$mutant.log 2>&1; echo $$? > $(MODEL_BUILD)/$$mutant.status; \
	  if [ "$$(cat $(MODEL_BUILD)/$$mutant.status)" != 0 ] && grep -q "$$expect" $(MODEL_BUILD)/$$mutant.log; then \
	    echo "MUTANT $$mutant: found, $$(grep -o 'Assertion failed.*' $(MODEL_BUILD)/$$mutant.log | head -1)"; \
	  else \
	    echo "MUTANT $$mutant: missed"; failed="$$failed $$mutant"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "MODEL FAIL mutants:$$failed"; exit 1; fi; echo "MODEL PASS mutants"
