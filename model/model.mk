# Reference model, test cases and model test

MODEL_BUILD := $(BUILD)/model
MODEL_ENV := OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1

.PHONY: model-test model-test-corrupt cases model-images

model-test: model-test-corrupt
	$(MODEL_ENV) python3 model/test_model.py

# The test must reject a case whose estimate stream has one bit flipped
model-test-corrupt:
	rm -rf $(MODEL_BUILD)/corrupt
	mkdir -p $(MODEL_BUILD)/corrupt
	cp -r tests/cases/k1 $(MODEL_BUILD)/corrupt/k1
	python3 -c 'import sys; p = sys.argv[1]; lines = open(p).read().split("\n"); lines[300] = f"{int(lines[300], 16) ^ (1 << 20):017x}"; open(p, "w").write("\n".join(lines))' $(MODEL_BUILD)/corrupt/k1/est.hex
	! cmp -s tests/cases/k1/est.hex $(MODEL_BUILD)/corrupt/k1/est.hex
	if $(MODEL_ENV) python3 model/test_model.py --cases $(MODEL_BUILD)/corrupt k1; then \
	    echo "model test passed a corrupted case"; exit 1; \
	else \
	    echo "model test rejected the corrupted case, as it must"; \
	fi

cases:
	$(MODEL_ENV) python3 model/gen_cases.py

model-images:
	$(MODEL_ENV) python3 model/gen_cases.py --cases $(MODEL_BUILD)/cases --images $(MODEL_BUILD)/images
