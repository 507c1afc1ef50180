# ============================================================================
# model.mk    Reference model, cycle model and test cases
# ============================================================================

PYTHON      ?= python3
MODEL_DIR   := model
CASES_DIR   := tests/cases

.PHONY: cases cycle-model accuracy model-test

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

# Model self-test
model-test:
	$(PYTHON) $(MODEL_DIR)/test_model.py
