.PHONY: ci
ci:
	bash tests/ci.sh

include tests/formal/formal.mk
