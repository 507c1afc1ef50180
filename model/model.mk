# ============================================================================
# model.mk    Reference model, cycle model and test cases
# ============================================================================

PYTHON      ?= python3
MODEL_DIR   := model
CASES_DIR   := tests/cases

MODEL_BUILD := build/model

.PHONY: cases cycle-model accuracy accuracy-fault model-test

# Test cases
# The regenerated files must equal the committed ones, so any change of the
# model or the generator shows up here until its cases are committed.
cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(CASES_DIR)
	@changed="$$(git status --porcelain -- $(CASES_DIR))"; \
	if [ -n "$$changed" ]; then \
		echo "$$changed"; \
		echo "tests/cases differs from the committed files"; \
		exit 1; \
	fi

# Cycle model
cycle-model:
	$(PYTHON) $(MODEL_DIR)/cycle_model.py --report $(MODEL_DIR)/cycle_report.txt

# Token sets against the exact store
accuracy:
	$(PYTHON) $(MODEL_DIR)/accuracy.py --report $(MODEL_DIR)/accuracy_report.txt

# The same run with the 1.1 hash in place of the block's must fail its targets
accuracy-fault:
	@mkdir -p $(MODEL_BUILD)
	@if $(PYTHON) $(MODEL_DIR)/accuracy.py --candidate 1.1 \
		--report $(MODEL_BUILD)/accuracy_fault.txt > /dev/null; then \
		echo "accuracy.py passes with the 1.1 hash"; \
		exit 1; \
	fi
	@grep "^FAIL" $(MODEL_BUILD)/accuracy_fault.txt

# Model self-test
model-test:
	$(PYTHON) $(MODEL_DIR)/test_model.py
