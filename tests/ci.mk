.PHONY: ci
ci:
	bash tests/ci.sh
