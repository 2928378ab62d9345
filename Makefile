# Duckweed-INA build, checks and sign-off

SHELL := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: ci test model signoff

# Checks run on every landing
ci test:
	bash scripts/ci_checks.sh

# Protocol models (outside CI)
model:
	$(MAKE) -C model

include flow/flow.mk
