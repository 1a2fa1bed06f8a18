# Protocol models and reference model, included by the root Makefile

MODEL_BUILD := build/model
MODEL_THREADS := 4
RUMUR_FLAGS := --deadlock-detection stuck --threads $(MODEL_THREADS)
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-test

MODEL_VERIFIERS := $(MODEL_BUILD)/frc_messages $(MODEL_BUILD)/frc_banks

model: $(MODEL_VERIFIERS:=.log)

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_VERIFIERS): %: %.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on any error, liveness failure or cover not hit.
$(MODEL_VERIFIERS:=.log): %.log: %
	/usr/bin/time -f "wall %e s, peak %M kB" -o $@.time $< > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	grep -v 'states explored\|liveness constraints' $@.tmp > $@
	cat $@.time >> $@
	rm -f $@.tmp $@.time
	tail -n 4 $@

model-test:
	python3 model/frc_model.py --self-test
