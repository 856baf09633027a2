# CI: the sign-off tool's function checks, the own tests, and the flow through global placement

CI_STEPS ?= model-test checks-test cases-check unit fourstate signoff-function flow-ci power-sources-check signoff-early

ci:
	bash scripts/ci_steps.sh $(CI_STEPS)

# the own check scripts on small made-up inputs, bad ones among them
checks-test:
	mkdir -p $(BUILD)/checks
	PYTHONPYCACHEPREFIX=$(abspath $(BUILD))/checks/pycache $(PYTHON) -m pytest -q -p no:cacheprovider tests/checks

signoff-function:
	signoff run signoff/pds_slice.toml -j 4 --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

signoff-early:
	signoff run signoff/pds_slice.toml -j 4 --out $(BUILD)/signoff/early --early $(BUILD)/flow/place/pds_slice.odb

.PHONY: ci checks-test signoff-function signoff-early
