.PHONY: ci
ci:
	bash tests/ci.sh

include tests/formal/formal.mk
include tests/merge/merge.mk
