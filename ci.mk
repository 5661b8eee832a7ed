# Continuous integration

.PHONY: ci
ci:
	bash scripts/ci.sh
