MODEL_PYTHON ?= python3
MODEL_BUILD := build/model
MODEL_CASES := trie_image.hex lookup_vectors.hex hash_vectors.hex

.PHONY: model-test cases

model-test:
	PYTHONPYCACHEPREFIX=$(MODEL_BUILD)/pycache $(MODEL_PYTHON) -m unittest discover -s model

# the files are written again in place, so a changed generator leaves its
# new output ready to commit, and the target fails until it is committed
cases:
	mkdir -p $(MODEL_BUILD)/cases tests/cases
	PYTHONPYCACHEPREFIX=$(MODEL_BUILD)/pycache $(MODEL_PYTHON) model/make_cases.py --out $(MODEL_BUILD)/cases
	@status=0; \
	for name in $(MODEL_CASES); do \
	  if ! cmp -s $(MODEL_BUILD)/cases/$$name tests/cases/$$name; then \
	    cp $(MODEL_BUILD)/cases/$$name tests/cases/$$name; \
	    echo "tests/cases/$$name differs from the generator output and was rewritten"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
