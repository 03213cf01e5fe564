# Reference model and test cases

PYTHON ?= python3
MODEL_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

.PHONY: model model-check

# run the self-test, then write the test cases again
model:
	$(MODEL_PYTHON) model/test_model.py
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases

# write the test cases into a scratch folder and compare them with the committed ones
model-check:
	@scratch=$$(mktemp -d) && \
	$(MODEL_PYTHON) model/gen_cases.py --out "$$scratch" && \
	if diff -r "$$scratch" tests/cases; then \
		rm -rf "$$scratch"; echo "tests/cases matches model/gen_cases.py"; \
	else \
		rm -rf "$$scratch"; echo "tests/cases differs from model/gen_cases.py: run make model"; exit 1; \
	fi
