# Murphi model of the pair-record pipeline, run outside CI

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16

# Debian package rumur
rumur_install = command -v rumur > /dev/null \
  || apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }

# Planted faults of the model. Fault 5 is harmless, so it must pass.
MODEL_FAULTS_FAILING := 1 2 3 4 6 7
MODEL_FAULTS_PASSING := 5

.PHONY: model model-faults

model: $(MODEL_BUILD)/pair_record
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/pair_record > $(MODEL_BUILD)/pair_record.log 2>&1 \
	  || { tail -n 40 $(MODEL_BUILD)/pair_record.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/pair_record.log
	grep -E "No error found|states, .* rules fired" $(MODEL_BUILD)/pair_record.log

$(MODEL_BUILD)/pair_record.c: model/pair_record.m
	$(rumur_install)
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/fault%.m: model/pair_record.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  FAULT: 0;$$/  FAULT: $*;/' $< > $@
	grep -q "^  FAULT: $*;$$" $@

$(MODEL_BUILD)/fault%.c: $(MODEL_BUILD)/fault%.m
	$(rumur_install)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/pair_record: $(MODEL_BUILD)/pair_record.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/fault%: $(MODEL_BUILD)/fault%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Each planted fault must give a counterexample, except the one the model shows to be harmless
model-faults: $(foreach f,$(MODEL_FAULTS_FAILING) $(MODEL_FAULTS_PASSING),$(MODEL_BUILD)/fault$(f))
	for f in $(MODEL_FAULTS_FAILING); do \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/fault$$f > $(MODEL_BUILD)/fault$$f.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "fault $$f: exit $$status, expected a counterexample"; exit 1; fi; \
	  grep -m 1 -E "Assertion failed|invariant .* failed" $(MODEL_BUILD)/fault$$f.log | sed "s/^/fault $$f: /"; \
	done
	for f in $(MODEL_FAULTS_PASSING); do \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/fault$$f > $(MODEL_BUILD)/fault$$f.log 2>&1 \
	    || { echo "fault $$f: expected no error"; exit 1; }; \
	  grep -q "No error found" $(MODEL_BUILD)/fault$$f.log \
	    || { echo "fault $$f: no result in the log"; exit 1; }; \
	  echo "fault $$f: no error found"; \
	done
