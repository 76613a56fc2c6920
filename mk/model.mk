MODEL_BUILD := build/model
MURPHI_CHECKS := model-messages model-bank_pipeline

.PHONY: model cases model-test $(MURPHI_CHECKS)

model: $(MURPHI_CHECKS)

# the verifier exits non-zero on an error; a time-out or a missing tool fails too
$(MURPHI_CHECKS): model-%: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 4 --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout 300 $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -v "states explored\|constraints proved" $(MODEL_BUILD)/$*.log | tail -8; \
	test $$status -eq 0 && grep -q "No error found" $(MODEL_BUILD)/$*.log

cases:
	PYTHONPATH=model python3 -m gallatin_model cases tests/cases

model-test:
	cd model && python3 -m unittest
