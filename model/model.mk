# Protocol models and reference model, included by the root Makefile

MODEL_BUILD := build/model
MODEL_THREADS := 4
RUMUR_FLAGS := --deadlock-detection stuck --threads $(MODEL_THREADS)
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-fault model-test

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

# Fault run. The copy of the message model has the ISP keep one credit of
# context 1 for good, so its packets can never leave the ring. The target
# fails unless the drain check catches exactly that.
MODEL_FAULT := $(MODEL_BUILD)/frc_messages_fault

$(MODEL_FAULT).m: model/frc_messages.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/return isp_pool\[c\] > 0;/return isp_pool[c] > (c = 1 ? 1 : 0);/' $< > $@.tmp
	grep -q 'return isp_pool\[c\] > (c = 1 ? 1 : 0);' $@.tmp || { echo "fault not applied to $<"; exit 1; }
	mv $@.tmp $@

$(MODEL_FAULT).c: $(MODEL_FAULT).m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_FAULT): $(MODEL_FAULT).c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

model-fault: $(MODEL_FAULT)
	if $< > $<.log 2>&1; then echo "faulty message model passed"; exit 1; fi
	grep 'invariant "drain move offered until drained" failed' $<.log || { tail -n 40 $<.log; echo "faulty message model failed for another reason"; exit 1; }
